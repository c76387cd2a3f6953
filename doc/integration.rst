.. ----------------------------------------------------------------------
.. integration.rst
.. What chip integration needs from the converter
.. ----------------------------------------------------------------------

=================================
Foehnwall-DSC Integration Notes
=================================

1  Block
========

Foehnwall-DSC is delivered as one hard block, ``dsc_top``, which contains
four placements of the hardened ``dsc_partition`` and 19 SRAMs of the IHP
SG13G2 kit. Its outline is 6,369.60 um by 2,547.72 um (run R26), derived in
the specification, section 6.5. Signals use Metal1 to Metal5, and TopMetal1
and TopMetal2 carry power. The LEF blocks every layer from Metal1 to
TopMetal2 over the whole outline, so the chip routes no wire and no strap
across the block. Supply enters only at the taps of section 3.

These notes describe release 1.1, which is commit 0445ef5 as built by run
R26, a clean build whose sign-off and release runs passed at both levels.
Every figure below names the run that made it.

Release 1.2 (commit a6ad761, run R29) is release 1.1 plus the
background-level ECO of the top: the register ``BACKGROUND`` at ring
address 0x15 (interface specification, sections 8 to 10; specification,
section 11). The ECO keeps the top's pins, pin order and outline, and no
cell of release 1.1 moves, so the LEF's pins and blockages and sections 2
and 3 below hold unchanged; the sign-off command compares them with the
start ([frozen]). Its views are in ``build/handoff/background``: GDS, LEF,
Liberty and SPEF per corner, netlist and one SDC per mode of the ECO top,
beside the unchanged partition's. Where a figure of the ECO top differs
from release 1.1's, the record of R29 (section 4) gives both; the power at
the virus load is 156.52 mW against 156.40 mW, which raises each tap's
current by less than 0.1%.


2  Pins
=======

The signal pins sit on the die edge, west and east pins on Metal3
(0.8 um by 0.2 um, 4.2 um apart) and south pins on Metal2 (0.2 um by
0.8 um, 2.88 um apart). The north edge has supply taps only. The following
table gives the pin groups of the top's LEF (run R26), with the position
along the edge from the south-west corner. Within a bus, bit 0 has the
lowest position.

=====  ===========================================  ========  ====================
Edge   Pins                                         Layer     Position (um)
=====  ===========================================  ========  ====================
west   ``s_acq_tdata[15:0]``                        Metal3    y 387.66 to 450.66
west   ``s_acq_tuser[6:0]``                         Metal3    y 454.86 to 480.06
west   ``s_acq_tlast``, ``s_acq_tvalid``,           Metal3    y 484.26, 488.46,
       ``s_acq_tready``                                       492.66
west   ``acq_clk``, ``acq_rst_n``                   Metal3    y 519.96, 550.20
east   ``m_pix_tdata[15:0]``                        Metal3    y 400.26 to 463.26
east   ``m_pix_tuser``, ``m_pix_tlast``,            Metal3    y 467.46, 471.66,
       ``m_pix_tvalid``, ``m_pix_tready``                     475.86, 480.06
south  ``ring_in_strobe``, ``ring_in_data[7:0]``    Metal2    x 2,987.52 to 3,010.56
south  ``ring_out_strobe``, ``ring_out_data[7:0]``  Metal2    x 3,013.44 to 3,036.48
south  ``ring_clk``, ``ring_rst_n``                 Metal2    x 3,069.60, 3,084.00
south  ``pix_rst_n``, ``scan_enable``,              Metal2    x 3,139.20 to 3,153.60
       ``test_mode``, ``mbist_mode``,
       ``mbist_done``, ``mbist_fail``
south  ``pix_clk``                                  Metal2    x 3,184.80 (middle)
south  ``scan_in[23:16]``, ``scan_out[23:16]``      Metal2    x 3,203.52 to 3,246.72
south  ``scan_in[3:0]``, ``scan_out[3:0]``          Metal2    x 786.24 to 806.40
south  ``scan_in[7:4]``, ``scan_out[7:4]``          Metal2    x 2,378.40 to 2,398.56
south  ``scan_in[11:8]``, ``scan_out[11:8]``        Metal2    x 3,971.04 to 3,991.20
south  ``scan_in[15:12]``, ``scan_out[15:12]``      Metal2    x 5,563.20 to 5,583.36
=====  ===========================================  ========  ====================

