.. ----------------------------------------------------------------------
.. r32_trial_110mhz.rst
.. Both levels placed and timed at a 9.09 ns pixel period
.. ----------------------------------------------------------------------

======================================================================
R32  Trial of both levels at a 110 MHz pixel clock
======================================================================

R32 measured how far release 1.2 is from a pixel period of 9.09 ns
(110 MHz). The partition was built again through the clock tree and the
top through placement and the clock tree, each in a work area of its own,
with ``PIX_PERIOD=9.09`` as the only change to the released flow and no
change to the RTL. The routed layouts of release 1.2, from the clean build
R30, were then timed at 9.09 ns, each level alone and both flat. Nothing
was signed off. The figures are the flow's timer at the slow corner
(``slow_1p08V_125C``) in func mode, with the SDC's 5% derates and setup
uncertainty, on placement estimates or on the flow's OpenRCX extraction.
This is a measurement for planning, and the layouts of the release are
unchanged.

1  Setup
========

The runs used a scratch clone of commit 16aa825 and R30's results, read
only. R30's partition ``6_final.odb`` (cdac3c81...), base top
``6_final.odb`` (e2bf170d...) and ECO ``6_1_fill.odb`` (25322c89...) are
R29's by SHA-1, so the routed layouts timed here are release 1.2's. The
flow ran with 4 threads, one flow at a time. Both levels'
synthesis logs read ``Setting clock period to 9090``, and every SDC that
the flow wrote, from the floorplan to the clock tree stage (``4_cts.sdc``,
after the repair hook had read the SDC again), has the following two
lines.

.. code-block:: text

   create_clock -name pix_clk -period 9.0900 [get_ports {pix_clk}]
   set_clock_uncertainty -setup 0.2727 pix_clk

The following table gives the constraints as the flow wrote them at the
floorplan (``2_floorplan.sdc`` of each level), beside the released
values.

=======================================================  ==========  =============
Constraint                                               10.0 ns     9.09 ns
=======================================================  ==========  =============
``pix_clk`` period                                       10.0000     9.0900
``pix_clk`` setup uncertainty (3%)                       0.3000      0.2727
one-period bounds, partition (write flag and word)       2 x 10.0    2 x 9.0900
one-period bounds, top (resets, configuration, status)   6 x 10.0    6 x 9.0900
partition ``pix_clk`` input and output budgets           3.0 / 6.0   2.727 / 5.454
partition ``pix_rst_n`` bound                            3.0         2.727
ABC clock period, both levels (ps)                       10000       9090
=======================================================  ==========  =============

``acq_clk`` (20 ns) and ``ring_clk`` (40 ns) keep their periods, and so
do the top's absolute port budgets (5.0 ns on the pixel stream and
``m_pix_tready``). The partition's netlist from synthesis is identical
to R30's byte for byte, so the die-area script gives the released
outline (1556.64 x 1602.72 um) and the same floorplan follows.

The top was synthesised from the patched copy of the sources that
``make eco-background-sources`` writes, as the ECO's synthesis reads it.
The patches change ``dsc_config_cdc``, ``dsc_ring_node``, ``dsc_sum`` and
``dsc_top`` only. None of them is in the partition's file list, and the
four partition instances keep their connections, so the partition's RTL
is the release's. The top read R30's partition views (LEF, Liberty at
slow, typ and fast, GDS). A view does not depend on the pixel period,
since ``write_timing_model`` gives the arcs from the ports and the clock
pins and no period. The slow view written twice from the trial's
``4_cts.odb``, once at 10.0 ns and once at 9.09 ns, is the same file. The
top's netlist from synthesis at 9.09 ns is identical to the one that R30's
ECO synthesis made at 10.0 ns.

2  Partition
============

The partition was built through synthesis, floorplan, placement and the
clock tree with its released settings. The following table gives its
slack in func mode at each stage, and R30's databases of the same stages
timed at both periods for comparison.

==============================  ==========  ===========  ==========  ==========
Stage                           Clocks      Parasitics   9.09 ns     10.0 ns
==============================  ==========  ===========  ==========  ==========
global placement (trial)        ideal       placement    +0.481      n/a
detailed placement (trial)      ideal       placement    +0.350      n/a
detailed placement (R30)        ideal       placement    n/a         +1.226
clock tree (trial)              propagated  placement    +0.217      n/a
clock tree (R30)                propagated  placement    n/a         +1.093
routed, release 1.2 (R30)       propagated  OpenRCX      +0.239      +1.122
==============================  ==========  ===========  ==========  ==========

