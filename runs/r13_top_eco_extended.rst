.. ----------------------------------------------------------------------
.. r13_top_eco_extended.rst
.. Top with the extended post-route stage
.. ----------------------------------------------------------------------

==================================================
R13  Top with the extended post-route stage
==================================================

The post-route stage of commit 34d18a3 ran on the routed and filled top of
R11 (``make top-all TOP_WORK=build/dsc_top_eco3 TOP_CORES=4``, 80 minutes
for the stage, final report, extraction, views and picture). The figures
are the flow's, on its own OpenRCX extraction per corner. A complete
sign-off run on this layout was started after it; its result is not in
this record.

1  What the stage did
=====================

=============================================  ======================================
Step                                           Result
=============================================  ======================================
Pixel clock to the window's middle             1 ``dlygate4sd1_1``, 3 ``buf_2`` at the
                                               trunk centre (sinks +0.47 ns)
Clock buffers over the fanout limit            3 split, 8 of 16 sinks to a twin each
Register clock pins above 0.18 ns at slow      1 (``u_acq_in.wr_valid[1]``) given a
                                               buffer of its own
Setup and recovery sizing, 0.6 ns margin       16 endpoints below the margin, 1 cell
                                               sized up
Hold repair, 0.05 ns margin                    29 endpoints, 15 hold buffers
Slew and capacitance on the placement          111 slew and 121 capacitance misses,
estimate, 25% margin                           263 buffers in 217 nets, 1 cell resized
Routing again (global and detailed)            0 overflow, 0 violations, 0 antenna
                                               violations after 3 repair rounds;
                                               2,516,056 um, 157,126 vias
=============================================  ======================================

An earlier attempt of the same stage, stopped by hand, wrote into the same
routing log for its first minutes, so ``5_4_eco_route.log`` of this build
mixes two runs; the final database is the later run's alone.

2  Results
==========

The following table gives worst slack per group at the final stage (ns,
functional mode; shift and bist as printed in the report).

============  ================  ===============
Group         Setup slow/fast   Hold slow/fast
============  ================  ===============
pix_clk       +0.782 / +3.174   +0.135 / +0.033
acq_clk       +8.293 / +9.530   +0.240 / +0.072
ring_clk      +17.84 / +20.91   +0.239 / +0.072
asynchronous  +1.110 / +6.623   +0.565 / +0.203
============  ================  ===============

Pixel-clock sinks at slow before derate: top 3.757 to 4.072 ns, partition
pins 3.013 to 3.212 ns, so partition sinks 3.93 to 4.12 ns with the
partition's 0.912 ns middle latency; all inside 3.6 to 4.2 ns.

The flow's report still shows these design-rule misses at slow: slew of
2.57 ns against 2.51 ns on four pins (``place9555/A``,
``partition_diode_40/A`` and ``_41/A``, ``place9557/A``), slew of 0.61 ns
against 0.60 ns on two range-table data pins, and fanout above 8 on four
signal drivers (``u_request.formed_range_addr[8]`` drives 15). Against R12
the slew misses fell from 47 pins to 6 and the clock-buffer fanout misses
from 3 to 0. The sign-off run decides which remain.

3  Sign-off run
===============

The complete sign-off run on this layout (``signoff run
signoff/dsc_top.toml -j 8``, with the crossings listed) started at the end
of the stage. The following table gives the checks it had finished after
49 minutes, when this record was written; DRC, which took over two hours
on the top in R12 without ending, had not finished.

============  =================================================================
Check         Result
============  =================================================================
slack         every mode and corner met, recovery included (the only item
              that failed is the pending row for slack, which no longer
              applies and is removed)
clocks        met (again only the stale pending row failed; removed)
electrical    slew up to 2.571 ns against 2.507 ns on 4 pins on long nets to
              the partitions, 0.606 ns against 0.595 ns on two range-table
              data pins, capacitance 316 fF against 300 fF on 2 drivers, and
              ``scan_out[16]``, ``scan_out[17]`` and ``scan_out[23]`` with no
              port buffer; fanout met
crossings     8 of 8
passed        lock, design, size, bench, structure, equiv, coverage, gatesim,
              antenna, placement, parasitics, corners, power, mutants, grid,
              constrained, exceptions, sdc, ir
============  =================================================================

4  Project checks on this layout
================================

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
``make flat-timing`` (6 sessions)      PASS in every mode and corner; func slow setup
                                       +0.633 ns, hold +0.050 ns; fast hold +0.006 ns (top on
                                       the flow's nominal extraction, partition on its
                                       sign-off extraction)
``make clock-insertion``, slow         FAIL on the plan's leaf window only: sinks 3.714 to
                                       4.211 ns before derate against 3.6 to 4.2 ns;
                                       insertion 3.900 to 4.421 ns with the 5% derate
                                       (limit 5.1 ns), skew 0.521 ns (limit 0.8 ns)
``make clock-insertion``, fast         PASS; 1.787 to 1.989 ns, skew 0.202 ns
=====================================  ======================================================

The latest sink is a partition flop: the stage balanced the partition's
sinks on the middle of its internal latency (0.912 ns), while its latest
flop sits about 1.0 ns behind the pin, and routing again moved the pins
about 0.08 ns later. Balancing on the partition's latest latency with a
margin of 0.1 ns below the window's end would stop one ``buf_2`` earlier;
that change was tried but its run did not finish within the session, so
it is not in the flow.