Each partition's four chains enter and leave below that partition, at 1/8,
3/8, 5/8 and 7/8 of the width. The functions of the ports are given in the
interface specification, section 1.


3  Supply taps
==============

Supply enters at five TopMetal2 taps per rail, three on the north edge and
two on the south edge, where the chip's straps land. At each position a VDD
tap and a VSS tap sit side by side. A north tap is 4 um by 30 um and a
south tap 6 um by 20 um. These taps are the only sources in the block's IR
analysis, and the block's share of the IR drop budget starts at them, so any
drop in the chip grid up to the taps is outside it.

The following table gives the taps and the current that each drew in the
top's sign-off IR analysis at the virus power (run R26, 156.4 mW, slow
corner, 1.08 V, with each partition charged its own sign-off run's
28.47 mW). The currents are read by ``make tap-currents`` from the grid
currents of that analysis. The five taps of each rail carry 144.8 mA
together. Static drop is linear in the load, so
at 1.25 times the virus power every current is 1.25 times larger.

=====  =====  ========  =====================  =====================  ========  ========
Tap    Edge   Fraction  VDD (x, um)            VSS (x, um)            VDD (mA)  VSS (mA)
=====  =====  ========  =====================  =====================  ========  ========
N1     north  1/6       1,041.28 to 1,045.28   1,061.28 to 1,065.28   34.6      39.2
N2     north  1/2       3,177.60 to 3,183.60   3,186.00 to 3,192.00   34.4      36.0
N3     north  5/6       5,303.20 to 5,307.20   5,323.20 to 5,327.20   40.0      35.8
S1     south  1/4       1,596.96 to 1,602.96   1,584.00 to 1,590.00   16.9      16.0
S2     south  3/4       4,779.60 to 4,785.60   4,766.64 to 4,772.64   18.8      17.8
=====  =====  ========  =====================  =====================  ========  ========

Inside the block each tap feeds via arrays over its whole crossing with the
strap below it and a TopMetal2 bar that runs 200 um along the edge beside it.
With these sources the static drop at the virus power was 0.271% on VDD and
0.286% on VSS (run R26), against the top's share of 1.1% given in the
specification, section 6.4. On R26's filled route before the bars it was
0.959% and 0.996% (R16: 0.958% and 1.014%). The partition's own drop was
0.026% (run R26). The partitions enter
the top's analysis with their sign-off power and not cell by cell, so the
sign-off command marks the top's power and drop as estimates, and these
currents are estimates too.


4  Clocks
=========

The block has three clocks, all entering as ports and asynchronous to each
other. The following table gives the mean clock arrival at each domain's
port registers, counted from the clock pin with the SDC's port driver
(``sg13g2_buf_4``), as the sign-off run measured it (run R26).

============  ======  ========================  ============  ============  ============
Clock         Period  Pin                       Slow          Typical       Fast
============  ======  ========================  ============  ============  ============
``pix_clk``   10 ns   south, middle             3.884 ns      2.473 ns      1.698 ns
``acq_clk``   20 ns   west                      3.015 ns      1.932 ns      1.345 ns
``ring_clk``  40 ns   south                     0.945 ns      0.601 ns      0.407 ns
============  ======  ========================  ============  ============  ============

Every ``pix_clk`` sink at both levels, all 19 SRAM clock pins included,
arrives in one leaf window, which the specification, section 5.5, sets at
3.6 to 4.2 ns at the slow corner before derate. On R26, measured flat
by ``make clock-insertion`` on both levels' sign-off extractions, the
7,662 sinks arrived at 3.661 to 4.048 ns at slow and at 1.577 to 1.772 ns
at fast before derate, and the derated insertion was 4.250 ns (limit
5.1 ns) with a skew of 0.406 ns (limit 0.8 ns).