TNS is 0 in every row. The routed partition at 10.0 ns gives the
sign-off figure of R29 (+1.122 ns), and at 9.09 ns it loses 0.883 ns, the
0.91 ns of the period less 0.027 ns of uncertainty. The trial's placement
is not R30's (4 threads against 8, and a timing-driven placer that reads
the period), but its slack is R30's less 0.876 ns at both stages.

The bank read path is the partition's only close class at 9.09 ns. The
worst 50 endpoints at the clock tree are all bank ``B_DOUT`` pins into the
read capture flops. The next classes are a scan output against its 60%
budget (+1.275 ns) and the range interpolation (+1.952 ns). The following
table gives the worst ten setup paths after the
clock tree (``4_cts.odb``).

=====  ===============================  =======================  =========  ===========
Rank   Start point                      End point                Slack      Class
=====  ===============================  =======================  =========  ===========
1      ``u_bank0.u_macro/B_DOUT[1]``    ``read_word_e3[1]``      +0.217     bank read
2      ``u_bank3.u_macro/B_DOUT[16]``   ``read_word_e3[112]``    +0.398     bank read
3      ``u_bank3.u_macro/B_DOUT[31]``   ``read_word_e3[127]``    +0.406     bank read
4      ``u_bank1.u_macro/B_DOUT[30]``   ``read_word_e3[62]``     +0.441     bank read
5      ``u_bank0.u_macro/B_DOUT[15]``   ``read_word_e3[15]``     +0.441     bank read
6      ``u_bank0.u_macro/B_DOUT[0]``    ``read_word_e3[0]``      +0.465     bank read
7      ``u_bank3.u_macro/B_DOUT[25]``   ``read_word_e3[121]``    +0.478     bank read
8      ``u_bank3.u_macro/B_DOUT[0]``    ``read_word_e3[96]``     +0.479     bank read
9      ``u_bank3.u_macro/B_DOUT[3]``    ``read_word_e3[99]``     +0.479     bank read
10     ``u_bank3.u_macro/B_DOUT[5]``    ``read_word_e3[101]``    +0.482     bank read
=====  ===============================  =======================  =========  ===========

The following table gives the worst slack of each class after the clock
tree and on the routed partition of release 1.2.

===============================  ===========  ===========  ===========
Class (by end point)             Tree, 9.09   Routed 9.09  Routed 10.0
===============================  ===========  ===========  ===========
bank read (``B_DOUT``)           +0.217       +0.239       +1.122
output ports                     +1.275       +1.718       +2.055
range interpolation              +1.952       +2.094       +2.976
``pix_rst_n`` bound (2.727 ns)   +2.168       +2.172       +2.445
lateral stage                    +3.809       +3.526       +4.409
packing                          +4.305       +4.358       +4.968
bank inputs                      +5.345       +5.715       +6.597
write flag and word bounds       +6.058       +6.198       +7.108
===============================  ===========  ===========  ===========

