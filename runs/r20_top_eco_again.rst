.. ----------------------------------------------------------------------
.. r20_top_eco_again.rst
.. Post-route stage of commit f4d1aa9 on the clean rebuild's filled route
.. ----------------------------------------------------------------------

======================================================================
R20  Top post-route stage again on the clean rebuild
======================================================================

The post-route stage of commit f4d1aa9 (antenna loop with a margin and an
error, drivers above 55% of their capacitance limit sized) ran on a copy of
R19's top (``build/dsc_top`` copied, R19's partition in place), from R19's
filled route. The build's files were older than the checkout, so each
stage was started by the flow's own target, as ``flow/top.mk`` runs it,
instead of by ``make top-all``: ``run RUN_SCRIPT=flow/top/eco_timing.tcl``,
``run RUN_SCRIPT=flow/top/eco_route.tcl``, ``do-finish do-gds``, then the
extraction, the three views, the timing report and the picture. Edit and
routing took 39 minutes at eight threads, the final stages 17 minutes. The
layout picture in the README (``doc/images/dsc_top_route.png``) is this
layout's, written by the picture stage (``flow/common/save_image.tcl``).

1  What the stage did
=====================

The following table gives the counts of the stage's log beside R19's.

=========================================================  ========  ========
Step                                                       R19       R20
=========================================================  ========  ========
Drivers sized for capacitance on the extracted wires       143       278
SRAM inputs buffered                                       134       134
Hold buffers, extracted wires and estimate                 87 + 5    87 + 5
Slew and capacitance buffers, extracted wires              38        30
Slew and capacitance buffers, placement estimate           286       264
Antenna repair rounds after routing                        3, one    2, none
                                                           net left  left
=========================================================  ========  ========

The pixel-clock step gave the same estimate as R19 (3.628 to 4.163 ns,
trunk centre ``buf_8``). Routing again ended with 0 violations and no
antenna violation (145 nets in the first round, 9 in the second, 0 after).

2  Figures on the flow's extraction
===================================

The flow's report of the final database gives setup +0.833 ns and
recovery +1.765 ns at slow, and hold +0.069 ns at fast (ring clock),
+0.094 ns on the pixel clock. No net lies above 90% of its capacitance
limit. Routing again, however, made three pins break their slew limit at
slow, which sign-off will not pass:

==========================================================  ===========  ========  =============================
Pin                                                         Slew (ns)    Limit     Net capacitance, typical
                                                                                   (stage / after routing)
==========================================================  ===========  ========  =============================
``u_kernel_table.u_range_table.u_macro/A_DIN[19]``          0.621        0.595     101 fF / 224 fF
``u_kernel_table.u_range_table.u_macro/A_DIN[16]``          0.599        0.595     122 fF / 214 fF
``_27289_/C`` (``_27287_``, ``nor4_2``, 550 um away)         2.598        2.51      132 fF / 175 fF
==========================================================  ===========  ========  =============================

The two SRAM data pins are driven by ``buf_4`` cells 600 um away, beside
the other load of each net. On the stage's extraction their slew was below
the 0.35 ns at which it buffers an SRAM input, and routing again more than
doubled their wire. The stage routes the whole top again, so every long net
can change this much, and a margin set before that routing cannot bound
the result. The fix belongs where the nets are made: the SRAM inputs and
long nets buffered before routing, and the post-route change routed
incrementally.

The flat checks of the hand-off collection (``make handoff-collect
FLAT_SIGNOFF=build/none``, both levels on the flow's nominal extraction)
pass flat timing in every mode and corner (fast hold +0.044 ns, func slow
setup +0.645 ns) but fail the leaf window at its start:

.. code-block:: text

   leaf window min, no derate             3.572  >=   3.600  FAIL
   leaf window max, no derate             4.062  <=   4.200  pass

The stage's estimate was 3.628 ns, as in R19, where the flat check found
3.655 ns. Routing again moved the earliest sink 56 ps earlier than the
estimate here, against 27 ps later in R19. Insertion (4.265 ns derated)
and skew (0.514 ns slow, 0.329 ns fast) pass their limits. Scan shift
(4 partition and 24 top chains, 0 mismatches), flat memory BIST (20,525 cycles) and the
four-state check on the final netlists pass.

3  Sign-off runs
================

The partition's sign-off run was repeated on R19's partition with the
bench of commit 694a073 (the two new partition runs, with the fault of
``mbist_fault`` named so that the gate netlist matches it): ``SIGNOFF PASS
dsc_partition``, 29 checks with lock, gatesim 24 of 24, 37 minutes. Its
figures are R19's and went into ``runs/signoff.csv``. A first repeat on
commit f4d1aa9 had failed gatesim on ``mbist_fault`` (22 of 24) and was
stopped. The top's
sign-off run (``signoff run signoff/dsc_top.toml -j 8 --record``) started
at 12:23 UTC on this layout with the bench of the same commit.
It failed the electrical check, as the flow's extraction had shown:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 2348 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst _27289_/C
           2.601 ns (at most 2.507), _27287_/Y 2.598 ns (at most 2.507)

By 46 minutes it had also passed lock, design, size, bench (15 of 15),
structure, equiv, coverage, gatesim (20 of 20), crossings, placement,
antenna, grid, mutants, parasitics, slack (60 of 60), corners, clocks (33
of 33), constrained, exceptions, sdc and macros. Power, IR, DRC and LVS had
not ended when the run was stopped at the close of work.

4  Trial: a small fix routed incrementally
==========================================

To see whether the last violations can be mended on the routed database
without routing the whole top again, a trial session (a script outside the
repository, four threads) read R20's ``5_4_eco.odb`` and made three edits:
``place9806`` and ``place9809`` from ``buf_4`` to ``buf_8``, and one
``buf_4`` beside ``_27287_`` that drives ``_27289_/C``. The steps were
``remove_fillers``, ``global_route -start_incremental``, the edits, every
other cell ``LOCKED`` around ``detailed_placement``, the touched nets'
wires destroyed, ``global_route -end_incremental``, ``detailed_route``,
fill. A first try made the edits before ``-start_incremental``, and the new
buffer's output net was left without a route (``design_is_routed`` 0).

============================================  ============  ============
Figure (flow's extraction)                    R20           Trial
============================================  ============  ============
``A_DIN[19]`` slew, slow                      0.621 ns      0.176 ns
``A_DIN[16]`` slew, slow                      0.599 ns      0.217 ns
``_27289_/C`` slew, slow                      2.598 ns      0.249 ns
worst slew pin                                over limit    0.51 ns of
                                                            0.595 (86%)
slew or capacitance violations                3             0
detailed route                                whole top     9.4 min,
                                                            0 violations
antenna violations                            0             0
hold (fast) / setup (slow)                    +0.06 / 0.86  +0.06 / 0.86
============================================  ============  ============

The router did not stop on the off-grid pins that had made the earlier
attempts at incremental routing fail (DRT-1010, see
``flow/top/eco_route.tcl``). The edits touched no clock, so the leaf window
is as in R20. The trial's database was neither extracted by the sign-off
command nor checked for DRC or LVS.