The display post-processor shares ``pix_clk`` and must match this latency.
Its own leaves must land in the same 3.6 to 4.2 ns window at the slow
corner, counted from the same source edge as this block's ``pix_clk`` pin,
and the registers at its end of the pixel stream should be clocked at the
mean arrival of this block's pixel port registers (3.884 ns at slow on R26),
because the port budgets of section 5.1 count from that arrival. A clock
driver at the pin that is weaker than ``sg13g2_buf_4`` moves every arrival
of the block later by the difference. The beamformer and the neighbouring
ring node are balanced to the acquisition and ring arrivals in the same way.

In shift mode all three clocks run at 25 MHz.


5  Interfaces
=============

5.1  Port budgets
-----------------

The port budgets are the delays outside the block. They count from the mean
clock arrival at the block's own port registers (section 4), and every
minimum delay is 0 ns. The following table gives them as the block's SDCs
set them in the func and bist modes. In shift mode every clock runs at
40 ns and the same budgets apply.

=========================================  ==========  ===========  ============
Ports                                      Clock       Input delay  Output delay
=========================================  ==========  ===========  ============
``s_acq_tdata``, ``s_acq_tuser``,          acq_clk     9 ns
``s_acq_tlast``, ``s_acq_tvalid``
``s_acq_tready``                           acq_clk                  9 ns
``m_pix_tready``                           pix_clk     5 ns
``m_pix_tdata``, ``m_pix_tuser``,          pix_clk                  5 ns
``m_pix_tlast``, ``m_pix_tvalid``
``mbist_done``, ``mbist_fail``             pix_clk                  5 ns
``ring_in_data``, ``ring_in_strobe``       ring_clk    16 ns
``ring_out_data``, ``ring_out_strobe``     ring_clk                 16 ns
``scan_in``, ``scan_out``                  chain's     30% of the   30% of the
                                                       period       period
=========================================  ==========  ===========  ============

The scan ports take the clock of their chain (section 7), which gives 3 ns
on ``pix_clk``, 6 ns on ``acq_clk`` and 12 ns on ``ring_clk`` in the func
and bist modes, and 12 ns on every chain in shift mode. Inputs are driven
by ``sg13g2_buf_4`` and outputs loaded with 20 fF. The budgets are those
of the SDCs in the hand-off of run R26. The port registers' clock arrivals
lay at most 0.235 ns from the mean on ``pix_clk`` (91 registers), 0.118 ns
on ``acq_clk`` (27) and 0.068 ns on ``ring_clk`` (288) at slow, as the
sign-off run measured them (run R26).

The resets carry no budget. Inside the block each reset reaches every
register within one pixel period (10 ns).

5.2  Ring node addressing
-------------------------

The block has one ring node, addressed by its position. A frame reaches it
with HOP = 0, so the host sets HOP to the number of nodes that the frame
passes before this block. Every node decreases HOP by 1, and this node
forwards every frame 13 ring cycles after it enters. The frame format and
commands are given in the interface specification, section 7.


6  Resets and modes
===================

6.1  Resets and mode changes
----------------------------

Each domain has its own active-low reset (``pix_rst_n``, ``acq_rst_n``,
``ring_rst_n``). A reset is asserted asynchronously and takes effect
without a running clock. The logic of a domain leaves reset on the third
rising edge of its clock after the reset input rises, through two
synchroniser stages and one reset register. A domain can be reset alone at
any time, and no port accepts a transfer while the logic behind it is in
reset (``s_acq_tready``, ``m_pix_tvalid`` and ``ring_out_strobe`` are low).
What a reset of one domain does to the other two is given in the interface
specification, section 10.1.

``mbist_mode`` changes only while ``pix_rst_n`` and ``acq_rst_n`` have both
been asserted for at least 100 ns, and both stay asserted for at least
100 ns after the change. ``pix_clk`` and ``acq_clk`` must run during that
time. The rule keeps every SRAM access out of the cycle before and after the
SRAMs' BIST enables change, since those also switch the banks' write clock
from ``acq_clk`` to ``pix_clk``. ``scan_enable`` and ``test_mode`` change
only between test sessions, and all three domains must be reset after scan,
because shift leaves arbitrary state in every flop.

6.2  Static test signals
------------------------

The following table gives the values of the static inputs in each mode.

