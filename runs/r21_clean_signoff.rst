.. ----------------------------------------------------------------------
.. r21_clean_signoff.rst
.. Clean rebuild with the incremental post-route stage and the tap repair
.. ----------------------------------------------------------------------

======================================================================
R21  Clean rebuild with the incremental post-route stage
======================================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit 43a3fce beside the checkout, with an empty build folder and
the flow's thread counts pinned at 8. The partition was built and signed
off. The top's flow reached its filled route, and its post-route stage then
stopped three times. Each stop was mended by a commit that changes only the
stage's own scripts, and the build went on from the filled route with the
checkout at 6de20b4. Between the two commits ``git diff --stat`` lists only
``flow/top/eco_timing.tcl``, ``flow/top/eco_route.tcl``,
``flow/top/supply_bars.tcl`` (the tap repair), ``flow/top.mk`` (the stage's
dependencies) and the specification, so every stage before the post-route
stage had the same inputs in both. The rest of the build was started as
``make -j3 signoff SIGNOFF_FLAGS=--record JOBS=14 -o partition-abstract -o
signoff-partition -o partition-signoff -o partition-extract -o top-synth -o
top-floorplan -o top-place -o top-cts -o top-grt -o top-route``, which
reruns nothing before the stage. ``JOBS`` sets only the sign-off command's
parallel jobs, not the flow's threads.

1  Post-route stage
===================

The stage now routes only what it touches. It records every instance and
every signal net's pins before its edits, places the new and resized cells
with every other cell locked, and then takes out the wires of the nets
whose pins changed or that reach a changed cell. It also takes out the
wires of the nets whose stored route holds a point with an extension, which
the router leaves at off-grid port and macro pins and reads back as
diagonal segments (DRT-1010, seen on a small block). A global route gives
guides for the nets without wires, around the kept ones, and the detailed
router routes them. The parasitics come from a separate extraction session
(``flow/common/extract.tcl`` on ``5_3_fillcell.odb``), because
``extract_parasitics`` drops the router's patches from the database. On the
small block the kept wires then began the detailed route with 1,354
violations, and without it with 37, ending at 0.

The three stops on the way were these.

1. An incremental global route (``global_route -start_incremental`` before
   the edits, ``-end_incremental`` after) had not ended after 20 minutes in
   its maze router, and the stage was stopped.
2. One global route of the nets without wires, with the flow's layer
   adjustments, left four gcells at the partitions' pin edges one track
   over (GRT-0116).
3. With that congestion allowed, the detailed router routed every touched
   net to 0 violations in 8 minutes, and then refused the guides after the
   first antenna repair (DRT-0352, congested guides).

The stage now reserves 0.50 of Metal2 and 0.35 of Metal3 for its global
route, and lowers them further in steps if that overflows. The first step
routed without overflow.

The following table gives the stage's counts, from its log, beside R19's,
which routed the whole top again.

=========================================================  ==========  ==========
Step                                                       R19         R21
=========================================================  ==========  ==========
Drivers sized for capacitance on the extracted wires       143         278
Clock buffers split for fanout                             2           2
Far or slow register clock pins buffered                   30          30
Output ports buffered                                      6           6
Input ports buffered                                       41          41
Partition outputs buffered                                 26          26
SRAM inputs buffered                                       134         134
Hold buffers, extracted wires and estimate                 87 + 5      87 + 5
Slew and capacitance buffers, extracted wires              38          30
Slew and capacitance buffers, placement estimate           286         264
Nets routed again                                          all         1,755
                                                           (21,041)    touched and
                                                                       1,776 with
                                                                       extended
                                                                       points
Antenna repair rounds (nets in violation)                  3 (one      2 (100,
                                                           net left)   then 12)
Antenna diodes added by the stage                          n/a         293
=========================================================  ==========  ==========

The edits took 3 minutes and the routing 35, of which the first detailed
route took 8 minutes and ended with 0 violations. The pixel-clock step gave
the same estimate as R19 and R20 (3.628 to 4.163 ns at slow, trunk centre
``buf_8``). The cell classes of the specification, section 8.3, are those
of R19 and R20: the classes of item 3 (port, partition-output and SRAM-input
buffers, far clock pins, slew and capacitance buffers) are still made by
the post-route stage, and only their routing is incremental.

2  Supply tap repair
====================

``flow/top/supply_bars.tcl`` ran in the stage after the last antenna
round: 5 bars, 11 via arrays on the taps and 48 on the bars, 715 cuts on
each rail, and at most 49.7% of TopMetal2 in a 200 um window with a bar.
The following table gives the drop of the top's sign-off run, its place
and the area at or above 80% of the top's 1.1% share (``make ir-maps``,
bins of about 16 um), beside R16 before the repair. The partition's layout
did not change, and its figures are R21's own sign-off run.

=========  ====  =============================================  ===================  ===========
Level      Rail  Worst drop and place, R16                      R21                  Above 80%,
                                                                                     R16 / R21
=========  ====  =============================================  ===================  ===========
top        VDD   0.958% at ``place9381`` (2867, 896)            0.281% (2863, 903)   1.89 / 0 mm2
top        VSS   1.014% at ``place9360`` (2836, 900)            0.305% at            3.86 / 0 mm2
                                                                ``place9371``
                                                                (2843, 908)
partition  VDD   0.024% (R10)                                   0.026%               0 / 0 mm2
partition  VSS   0.027% (R10)                                   0.024%               0 / 0 mm2
=========  ====  =============================================  ===================  ===========