The flow's own SDC (``flow/partition/flow.sdc``) leaves ``scan_enable``,
``test_mode`` and ``mbist_mode`` free as ``pix_clk`` inputs. At 10 ns their
paths into ``acq_clk`` logic (clock-gate test enables, scan enables and
the reset bypass of the packing registers, the banks' ``A_MEN``) are timed
against the next ``acq_clk`` edge 10 ns on. At 9.09 ns the two periods
have no common multiple that the timer finds, and it times them from the
pixel edge at 99.99 ns to the acquisition edge at 100 ns. The repair
after the tree therefore met 408 endpoints that it could not fix:

.. code-block:: text

   [INFO RSZ-0094] Found 408 endpoints with setup violations.
       final |       6 |     382 |       32 |      0 |     1 |    +0.2% |   -5.779 |      -11.4 |    -2090.7 |    408 | u_pack.g_bank\[0\].u_word_gate.u_cell/SCE
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Took 106 seconds: repair_timing -setup_margin 0.05 -hold_margin 0.25 -repair_tns 100 -match_cell_footprint -verbose
   worst slack max -5.81
   worst slack min 0.11

On R30 the same step found 4 endpoints, resized 2 cells and ended at
+0.29 ns setup and +0.25 ns hold in 13 s. At 9.09 ns it resized 382 cells,
added 32 buffers beside the 1,878 hold cells, and left hold at +0.11 ns
against its 0.25 ns margin. The hold misses are the same class
(``test_mode`` to the banks' ``A_MEN``, +0.130 ns at the fast corner); in
func mode fast hold after the tree is +0.230 ns. None of these paths
exists in func, shift or bist mode, which hold the three inputs by case
analysis, so the func slack above is unaffected.

3  Top
======

The top was synthesised from the patched sources at 9.09 ns and placed
on the released floorplan, and the clock tree stage (trunk, tree and
repair) was run as well, since it took under four minutes. The
following table gives its slack in func mode by stage, beside R30's base
top (the released RTL without the ECO) at both periods.

==============================  ==========  =====================  =====================  =====================
Stage                           Clocks      Trial, 9.09 ns         R30 base, 9.09 ns      R30 base, 10.0 ns
==============================  ==========  =====================  =====================  =====================
global placement                ideal       -3.551 (-98.641, 77)   n/a                    -7.179 (-150.890, 50)
after design-rule repair        ideal       -0.967 (-6.752, 7)     n/a                    n/a
detailed placement              ideal       -0.892 (-6.215, 7)     +0.258 (0)             +1.141 (0)
clock tree and repair           propagated  +0.205 (0)             -0.114 (-0.718, 9)     +0.769 (0)
==============================  ==========  =====================  =====================  =====================

Each entry is WNS in ns with TNS and the failing endpoints in
parentheses, on placement estimates. Global placement
(``3_3_place_gp``) comes before the design-rule repair, so the reset tree
and other long nets are not yet repaired there, and R30's base top is
worse at that stage at 10 ns than the trial at 9.09 ns. That stage says
nothing about the period. The trial's database at detailed placement
timed at 10.0 ns gives -0.010 ns on the same seven endpoints, so their
miss comes from the trial's placement (a chain of ``sg13g2_buf_1`` that
repair left on one reset branch) and not from the period. The repair
after the tree took them to +0.300 ns.

The following table gives the worst ten setup paths of the trial top at
detailed placement (``3_place.odb``) and after the clock tree
(``4_cts.odb``).

=====  =============================  ====================================  =========  ==============
Rank   Start point                    End point                             Slack      Class
=====  =============================  ====================================  =========  ==============
1      ``u_pix_reset_local.stage``    ``u_request.req_range_coef[23]``      -0.892     reset recovery
2      ``u_pix_reset_local.stage``    ``u_request.req_range_coef[24]``      -0.892     reset recovery
3      ``u_pix_reset_local.stage``    ``u_request.req_range_coef[25]``      -0.891     reset recovery
4      ``u_pix_reset_local.stage``    ``u_request.req_range_coef[26]``      -0.890     reset recovery
5      ``u_pix_reset_local.stage``    ``u_request.req_range_coef[27]``      -0.887     reset recovery
6      ``u_pix_reset_local.stage``    ``u_request.req_range_coef[28]``      -0.885     reset recovery
7      ``u_pix_reset_local.stage``    ``u_request.req_range_coef[30]``      -0.878     reset recovery
8      ``u_pix_reset_local.stage``    ``u_request.req_range_coef[29]``      +0.158     reset recovery
9      ``u_pix_reset_local.stage``    ``u_request.req_range_coef[31]``      +0.159     reset recovery
10     ``u_pix_reset_local.stage``    ``u_request.formed_beam_addr[17]``    +0.224     reset recovery
1      ``m_pix_tready``               ``u_out_fifo.m_pix_tlast``            +0.205     output FIFO
2      ``m_pix_tready``               ``u_out_fifo.m_pix_tdata[15]``        +0.209     output FIFO
3      ``m_pix_tready``               ``u_out_fifo.m_pix_tuser``            +0.214     output FIFO
4      ``m_pix_tready``               ``u_out_fifo.m_pix_tdata[6]``         +0.226     output FIFO
5      ``m_pix_tready``               ``u_out_fifo.m_pix_tdata[4]``         +0.234     output FIFO
6      ``m_pix_tready``               ``u_out_fifo.m_pix_tdata[0]``         +0.235     output FIFO
7      ``m_pix_tready``               ``u_out_fifo.m_pix_tdata[1]``         +0.237     output FIFO
8      ``m_pix_tready``               ``u_out_fifo.m_pix_tdata[2]``         +0.244     output FIFO
9      ``m_pix_tready``               ``u_out_fifo.m_pix_tdata[5]``         +0.247     output FIFO
10     ``m_pix_tready``               ``u_out_fifo.entry[15]``              +0.262     output FIFO
=====  =============================  ====================================  =========  ==============

The first ten rows are at detailed placement, the second ten after the
clock tree. The register names are given without the synthesis suffix
(``$_DFF_PN0_``), and the reset paths end on ``RESET_B`` (recovery). The
following table gives the worst slack of each class at the two stages,
and for R30's base top after the tree timed at 9.09 ns.

=====================================  ============  ============  ============
Class                                  Trial place   Trial tree    R30 tree
=====================================  ============  ============  ============
``m_pix_tready`` into the output FIFO  +0.773        +0.205        -0.114
sum stage into ``out_pixel``           +0.531        +0.520        +1.073
reset recovery, request                -0.892        +0.300        +0.174
reset recovery, sum                    +1.673        +1.293        +0.359
FIFO SRAM read                         +1.135        +1.021        +1.220
memory BIST                            +1.340        +1.364        +1.128
scale                                  +2.328        +2.218        +2.333
CORDIC                                 +2.702        +2.326        +2.964
table SRAM read                        +2.438        +2.411        +2.279
output ports                           +2.404        +2.358        +2.495
partition to top (``partial_*``)       +4.003        +3.448        +3.754
top to partition (``req_*``)           +5.726        +5.328        +4.339
configuration payload (9.09 bound)     +4.512        +4.436        +5.542
crossing synchronisers (9.09 bound)    +7.646        +7.612        +7.159
=====================================  ============  ============  ============

The sum stage of the trial is 0.55 ns slower than R30's, because the
patched ``dsc_sum`` puts the frame background on the ``out_pixel`` select
and the top was synthesised again. The released ECO top keeps the base
netlist and adds that select as ECO cells, so its figure is in section 4.
The ``m_pix_tready`` path keeps its outside budget of 5.0 ns, so the
0.88 ns falls on the 4 ns left inside the top. The partition's port
budgets are fractions of the period and shrink with it.

4  Flat hierarchy
=================

The flow's flat timing (``make flat-timing-func-slow`` with
``flow/flat/flat_timing.tcl``) linked both levels of R30's routed base
layout, the top's netlist written again from ``6_final.odb`` and each
level's slow copy of its OpenRCX extraction (``6_final_slow.spef``), with
propagated clocks and the SDC's derates and uncertainty. Every output went
to the trial's own folder, and an empty sign-off folder made the script
read the flow's results. A second session ran the same script unchanged
and then listed the worst endpoints and the worst slack of each class.
At 10.0 ns the run gives R29's flat figure exactly:

.. code-block:: text

   flat-timing func slow_1p08V_125C PASS setup 0.554 ns, hold 0.234 ns, 984 unconstrained endpoints (propagated clocks; top RC of the given SPEF, partition RC of the given SPEF)
   flat-timing func slow_1p08V_125C FAIL setup -0.328 ns, hold 0.234 ns, 984 unconstrained endpoints (propagated clocks; top RC of the given SPEF, partition RC of the given SPEF) | setup pix_clk -0.328 ns

The second line is the run at 9.09 ns. Its 27 failing endpoints (TNS
-5.260 ns) all start at ``m_pix_tready``. The following table gives the
worst ten.

=====  ================  ==================================  =========  ===========
Rank   Start point       End point                           Slack      Class
=====  ================  ==================================  =========  ===========
1      ``m_pix_tready``  ``u_out_fifo.entry[36]``            -0.328     output FIFO
2      ``m_pix_tready``  ``u_out_fifo.entry[52]``            -0.324     output FIFO
3      ``m_pix_tready``  ``u_out_fifo.entry[53]``            -0.306     output FIFO
4      ``m_pix_tready``  ``u_out_fifo.entry[49]``            -0.293     output FIFO
5      ``m_pix_tready``  ``u_out_fifo.entry[48]``            -0.287     output FIFO
6      ``m_pix_tready``  ``u_out_fifo.entry[50]``            -0.270     output FIFO
7      ``m_pix_tready``  ``u_out_fifo.entry[47]``            -0.266     output FIFO
8      ``m_pix_tready``  ``u_out_fifo.entry[46]``            -0.266     output FIFO
9      ``m_pix_tready``  ``u_out_fifo.entry[18]``            -0.245     output FIFO
10     ``m_pix_tready``  ``u_out_fifo.entry[51]``            -0.244     output FIFO
=====  ================  ==================================  =========  ===========

