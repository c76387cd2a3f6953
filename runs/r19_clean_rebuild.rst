.. ----------------------------------------------------------------------
.. r19_clean_rebuild.rst
.. Clean rebuild of both levels with the closure margins
.. ----------------------------------------------------------------------

======================================================================
R19  Clean rebuild of both levels with the closure margins
======================================================================

Both levels were built from a clean clone of commit 6b29bf6 with an empty
build folder, by ``make -j3 signoff JOBS=6 SIGNOFF_FLAGS=--record`` (flow
thread counts pinned at 8). The run started at 08:03 UTC. The partition's
flow, its sign-off run and the top's flow to the final views ran without
a stop. The top's sign-off run failed its antenna check on one net. It was
stopped at 11:28 UTC, 44 minutes in, once the cause was found, so the own
checks that ``make signoff`` runs after both sign-off runs did not start.
By then it had passed design, size, equiv, structure, bench (15 of 15),
coverage, crossings, gatesim (20 of 20), placement and parasitics. The clone sat in a folder without the lock's reference beside it,
so both runs list ``lock`` as not applicable; ``signoff lock`` passes on
the same limits files in the project's own checkout.

Commit 6b29bf6 holds the closure margins of the specification (section
5.6) in the flow for the first time:

============================  ===================  ======================
Setting                       R10 and R16          R19
============================  ===================  ======================
Partition ``SLEW_MARGIN``     20%                  35%
Partition ``CAP_MARGIN``      20%                  30%
Partition hold margin         0.15 ns              0.25 ns
Top ``ECO_HOLD_MARGIN``       0.05 ns (shared)     0.10 ns, repaired after
                                                   the SRAM and partition
                                                   buffers
Top ``ECO_CAP_SIZE_MARGIN``   15%                  30%
Top ``ECO_MACRO_PIN_SLEW``    0.45 ns              0.35 ns
Top ``PIX_WINDOW_MARGIN``     0.03 ns, end only    0.035 ns, both ends,
                                                   with a finer step at
                                                   the trunk centre
============================  ===================  ======================

1  Trial of the post-route stage
================================

Before the clean build reached its post-route stage, the changed stage ran
on a copy of R11's filled route (``build/dsc_top_ecotest``, four threads,
75 minutes) with R10's partition. On its own extraction after routing
again it gave hold +0.05 ns at fast, SRAM input slew at most 0.42 ns, and
the flat check's leaf window 3.623 to 4.124 ns. One net (``place9594``,
``buf_2``) came out at 96% of its capacitance limit: its wire went from
357 fF on the stage's extraction to 511 fF after routing again (+43%).
The flat hold at fast (+0.019 ns) was a path inside R10's partition.

2  Partition
============

The partition's sign-off run passed (``SIGNOFF PASS dsc_partition``, 28
checks; lock, frozen, rebuilt, levels, faults and record not applicable).
The following table compares it with R10.

===============================  ==============================  ==============================
Figure                           R10                             R19
===============================  ==============================  ==============================
Hold, fast                       +0.021 ns                       +0.092 ns
Setup, slow                      +1.145 ns                       +1.122 ns
Recovery, slow                   +2.470 ns                       +2.445 ns
Worst slew (bank data input)     0.568 ns of 0.595 (95%)         0.487 ns of 0.595 (82%)
Worst capacitance (bank output)  54.4 fF of 64 (85%)             46.1 fF of 64 (72%)
Die area (goal 2,500,000 um2)    2,494,858 um2                   2,494,858 um2 (goal passes)
Placed cells with diodes         19,241                          20,582
Hold cells                       666                             1,976
Power at the virus load          28.04 mW                        28.47 mW
Static IR drop                   0.027%                          0.026% (VDD), 0.024% (VSS)
Mutants                          29 of 30, 20 of 20              29 of 30, 20 of 20
===============================  ==============================  ==============================

Every closure margin holds at the partition. The higher hold margin
tripled the hold cells (1,976 ``dlygate4sd3_1``), which the partition's
fixed outline absorbed.

3  Top
======

The post-route stage of the clean build did the following (counts from
its log, R16 beside it).

=========================================================  ========  ========
Step                                                       R16       R19
=========================================================  ========  ========
Drivers sized for capacitance on the extracted wires       77        143
Clock buffers split for fanout                             3         2
Far or slow register clock pins buffered                   30        30
Output ports buffered                                      7         6
Input ports buffered                                       41        41
Partition outputs buffered                                 33        26
SRAM inputs buffered                                       44        134
Hold buffers, extracted wires                              14        87
Slew and capacitance buffers, extracted wires              28        38
Slew and capacitance buffers, placement estimate           446       286
Hold buffers, placement estimate                           n/a       5
=========================================================  ========  ========

The pixel-clock step moved the sinks to 3.628 to 4.163 ns at slow on the
stage's estimate; the trunk centre went from ``buf_16`` to ``buf_8``, and a
further step to ``buf_4`` was refused because the latest sink would have
left the margin. The stage then routed the whole top again (0 violations).

The flow's report on its extraction of the final database gave setup
+0.770 ns, recovery +0.878 ns and hold +0.075 ns at fast (ring clock),
+0.100 ns on the pixel clock. On the same extraction, with the
capacitance raised to read 90% of each limit as a violation, three drivers
lay between 90% and 93% of their limit (``place9301``, ``place9608``,
``place9456``), and the worst SRAM input slew was 0.526 ns (88%).

The hand-off collection (``make handoff-collect FLAT_SIGNOFF=build/none``,
both levels on the flow's nominal extraction) passed every flat session:
hold +0.050 ns at fast and setup +0.609 ns at slow in func mode; pixel-clock
sinks 3.655 to 4.100 ns against 3.6 to 4.2 ns; insertion 4.305 ns with the
5% derate; skew 0.467 ns at slow and 0.286 ns at fast.

The top's sign-off run failed its antenna check:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 2455 s
           fail nets: 1 nets break an antenna rule: u_acq_in.wr_data[15]
           on Metal3 at place9841/A (ratio 265.37, at most 200.00)

The post-route stage's own check had found the same net. Its repair loop
stopped after three rounds, each of which put in one diode that did not
clear the violation, and the stage went on without an error.

4  Fix
======

Commit f4d1aa9 changes the post-route stage on two points: the antenna
loop runs up to six rounds with ``repair_antennas -ratio_margin 20`` and
stops the stage with an error if a violation is left, and drivers above
55% of their capacitance limit are sized (``ECO_CAP_SIZE_MARGIN = 45``).
R20 runs the stage again on this build's filled route.

5  Not run
==========

The top's sign-off checks after parasitics (slack, clocks, electrical,
power, IR, DRC, LVS and the rest) did not finish on this layout. The own
checks of ``make signoff`` (flat timing on the sign-off extraction, clock
insertion, scan shift, flat memory BIST, four-state check) did not run. The
partition's sign-off run used the bench of commit 6b29bf6, before the two
new partition runs of R4 section 5.