The aim of the specification (section 6.4) is met: the top's worst drop is
0.305%, below 0.55%, and no part of it reaches 80% of its share. The worst
place is still the middle of the strip below ``u_part1``, farthest from the
taps, but the whole strip now sits about 0.7% lower. The maps are
``doc/images/ir_top_vdd_r21.png`` and ``ir_top_vss_r21.png`` beside R16's
(``*_r16.png``) on the same colour scale, red at the share.
``make ir-untied``, which solves the top's grid again with each partition
in 304 pieces that nothing ties together, gives 0.558% (VDD) and 0.496%
(VSS), and 0.282% and 0.306% with the partitions tied, on the same solver.
R17 estimated 1.56% and 1.37% untied before the repair. The flow's own drop
analysis of the final stage, with its own activity, gave 0.31% (VDD) and
0.28% (VSS).

3  Sign-off
===========

The partition's sign-off run gave ``SIGNOFF PASS dsc_partition`` with 29
checks passed (frozen, rebuilt, levels, faults and record not
applicable). Its figures equal R19's to the last digit: setup +1.122 ns,
hold +0.092 ns at fast, 28.466 mW.

The top's sign-off run gave ``SIGNOFF PASS dsc_top`` with 30 checks passed,
LVS (12 items), IR drop, slack (60 items), clocks (33 items), electrical
(28 items) and DRC (8499 s, the kit's main rules) among them. The top's figures
of its sign-off run are the following, beside R16's.

=================================  ======================  =================================
Figure                             R16                     R21
=================================  ======================  =================================
setup, slow (pix_clk)              +0.647 ns               +0.804 ns
recovery, slow                     +0.466 ns               +1.761 ns
hold, fast                         +0.0035 ns              +0.080 ns
worst slew of its limit            96%                     86.6% (lateral table ``A_DIN[47]``)
worst capacitance of its limit     98%                     79.8% (lateral table ``A_DOUT[34]``)
antenna                            pass                    pass
IR drop, worst rail                1.014%                  0.305%
power at the virus load            156.10 mW               156.41 mW
=================================  ======================  =================================

4  Own checks
=============

The own checks ran on this build's final netlists and the sign-off
extractions by their own make targets, while the top's sign-off run was
still in DRC. The build's own ``make own-checks`` after the sign-off run
found the flat timing and clock results up to date, ran the scan shift
again (same result) and stopped at ``ir-total``, before ``xcheck``, which
had passed by hand on the same netlists. ``ir-total`` needs the top's
finished sign-off report and failed:

.. code-block:: text

   ir-total: build/signoff/dsc_top/ir/VDD.tcl: u_part3 charged 0.02804 W, the partition's own run gives 0.02847 W
   IR TOTAL FAIL

The top's configuration still charged each partition R10's power, and the
partition draws 1.5% more since the hold margin of R19 added hold cells.
The configuration now charges 28.47 mW (commit 0e39193). With it, the
top's power and IR checks were run again on R21's layout
(``signoff run signoff/dsc_top.toml --only power,ir`` with an output folder
of its own): both pass, 158.13 mW, worst drop 0.282% (VDD) and 0.306%
(VSS). ``make ir-total`` on that run and the partition's passes:

.. code-block:: text

   rail  partition  top at pins instance  top worst  at virus   x1.25  limit
   VDD     0.0259%      0.2153% u_part2     0.2822%   0.2822%  0.353%  2.00%
   VSS     0.0238%      0.2136% u_part1     0.3059%   0.3059%  0.382%  2.00%
   IR TOTAL PASS

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
``make flat-timing``                   PASS in func, shift and bist at slow and fast: hold
                                       +0.063 ns at fast, func setup +0.620 ns at slow
``make clock-insertion``               PASS: insertion 4.301 ns (derated), skew 0.475 ns
                                       slow and 0.257 ns fast, leaf window 3.644 to
                                       4.096 ns before derate
``make scan-shift``                    PASS, 4 partition chains and 24 top chains, 0
                                       mismatches
``make mbist-flat``                    PASS, all 19 SRAMs, 20,525 pix_clk cycles
``make xcheck`` on the final netlists  PASS
``make ir-untied``                     PASS, 0.558% (VDD) against the top's 1.1% share
=====================================  ======================================================

The flat timing and clock figures in this table read the top's nominal
extraction (``top nominal RC, one extraction`` in their verdicts), from a
run of the targets before the top's sign-off run had ended. The build's own
``make own-checks`` wrote them again on the sign-off extraction, and those
figures were not reported here: hold +0.061 ns, setup +0.537 ns, insertion
4.386 ns, skew 0.481 and 0.251 ns, leaf window 3.719 to 4.177 ns. R22,
with the same layout, gives them (runs/r22_clean_signoff.rst, section 7).

The leaf window holds 44 ps at its start and 104 ps at its end, against
the closure margin of 20 ps. The stage's estimate of the start (3.628 ns)
lay 16 ps early. Fast skew is 0.257 ns against R16's 0.247 ns, 4% more and
so beyond the 2% noise of the closure margins, although far below the
0.8 ns limit; R19 had 0.286 ns. Insertion (4.301 ns against R16's
4.318 ns) and slow skew (0.475 ns against 0.535 ns) are better.

5  Not checked
==============

The extra DRC rules at the top were not run (``top-extra-rules``). The
stage's rerouted nets were not compared net by net with the filled route;
the small block kept 368 of its 370 untouched nets exactly. The classes of
post-route cells were not moved before routing, so the stage still adds
644 placed cells and 293 diodes after routing (``make cell-count``).