The path enters 5.0 ns after the mean register arrival (4.098 ns) and
crosses 3.27 ns of the FIFO's pop and entry-enable logic, with a
``sg13g2_nand2_1`` of fanout 7 (0.44 ns) and three ``sg13g2_buf_1`` in a
row on the enable (0.86 ns). The following table gives each class flat,
and each level alone on its routed layout, at both periods.

=====================================  ==========  ==========  ==========  ==========
Class                                  Flat 9.09   Flat 10.0   Alone 9.09  Alone 10.0
=====================================  ==========  ==========  ==========  ==========
``m_pix_tready`` into the output FIFO  -0.328      +0.554      -0.222      +0.660
bank read (partition)                  +0.227      +1.110      +0.239      +1.122
reset recovery, sum                    +0.507      +1.390      +0.576      +1.459
sum stage into ``out_pixel``           +0.842      +1.725      +1.067      +1.950
FIFO SRAM read                         +1.206      +2.089      +1.226      +2.109
reset recovery, request                +1.188      +2.071      +1.266      +2.149
range interpolation (partition)        +1.790      +2.673      +2.094      +2.976
scale                                  +1.934      +2.817      +2.271      +3.153
table SRAM read                        +2.274      +3.157      +2.294      +3.177
CORDIC                                 +2.684      +3.567      +2.949      +3.832
memory BIST                            +2.999      +3.882      +3.061      +3.943
partition to top (``partial_*``)       +3.219      +4.102      +3.200      +4.083
top to partition (``req_*``)           +4.357      +5.240      +4.777      +5.660
configuration payload (bound)          +5.266      +6.176      +5.367      +6.277
crossing synchronisers (bound)         +7.384      +8.294      +7.403      +8.313
=====================================  ==========  ==========  ==========  ==========

