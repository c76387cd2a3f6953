.. ----------------------------------------------------------------------
.. r11_top_route_eco.rst
.. Top rebuilt on the new partition views, routed, post-route ECO
.. ----------------------------------------------------------------------

==================================================
R11  Top routed with the post-route timing ECO
==================================================

The top was built from synthesis to GDS with the partition views of R10
(``make top-all TOP_CORES=8``), with the trunk script that gives each
trunk and tap net a name of its own. After routing, the post-route stage
of commit 1ff7065 (``flow/top/eco_timing.tcl`` and ``eco_route.tcl``)
extracted the routed top, moved the pixel clock into the leaf window,
repaired hold and design rules, and routed the top again. The figures are
the flow's, on its own OpenRCX extraction per corner (slow and fast scale
capacitance by 1.12 and 0.88), before derate for clock arrivals.

1  Cause and fix
================

With the trunk nets annotated from the SPEF, the routed top no longer
shows the 1.2 ns early arrivals of R7: that offset came from the ten trunk
nets that shared their buffers' names. The global-route estimate still
puts the trunk's long wires about 0.4 ns later than extraction does, so
every pixel-clock sink arrived 0.5 ns before the middle of the window. The
ECO stage measures the sinks on extracted wires and puts delay cells in
front of the trunk's centre buffer; four went in (one
``sg13g2_dlygate4sd1_1`` and three ``sg13g2_buf_2``), which moved all sinks
by 0.47 ns and kept their spread.

Incremental detailed routing did not serve: the router refused 23 of its
own wires (DRT-1010, a diagonal step at the access points of off-grid macro,
partition and port pins) on nets the ECO had not touched, and with the
1,341 nets to macros, partitions and ports taken out it began from 166,000
violations. The stage therefore takes out every signal wire and routes the
top again from the global route; that took 30 minutes on 8 threads and
ended with 0 violations and 0 antenna violations.

2  Results
==========

The following table gives the figures by stage (worst slack in ns, slow /
fast corner, functional mode of the flow's report).

===========  ==============  ===============  ==============================  ==============================
Stage        Setup           Hold             Top pix_clk sinks, slow (ns)    Partition pix_clk sinks, slow
===========  ==============  ===============  ==============================  ==============================
CTS          n/a             n/a              3.02 to 4.15 (placement est.)   3.85 (mean, placement est.)
GRT          n/a             n/a              3.73 to 4.21 (global route)     3.90 (mean, global route)
Route        +0.262 / +3.21  +0.051 / -0.030  3.23 to 3.53                    3.40 to 3.58
After ECO    +0.808 / +3.19  +0.157 / +0.021  3.75 to 4.05                    3.92 to 4.10
===========  ==============  ===============  ==============================  ==============================

Partition sinks are its ``pix_clk`` pin arrival plus the 0.912 ns middle of
its internal latency from the slow view. Before the ECO, hold failed on 12
endpoints at the fast corner (-0.030 ns, a scan input and the lateral
table's BIST data), and 52 pins broke the slew limit of 2.51 ns.

The ECO added 4 clock delay cells, 15 hold buffers and 49 design-rule
buffers (3 cells resized). After routing again: 2,496,511 um of wire,
155,437 vias, 66% utilisation of the core by the flow's count.

3  Checks of this build
=======================

The following table gives the project's own checks on the final netlists
of R10 and this run.

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
``make flat-timing`` (6 sessions)      PASS in every mode and corner; func slow setup
                                       +0.394 ns, hold +0.076 ns; fast hold +0.006 ns (top on
                                       the flow's nominal extraction, partition on its
                                       sign-off extraction)
``make clock-insertion``               PASS; slow 3.896 to 4.384 ns with the 5% late derate,
                                       skew 0.488 ns; fast 1.785 to 1.982 ns, skew 0.197 ns;
                                       7,662 sinks (2,638 top flops, 4,968 partition flops,
                                       56 SRAM clock pins on 19 macros)
``make scan-shift``                    SCAN PASS, 4 partition chains and all 24 chains
``make mbist-flat``                    MBIST PASS after 20,525 pix_clk cycles
``make xcheck`` on the final netlists  XCHECK PASS
=====================================  ======================================================

4  Open
=======

- Slew: the long broadcast nets from the strip to the partitions and to
  the request registers still break the 2.51 ns limit at the slow corner
  (worst 3.72 ns at ``partition_diode_821/A``). The first design-rule
  repair ran on extracted parasitics, which left the nets that it split
  without any, so it put 1.8 mm nets on single buffers. Run R13 repairs on
  the placement estimate with a 25% margin.
- Three clock buffers drive 16 sinks against the fanout limit of 8.
