.. ----------------------------------------------------------------------
.. r14_top_eco_layouts.rst
.. Partial sign-off runs on R13 and two trial layouts of the post-route stage
.. ----------------------------------------------------------------------

==========================================================================
R14  Partial sign-off runs on R13 and two trial layouts of the post-route stage
==========================================================================

This record holds two ``--only`` sign-off runs on the layout of R13, and
two trial layouts of the post-route stage (``make top-all`` in copies of
the build, 8 threads, about 46 minutes each from the filled route of R11).
Their figures decided the stage that R15 ran. The trial layouts are not
kept in the flow; each was built by a version of ``flow/top/eco_timing.tcl``
that the later one replaced, as described below.

1  Sign-off runs on the layout of R13
=====================================

=================================================  =============================================
Run                                                Result
=================================================  =============================================
``--only rtl`` with the CORDIC's constant angle    PASS, 189 s (7 of 8 items; the eighth was the
registers and ``pix_running`` under                pending row of R12, removed since). Notes: 36
``[[retimed]]``                                    of 11,375 compare points rest on the random
                                                   cycles, and ``u_cordic.out_angle[17]``, behind
                                                   a listed register, never changed in them
``--only drc`` with ``decks.extra_rules = false``  PASS, 3 of 3 items, 6,666 s: 30 minutes to
                                                   hold the GDS to the database, 25 minutes for
                                                   the front-end and back-end tables (0 markers
                                                   each), 72 minutes for the well tables
                                                   (``nwell nbulay``, one thread). The partition
                                                   is a black box there, passed in its own run
=================================================  =============================================

The extra rules of the kit were left out as a release run leaves them out
for a design of over 10,000 cells. In R12 the same decks with the extra
rules had not ended after three hours. R12's extra deck that did end
(``extra5``) gave four ``M4.d`` (Metal4 minimum area) markers, one at the
same place in each partition instance, 2.8 um inside its south edge beside
the pin ``req_range_coef[24]``. The partition's own run, with the extra
rules, is clean there, and the partition's GDS holds a via pad that joins
the marked shape to a larger one; the top's checked copy lacks that pad.
Since the top's decks read the partition as a black box, a cut of its
shapes at that point is the likely cause. This was not proved.

2  Trial layout a: balancing on the partition's latest latency
==============================================================

Changes against R13's stage: the partition's sinks taken as its pin
arrival plus the earliest and latest clock tree path of its slow view
(0.821 and 1.002 ns), with the latest sink kept 0.1 ns inside the window;
a buffer beside each output port that shared its net with logic; repair of
slew and capacitance on the extracted wires (10% margin) before the repair
on the placement estimate, whose margin rose from 25% to 40%.

==========================================  ==========================================================
Check                                       Result
==========================================  ==========================================================
Stage's own estimate of the sinks           3.604 to 4.039 ns at slow
Routing                                     0 overflow, 0 violations, 0 antenna violations
Flow timing, all modes and corners          met; func pix_clk setup +0.804 ns slow, hold +0.029 ns
                                            fast; asynchronous +0.857 ns
Design rules (flow's report)                one SRAM data pin (range table ``A_DIN[46]``) at 0.61 ns
                                            against 0.595 ns; the four long-net pins of R13 gone
``make clock-insertion`` (flat), slow       FAIL: 3.599 to 4.153 ns before derate, 1 ps before the
                                            window; insertion 4.360 ns derated, skew 0.581 ns
``make clock-insertion`` (flat), fast       FAIL on annotation: two nets named after the ports
                                            ``scan_out[21]`` and ``scan_out[22]`` were left on the
                                            register side, so the netlist and the SPEF disagreed
==========================================  ==========================================================

The repair on the extracted wires left the two long nets from partition
outputs over the limit (2.54 ns against 2.51 ns before routing again), and
the SRAM pin at 0.61 ns, so both received their own steps in trial b.

3  Trial layout b: partition outputs, SRAM inputs, region taps
==============================================================

Changes against trial a: a buffer beside each partition output whose
slowest load was above 1.5 ns on the extracted wires (33 outputs), a buffer
beside each SRAM input above 0.45 ns (13 pins of the two table SRAMs), the
net that keeps a register's loads renamed when it bore the port's name, the
latest partition sink corrected by 0.114 ns (trial a's difference between
the stage's estimate and flat timing), a margin of 0.03 ns at both ends of
the window, and a buffer in front of each top region tap whose earliest
sink lay within that margin of the window's start.

==========================================  ==========================================================
Check                                       Result
==========================================  ==========================================================
Stage's own estimate of the sinks           3.671 to 4.153 ns at slow
Routing                                     0 overflow, 0 violations; 1 antenna violation left after
                                            three repair rounds, on ``scan_in[13]`` (Metal2 area
                                            ratio 1,030 against 200 at ``input624/A``, which lies
                                            about 1 mm from its pin)
Flow timing, all modes and corners          met; func pix_clk setup +0.713 ns slow, hold +0.014 ns
                                            fast
Design rules (flow's report)                slew met; one driver at 0.32 pF against 0.30 pF
                                            (``place9346/X``)
``make clock-insertion`` (flat), slow       FAIL: 3.660 to 4.255 ns before derate, 55 ps after the
                                            window; insertion 4.468 ns derated, skew 0.625 ns
``make clock-insertion`` (flat), fast       PASS; 1.734 to 1.987 ns, skew 0.253 ns
==========================================  ==========================================================

The flow's clock report on the routed trial layouts gives the partitions'
pix_clk pins at 3.158, 3.104, 2.892 and 2.987 ns (a) and 3.273, 3.186,
2.894 and 3.082 ns (b) at slow, against a latest pin of 3.037 ns in the
stage's estimate. Routing again therefore moved the latest partition pin
0.12 ns (a) and 0.24 ns (b) later than the stage estimated, which is the
remaining uncertainty of the leaf window. The 44 input ports whose nearest
load lay over 100 um from the pin (up to 1.5 mm) were found on trial b's
layout.