A level alone sees the other only through its constraints or its view
(the partition from its own clock pins with its SDC's port budgets, the
top with the partition's slow Liberty view), so its slack differs from
the flat one by up to 0.34 ns. Every
class moves by 0.88 ns to 0.91 ns between the periods, and only the
``m_pix_tready`` class fails. At 9.09 ns the top alone has 23 failing
endpoints (TNS -2.736 ns) and the partition alone none.

The same runs on R30's ECO top (the background level) with the same
partition gave the following verdicts, at 10.0 ns R29's flat figure for
that top again.

.. code-block:: text

   flat-timing func slow_1p08V_125C PASS setup 0.551 ns, hold 0.227 ns, 984 unconstrained endpoints (propagated clocks; top RC of the given SPEF, partition RC of the given SPEF)
   flat-timing func slow_1p08V_125C FAIL setup -0.332 ns, hold 0.227 ns, 984 unconstrained endpoints (propagated clocks; top RC of the given SPEF, partition RC of the given SPEF) | setup pix_clk -0.332 ns

At 9.09 ns its 27 failing endpoints (TNS -5.366 ns) are the base's, each
3 to 4 ps worse, and the ECO top alone has 24 (-0.253 ns, TNS -3.450 ns).
The following table gives the failing class and the classes in which
the ECO differs from the base.

=====================================  ==========  ==========  ==========
Class, flat, 9.09 ns                   Base        ECO         ECO alone
=====================================  ==========  ==========  ==========
``m_pix_tready`` into the output FIFO  -0.328      -0.332      -0.253
reset recovery, sum                    +0.507      +0.484      +0.552
sum stage into ``out_pixel``           +0.842      +0.609      +0.837
scale                                  +1.934      +1.886      +2.222
raster                                 +3.436      +3.301      +3.388
configuration payload (bound)          +5.266      +4.977      +5.083
crossing synchronisers (bound)         +7.384      +7.145      +7.165
=====================================  ==========  ==========  ==========

The background select costs the sum stage 0.23 ns flat, which leaves it
+0.609 ns. Every other class is within 0.035 ns of the base.

5  Bank read budget
===================

The following table works out the bank read budget as the specification
does in section 4.5, from the kit's datasheet and Liberty at the slow
corner, at both periods.

=====================================================  ========  ========
Item                                                   10.0 ns   9.09 ns
=====================================================  ========  ========
clock period                                           10.00     9.09
bank clock to data out (datasheet, slow)               7.48      7.48
with 5% late derate                                    7.85      7.85
setup uncertainty (3%)                                 0.30      0.27
capture flop setup (``sg13g2_sdfrbpq_1``, Liberty)     0.34      0.34
slack before local skew                                1.51      0.62
=====================================================  ========  ========

The worst bank read path of the routed partition at 9.09 ns
(``u_bank0.u_macro/B_DOUT[1]`` into ``read_word_e3[1]``) spends 0.38 ns of
the 0.62 ns, as the following table gives. The path is the same at
10.0 ns, with +1.122 ns.

=====================================================  ========
Item (routed partition, slow, derated)                 Value
=====================================================  ========
bank ``B_CLK`` arrival, late                           1.318 ns
capture flop ``CLK`` arrival, early                    1.167 ns
skew against the path                                  0.151 ns
clock to data out at its load                          7.890 ns
repeater ``wire3792`` (``sg13g2_buf_4``) and wires     0.204 ns
setup uncertainty                                      0.273 ns
library setup time                                     0.333 ns
slack                                                  +0.239 ns
=====================================================  ========

The capture flop of this bit is not against the pin, as section 4.5
assumes, and is driven through a repeater that placement repair put in.
The next bank read paths (bank 3, bits 31, 29 and 27) have +0.365 to
+0.394 ns.

6  Closure by implementation
============================

The following table gives each class at 9.09 ns, from the worst, with
its figure on release 1.2's layout (the ECO top, flat) and what would
close it without an RTL change. It is a judgement from the figures
above, and none of the fixes was tried.

==============================  ===============  =======================================================
Class                           Deciding figure  Implementation that would close it
==============================  ===============  =======================================================
``m_pix_tready`` to the FIFO    -0.332 ns flat   Sizing and cloning on the FIFO's pop and entry enables
                                                 (a fanout-7 ``nand2_1``, three ``buf_1`` in a row), and
                                                 a setup margin for the top's repair after the tree,
                                                 which is 0 today. The trial's own repair reached
                                                 +0.205 ns on the placement estimate. Likely to close,
                                                 with little to spare, and only a routed trial shows it.
bank read                       +0.227 ns flat   Meets, with 2.5% of the period. The capture flop of
                                                 bank 0's ``B_DOUT[1]`` against its pin without the
                                                 repeater (0.20 ns) and the bank clock balanced to its
                                                 capture flops (0.15 ns) would give the 0.62 ns of the
                                                 budget.
reset recovery                  +0.484 ns flat   Meets on the release (sum and request). The trial's
                                                 placement left a ``buf_1`` chain at -0.892 ns, which
                                                 the repair after the tree took to +0.300 ns.
sum stage into ``out_pixel``    +0.609 ns flat   Meets. The top synthesised again with the
                                                 background select has +0.520 ns after the tree.
SRAM reads and datapath         +1.206 ns flat   FIFO SRAM read, range interpolation, scale, table
                                                 SRAM read and CORDIC meet by over 1.2 ns.
buses and crossings             +3.219 ns flat   Meet, nothing needed.
==============================  ===============  =======================================================

The partition's flow SDC needs a change before the partition flow can
run at a pixel period that does not divide 20 ns, since the window
between the two clocks then shrinks, to 10 ps at 9.09 ns. Bounding ``scan_enable``,
``test_mode`` and ``mbist_mode`` as the top's flow SDC does (an
asynchronous ``set_max_delay`` with no hold check) would take the 408
endpoints out of its repair. This is a constraint of the flow and not of
sign-off, whose modes hold the three inputs by case analysis. The top's
flow SDC already bounds them, and its repair found only real paths (10
endpoints).

7  Commands and times
=====================

The following commands ran in the scratch clone, with ``R30`` standing
for ``/var/cache/foehnwall/r30/main/build`` and ``T`` for
``/var/cache/foehnwall/trial``. Times are UTC.