=========  ===============  =============  ==============  ==================
Mode       ``scan_enable``  ``test_mode``  ``mbist_mode``  ``scan_in``
=========  ===============  =============  ==============  ==================
func       0                0              0               tied 0
shift      1                1              0               scan data
capture    0                1              0               held
bist       0                0              1               tied 0
=========  ===============  =============  ==============  ==================

In ``test_mode`` every reset synchroniser and reset register is bypassed, so
the reset inputs act directly, and the clock gates are enabled.


7  Scan chains
==============

The block has 24 chains. None crosses a clock domain or a level, and none
holds more than 1,000 flops. Reset registers and synchroniser flops are in
no chain. The following table lists the chains by port bit, with their
lengths as the scan shift check traced them on the final netlists (run
R26).

==============  =========  ==========  ==========  ==========
Port bit        Level      Instance    Clock       Flops
==============  =========  ==========  ==========  ==========
0, 1, 2         partition  u_part0     pix_clk     411 each
3               partition  u_part0     acq_clk     282
4, 5, 6         partition  u_part1     pix_clk     411 each
7               partition  u_part1     acq_clk     282
8, 9, 10        partition  u_part2     pix_clk     411 each
11              partition  u_part2     acq_clk     282
12, 13, 14      partition  u_part3     pix_clk     411 each
15              partition  u_part3     acq_clk     282
16              top        dsc_top     pix_clk     438
17 to 21        top        dsc_top     pix_clk     439 each
22              top        dsc_top     acq_clk     73
23              top        dsc_top     ring_clk    383
==============  =========  ==========  ==========  ==========

A complete load therefore takes 439 shift cycles. All chains shift at
once at 25 MHz.

On the ECO top of release 1.2 the 64 new flops lengthen three chains:
chain 17 to 471, chain 19 to 455 and chain 23 (``ring_clk``) to 399 flops
(run R29, ``make eco-background-checks``). The chain count and the other
lengths stay, and a complete load takes 471 shift cycles.

8  Memory BIST
==============

BIST tests all 19 SRAMs with March C- on solid and checkerboard backgrounds
at 100 MHz. It is run as follows:

1. Assert ``pix_rst_n`` and ``acq_rst_n`` and wait at least 100 ns.
2. Set ``mbist_mode`` to 1, wait at least 100 ns and release both resets.
   Acquisition may keep streaming, since ``s_acq_tready`` stays low.
3. Wait for ``mbist_done``. The test takes 20,480 access cycles (about
   205 us). ``mbist_done`` rises on the 20,524th rising ``pix_clk`` edge
   after ``pix_rst_n`` rises, with the usual uncertainty of one edge, also
   when a pixel reset restarts the test in BIST mode. The flat final netlist
   gave the same edge (run R26). ``make mbist-flat`` reports it as 20,525
   cycles, because it counts falling edges from the release, and in its
   bench one of them comes before the first rising edge.
4. Read ``mbist_fail``, which is 0 when every SRAM passed and is valid while
   ``mbist_done`` is high. Both results can also be read over the ring, as
   bits 4 (``MBIST_DONE``) and 5 (``MBIST_FAIL``) of the STATUS register. A
   STATUS read that shows ``MBIST_DONE`` always shows the ``MBIST_FAIL`` of
   the same run.
5. Leave the mode by the same rule, with both resets asserted around the
   change of ``mbist_mode``.

``mbist_done`` is 0 in pixel reset and while ``mbist_mode`` is 0. BIST
overwrites the tables and banks, so the host loads the tables again
afterwards and acquisition refills the banks.


9  Views
========

The block is handed over with the views in the following table. ``make
handoff`` builds both levels from a clean checkout and collects the views of
each level, with a manifest of their sizes and SHA-1 sums, in
``build/handoff``. On a build that ``make signoff`` has finished, it runs no
stage again and collects the views that the sign-off runs read, because the
extraction and the views are made again only when the routed level or their
scripts change. ``make handoff-collect`` collects them alone.

