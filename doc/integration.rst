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
SG13G2 kit. The planned outline is about 6.35 mm by 2.55 mm, derived in the
specification, section 6. Signals use Metal1 to Metal5, and TopMetal1 and
TopMetal2 carry power. The acquisition stream enters on the west edge, the
pixel stream leaves on the east edge, and the ring, clock roots, resets and
test ports are on the south edge. The north edge has supply taps only.


2  Views
========

The block is handed over with the views in the following table. ``make
handoff`` builds both levels from a clean checkout and collects the views of
each level, with a manifest of their sizes and SHA-1 sums, in
``build/handoff``. ``make handoff-collect`` collects them from a finished
build without running the flow again.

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
IR maps     both levels                      ``make ir-maps``, from the sign-off runs
==========  ===============================  =============================================

The Liberty models carry the port timing of the interface specification,
section 3. The netlist keeps the antenna diodes because the SPEF routes
through their pins. The three SPEF files come from one extraction with the
kit's nominal rules, with the capacitance scaled by 1.12 (slow), 1.00 (typ)
and 0.88 (fast) and the resistance left nominal.

Each SDC is written by the timer from the project's constraints of that mode
on the routed level, so it stands alone. It holds the mode's static inputs as
case values, propagated clocks, the 5% derate and the port budgets. The
budgets refer to the register nearest the mean clock arrival at the slow
corner (``-reference_pin``), and loads are in the kit's library units (pF).


3  Supply taps
==============

Supply enters at five TopMetal2 taps per rail, where the chip's straps land.
At each tap position a VDD tap and a VSS tap sit side by side. The following
table gives the positions as fractions of the block width, with the distance
from the west edge at the planned width of 6.354 mm (an estimate until the
outline is fixed at the first synthesis).

=====  =====  ========  ==========
Tap    Edge   Fraction  Position
=====  =====  ========  ==========
N1     north  1/6       1.059 mm
N2     north  1/2       3.177 mm
N3     north  5/6       5.295 mm
S1     south  1/4       1.589 mm
S2     south  3/4       4.766 mm
=====  =====  ========  ==========

These taps are the only sources in the block's IR analysis. The block's
budget of 2% static drop per rail at 1.25 times the virus power starts at
the taps, so any drop in the chip grid up to them is outside it.


4  Clocks
=========

The following table gives the clock ports and their insertion at the slow
corner.

============  =============  ======  ===================================
Clock         Pin            Period  Insertion, slow, before derate
============  =============  ======  ===================================
``pix_clk``   south, middle  10 ns   every sink 3.6 to 4.2 ns
``acq_clk``   west           20 ns   reported per build
``ring_clk``  south          40 ns   reported per build
============  =============  ======  ===================================

The pixel window covers every flop at both levels and all 19 SRAM clock
pins, and is measured from the ``pix_clk`` pin. With the 5% late derate the
insertion stays below 5.1 ns and the skew below 0.8 ns. The display
post-processor shares ``pix_clk`` and must land its own leaves in the same
3.6 to 4.2 ns window at the slow corner, counted from the same source edge as
this block's pin. The beamformer and the neighbouring ring node are balanced
to the mean arrival at this block's port registers. The port budgets that
rest on this reference are given in the interface specification, section 3.

The three clocks are asynchronous to each other and need no phase relation.
In shift mode all three run at 25 MHz.


5  Resets and mode changes
==========================

Each domain has its own active-low reset, asserted asynchronously and
released through synchronisers inside the block. A domain can be reset alone
at any time, and the interface specification, section 10.1, gives what that
does to the other two.

``mbist_mode`` changes only while ``pix_rst_n`` and ``acq_rst_n`` have both
been asserted for at least 100 ns, and both stay asserted for at least 100
ns after the change. ``scan_enable`` and ``test_mode`` change only between
test sessions, and all three domains must be reset after scan, because shift
leaves arbitrary state in every flop.


6  Static test signals
======================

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
holds more than 1,000 flops. The following table lists them by port bit.

==============  =============  ==========  ==========
Port bit        Level          Instance    Clock
==============  =============  ==========  ==========
0, 1, 2         partition      u_part0     pix_clk
3               partition      u_part0     acq_clk
4, 5, 6         partition      u_part1     pix_clk
7               partition      u_part1     acq_clk
8, 9, 10        partition      u_part2     pix_clk
11              partition      u_part2     acq_clk
12, 13, 14      partition      u_part3     pix_clk
15              partition      u_part3     acq_clk
16 to 21        top            dsc_top     pix_clk
22              top            dsc_top     acq_clk
23              top            dsc_top     ring_clk
==============  =============  ==========  ==========

The chain lengths after stitching are recorded in the run records. Reset
registers are not in any chain.


8  Memory BIST
==============

BIST tests all 19 SRAMs with March C- on solid and checkerboard backgrounds
at 100 MHz. It is run as follows:

1. Assert ``pix_rst_n`` and ``acq_rst_n`` and wait at least 100 ns.
2. Set ``mbist_mode`` to 1, wait at least 100 ns and release both resets.
   Acquisition may keep streaming, since ``s_acq_tready`` stays low.
3. Wait for ``mbist_done``, about 205 us after the pixel reset is released
   (20,480 access cycles).
4. Read ``mbist_fail``, which is 0 when every SRAM passed. Both results are
   also in the ring STATUS register.
5. Leave the mode by the same rule, with both resets asserted around the
   change of ``mbist_mode``.

BIST overwrites the tables and banks, so the host loads the tables again
afterwards and acquisition refills the banks.


9  Ring node addressing
=======================

The block has one ring node, addressed by its position. A frame reaches it
with HOP = 0, so the host sets HOP to the number of nodes that the frame
passes before this block. Every node decreases HOP by 1, and this node
forwards every frame 13 ring cycles after it enters. The frame format and
commands are given in the interface specification, section 7.