.. code-block:: sh

   git clone /work/main $T/main                                    # 05:54, at 16aa825
   make partition-cts PIX_PERIOD=9.09 PARTITION_CORES=4 PARTITION_WORK=$T/dsc_partition
                                                                   # 05:54:36 to 05:59:47, exit 0
   make eco-background-sources                                     # 05:56, 6 s, exit 0

   TOP_FLOW="make -j1 -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/top/config.mk \
     WORK_HOME=$T/dsc_top NUM_CORES=4 PIX_PERIOD=9.09 \
     PARTITION_VIEWS=$R30/dsc_partition/results/ihp-sg13g2/dsc_partition/base"
   SOURCES="$(ls build/eco/background/rtl/*.sv | sort | tr '\n' ' ')"
   TMPDIR=/tmp $TOP_FLOW VERILOG_FILES="$SOURCES" synth            # 06:01:41 to 06:02:05, exit 2
   TMPDIR=/tmp $TOP_FLOW VERILOG_FILES="$SOURCES" place            # 06:13:51 to 06:17:44, exit 0
   TMPDIR=/tmp $TOP_FLOW VERILOG_FILES="$SOURCES" cts              # 06:21:02 to 06:24:27, exit 0

   make flat-timing-func-slow PIX_PERIOD=9.09 FLAT_BUILD=$T/flat/base_9.09 \
     FLAT_TOP_RESULTS=$R30/dsc_top/results/ihp-sg13g2/dsc_top/base \
     FLAT_PARTITION_RESULTS=$R30/dsc_partition/results/ihp-sg13g2/dsc_partition/base \
     FLAT_TOP_SPEF=$R30/dsc_top/results/ihp-sg13g2/dsc_top/base/6_final_slow.spef \
     FLAT_PARTITION_SPEF=$R30/dsc_partition/results/ihp-sg13g2/dsc_partition/base/6_final_slow.spef \
     FLAT_SIGNOFF=$T/flat/no_signoff                               # 06:59:39 to 07:00:35, exit 0
   # the same with PIX_PERIOD=10.0 and FLAT_BUILD=$T/flat/base_10.0  07:02:40 to 07:03:38, exit 0
   # the ECO top (FLAT_TOP_RESULTS and FLAT_TOP_SPEF under
   # $R30/eco/background/dsc_top/results/ihp-sg13g2/dsc_top/base)
   # at 9.09 ns 07:23:22 to 07:24:17 and at 10.0 ns 07:25:06 to 07:26:00, exit 0

The first top call wrote the netlist and stopped at ``1_synth.odb``,
whose prerequisite, R30's partition LEF, did not exist yet. The second
call made ``1_synth.odb`` from that netlist once the views were written.
Synthesis took 14 s for the partition and 21 s for the top. Global
placement took 76 s for the partition and 111 s for the top, the clock
tree stage 141 s and 201 s. The partition's repair after the tree took
106 s against R30's 13 s. Peak memory was under 0.9 GB in every step.

The slack at each stage came from a timer session of the level's own
flow environment on the stage's database (``make -f $FLOW_HOME/Makefile
DESIGN_CONFIG=... WORK_HOME=$T/... NUM_CORES=1 PIX_PERIOD=... run
RUN_SCRIPT=...``), one thread, 4 to 10 s each. The session read the slow
Liberty, the platform's ``setRC.tcl`` and ``func.sdc`` of the level, set
``::clock_tree_built`` and propagated clocks from the clock tree on,
estimated placement parasitics or read ``6_final_slow.spef``, and listed
``find_timing_paths -path_delay max -group_path_count 10
-endpoint_path_count 1 -sort_by_slack``, ``report_tns`` and the worst
path of each class (``-from`` or ``-to`` the class's cells or pins).
The flat list ran ``flow/flat/flat_timing.tcl`` unchanged in ``sta`` with
the environment of the make target above, and the same queries after
its verdict. Each flat session took about a minute and 0.9 GB.

8  Not run
==========

The trial was not routed, so no figure of the trial layouts is
extracted, and nothing was signed off. Hold was looked at only where the
partition's repair missed its margin and in the flat verdicts at the slow
corner. The fast corner, the shift and bist modes and the clock insertion
check were not run at 9.09 ns. The top's repair after the tree and the
post-route stages were not run on R30's layout at 9.09 ns. The trial ran
with 4 threads, and the project's builds repeat exactly only with 8, so
the trial's placements are compared with R30's by class and not by
instance.