==========  ===============================  =============================================
View        Levels                           Variants
==========  ===============================  =============================================
GDS         ``dsc_top``, ``dsc_partition``   one, the top with the partitions merged
LEF         ``dsc_top``, ``dsc_partition``   one abstract with pins, blockages and taps
Liberty     ``dsc_top``, ``dsc_partition``   ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
                                             ``fast_1p32V_m40C``, one session per corner
netlist     ``dsc_top``, ``dsc_partition``   Verilog after routing, antenna diodes kept
SPEF        ``dsc_top``, ``dsc_partition``   slow, typ and fast
SDC         ``dsc_top``, ``dsc_partition``   one per mode: func, shift, bist
reports     both levels and flat             timing and clock reports per mode and corner
IR maps     both levels                      ``make ir-maps``, from the sign-off runs,
                                             the top before and after its tap repair
==========  ===============================  =============================================

The Liberty models carry the port timing of the interface specification,
section 3. Each clock port's minimum and maximum clock tree paths are the
earliest and latest sink's arrival at that corner without derate, a
partition's own clock tree included; the timing-model writer leaves that
tree out, and the top's view step puts it back
(``flow/top/clock_tree_paths.tcl``). The netlist keeps the antenna
diodes because the SPEF routes through their pins. The three SPEF files
come from one extraction with the kit's nominal rules, with the
capacitance scaled by 1.12 (slow), 1.00 (typ) and 0.88 (fast) and the
resistance left nominal.

Each SDC is written by the timer from the project's constraints of that mode
on the routed level, so it stands alone. It holds the mode's static inputs as
case values, propagated clocks, the 5% derate and the port budgets. The
budgets refer to the register nearest the mean clock arrival at the slow
corner (``-reference_pin``), and loads are in the kit's library units (pF).


10  Rebuild
===========

The repository builds every level from a clean checkout with the installed
tools and the kit. The flow's thread counts are pinned at 8
(``PARTITION_CORES``, ``TOP_CORES``), since only then does a build repeat
exactly. The following table gives the main make targets and what each
gives.

====================================  ===========================================================
Target                                Result
====================================  ===========================================================
``make signoff``                      both levels from synthesis to GDS and views, the sign-off
                                      command at both levels and the project's own checks
``make partition-all``                the partition to GDS, extraction, LEF and Liberty per
                                      corner, stage reports and picture (``build/dsc_partition``)
``make partition-signoff``            the partition's sign-off run (``build/signoff/dsc_partition``)
``make top-all``                      the top to GDS with its post-route stage, extraction, LEF
                                      and Liberty per corner, timing report and picture
                                      (``build/dsc_top``)
``make signoff-top``                  the top's flow and sign-off run (``build/signoff/dsc_top``)
``make handoff``                      the views and reports of section 9 in ``build/handoff``
``make own-checks``                   flat timing, clock insertion, scan shift, flat memory BIST
                                      and the four-state check on the final netlists
``make flat-timing``                  timing of both routed levels together in every mode and
                                      corner (``build/flat/timing``)
``make clock-insertion``              pixel-clock insertion, skew and leaf window, flat
                                      (``build/flat/clock``)
``make scan-shift``, ``mbist-flat``,  scan shift through every chain, memory BIST and the
``xcheck``                            four-state check, each on gate netlists (``build/tests``)
``make ir-maps``                      IR drop maps of both levels from their sign-off runs
                                      (``build/ir``)
``make tap-currents``                 current per supply tap from the top's sign-off run
``make ir-untied``                    the top's static drop without the sign-off solver's tie of
                                      each partition's supply pins, and tied for comparison
                                      (``build/tests/ir_untied``)
``make cell-count``                   placed cells of both levels by class and stage
                                      (``build/tests/cells``)
``make ci``                           reference model, bench, coverage and mutants at both
                                      levels, the partition through placement, early sign-off
                                      checks and the floorplan check
====================================  ===========================================================

On the machine of run R26 the partition took 10 minutes from synthesis to
its views and its sign-off run 12 minutes. The top's flow took 42 minutes
to its views, its sign-off run 58 minutes and the own checks 10, so
``make -j3 signoff`` ended in 2 hours, with the partition's sign-off run
beside the top's flow. ``make release-signoff`` took 68 minutes and ``make
handoff`` on the finished build 16.
