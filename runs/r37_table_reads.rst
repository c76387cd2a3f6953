.. ----------------------------------------------------------------------
.. r37_table_reads.rst
.. Table read pins under reset, merged BIST registers, new top layout
.. ----------------------------------------------------------------------

======================================================================
R37  Table read pins under reset and merged BIST registers
======================================================================

Release 1.4 left the kernel tables' read pins on registers with an
asynchronous reset, and its top's complete run failed the rtl check once
on a build on which the same check passed three times. R37 repairs both
in the top's RTL, lays out the top again and signs off both levels. The
partition's layout is R35's, since no input of its flow changed.

1  Faults and repair
====================

1.1  Table read pins
--------------------

``index_valid`` and the range and beam phases came from ``dsc_scale``'s
output registers, which a pixel reset clears at once. The kernel table
passes them to A_MEN, A_REN and A_ADDR of both tables, so a pixel reset
in mid-frame moved those pins between ``pix_clk`` edges. The table model
checked A_MEN and A_ADDR only while A_WEN was high and did not see it.

``dsc_scale`` now gives the tables a read enable of their own
(``out_read``, a copy of ``out_valid``) and the phases from registers
without reset (29d51cf). The pipeline keeps ``out_valid`` and the indices
with their reset. The table model now holds every enable, address and
write data pin of both ports to its clock edge, reads included (1631004).
With that model the bench fails on release 1.4's RTL (8e073a1) and passes
on the repaired RTL:

.. code-block:: text

   FAIL  bench        12 of 17 items passed, 71 s
     fail run/test=reset_pix: BENCH FAIL (140 errors), after: 708148.300 ns  error: SRAM pin between clock edges:
       dsc_tb.dut.u_kernel_table.u_range_table.u_macro A_MEN A_REN A_ADDR changed 3.300 ns after the A_CLK edge
     fail run/test=reset_acq: BENCH FAIL (2 errors) ...  changed 1.751 ns after the A_CLK edge
     fail run/test=reset_ring: BENCH FAIL (10 errors) ... changed 3.300 ns after the A_CLK edge
     fail run/test=sector: BENCH FAIL (2 errors) ...     changed 4.903 ns after the A_CLK edge
     fail run/test=background_reset: BENCH FAIL (6 errors) ... changed 3.300 ns after the A_CLK edge

1.2  Merged BIST registers
--------------------------

In release 1.4 the BIST controller loaded the FIFO's and tables' BIST
address and word into registers of their own, without reset, that held
the same values as ``bist_addr`` and as each other. Synthesis merged 109
of these bits into ``bist_addr`` and two flops of ``fifo_bist_data``. Such
a netlist equals the RTL only from equal start states of the merged
registers, which nothing in the design gives. The failing complete run of
R36 listed exactly these registers and the macro inputs behind them
(``table_bist_data``, ``fifo_bist_data``, ``fifo_bist_addr``,
``table_bist_addr``, then ``u_mbist.fifo_lsb`` and the FIFO's
``A_BIST_ADDR``), with 343 RTL and 193 netlist registers left without a
partner, against 36 and 38 in the passing runs.

A first guess, an RTL file changed in the work tree while that run read
it, was tried with mutant 94 of the top's draw (``op_write`` inverted in
``fifo_bist_read``) applied to a copy at 26e0b36 and R36's top database.
The check then failed on four registers in 129 s, not on the run's 215,
so that guess does not explain it. Why the command matched the merged
registers in three runs and not in the fourth was not traced inside the
command.

The FIFO and tables now take their BIST address from ``bist_addr`` and
their word from ``bist_pattern`` of ``bist_addr[0]``, ``bist_checker``
and ``bist_invert`` (ae2a621), so no two registers without reset load the
same value. ``make noreset`` compares the bits of registers without reset
in the flow's canonical RTL with the synthesised netlist's flops whose
reset is tied off. It fails on release 1.4's top and passes now:

=====================  ==========================  =====================
Netlist                RTL bits without reset      flops, reset tied off
=====================  ==========================  =====================
top, release 1.4       298                         189
top, R37               200                         200
partition, R35         235                         235
=====================  ==========================  =====================

``make noreset-bad`` synthesises two 4-bit copies of one value and passes
only if the check fails on them.

2  Release 1.3's faults seen on their own
=========================================

On release 1.3's RTL every affected bench run failed first on the SRAM pin
check. The bench switch ``+sram_pin_check=off`` prints such a change
without counting it, and ``make bench-pins-off BENCH_ROOT=TREE`` runs all
twelve bench runs so on any tree's RTL (502c9a0). On release 1.3's RTL
(commit e3332b9, with the background level in the sources) two runs fail,
each on its own check:

.. code-block:: text

   BENCH_RUN FAIL reset_pix: BENCH FAIL (28 errors)
     1130608.8 ns  error: table write verdict, lateral word 0 with a pixel reset 39.0 ns after the launch
                   edge for 78 ns: STATUS REFUSED but the table took the new word
     1734500.7 ns  table write verdict: 26 writes DONE, 41 REFUSED
     1734500.7 ns  SRAM pin between clock edges: 2562 changes in all, not counted
   BENCH_RUN FAIL reset_ring: BENCH FAIL (4 errors)
     874027.7 ns  error: ring reset in the decision cycle, 5.0 ns after pixel edge 1 of the launch:
                  the table kept the old word, so a transfer that the pixel side had sampled was dropped

All 28 verdict errors are of that form, at pixel resets 39 to 120 ns after
the launch edge, and all four decision points fail. The other ten runs
pass. On this RTL all twelve pass, and the verdict sweep gives 57 writes
DONE and 10 REFUSED.

R35's record and commit f42d951 named a bench check of the BIST result
crossing with a one-edge delay planted on each status bit. The bench had
no such check. ``make status-skew`` is that check now (13805b2). It binds
a checker into the bench that makes one bit of
``u_config_cdc.u_pix_status_sync``'s first stage resolve one ``ring_clk``
edge late, and reads the crossing's outputs at every ring edge: no
``MBIST_DONE`` without ``MBIST_FAIL`` after a failing result, no
``MBIST_FAIL`` without ``MBIST_DONE``, and no ``IDLE`` with ``PIX_RESET``.
On release 1.3's RTL six of its seven runs fail:

.. code-block:: text

   STATUS_SKEW FAIL test mbist_fault bit 0: 2 delays planted, 5211 ring edges checked, ...,
                    1 MBIST_DONE without MBIST_FAIL, 1 MBIST_FAIL without MBIST_DONE, 0 IDLE with PIX_RESET
   STATUS_SKEW PASS test mbist_fault bit 2: 0 delays planted, ...
   STATUS_SKEW FAIL test mbist_fault bit 4: 5 delays planted, ..., 3 IDLE with PIX_RESET
   STATUS_SKEW FAIL test reset_pix bit 4: 278 delays planted, ..., 139 IDLE with PIX_RESET

Bit 1 fails like bit 0, and bit 3 like bit 4. The same build with no
delay passes both tests, so zero-delay simulation alone never shows the
fault. On this RTL all seven runs pass (106 s), and ``make
status-skew-bad`` applies release 1.3's form of the crossing to a copy and
passes only if the check fails there.

The plant moves only the first stage, one bit and one edge at a time. It
models no unknown value and no late second stage, and the checker reads
the crossing's outputs, not STATUS frames on the ring. On this RTL bits 1
and 2 do not change in ``mbist_fault``, so those two runs plant nothing.

3  Build
========

The top was laid out from an empty top build folder at commit ae2a621,
with R35's partition (``6_final.odb`` 7c87092d..., whose flow inputs are
unchanged since 65bf7a5) and eight threads:

.. code-block:: sh

   make -o partition-abstract top-all TOP_CORES=8     # 01:26 to 03:08 UTC, exit 0

=====================================  ================
Layout                                 SHA-1
=====================================  ================
top ``6_final.odb``                    cc8d057b...
top ``6_final.gds``                    2c9d3ccd...
=====================================  ================

The router's reports after routing and after the post-route stage list no
violation (``5_route_drc.rpt``, ``5_4_eco_drc.rpt``, both empty). The trim
stage put no pad in (``pix_clk sinks 3.627 to 4.038 ns at slow on the
routed stage, 3.707 to 4.118 ns with the sign-off shift``). A first top
build, started at 29d51cf before the BIST repair, was stopped in global
placement.

The sign-off runs and own checks ran from detached work trees of their
commits, so that no edit of the main work tree could reach a running
check.

4  Runs
=======

The following table gives the runs. Times are UTC.

=============================================  ========  ========  =================================
Run                                            Start     End       Verdict
=============================================  ========  ========  =================================
top ``--only coverage,mutants``, ae2a621       01:26     02:02     PARTIAL, both passed
partition complete run, ae2a621                01:26     02:10     SIGNOFF PASS, 30 passed
partition complete run, 502c9a0                02:10     02:55     SIGNOFF PASS, 30 passed
partition release run, 502c9a0                 02:56     03:36     SIGNOFF PASS, 30 passed
top complete run ``--record``, 502c9a0         03:09     05:04     SIGNOFF PASS, 30 passed
top ``--only`` figures ``--record``, 502c9a0   03:09     03:35     PARTIAL, 8 passed
top release run, eed9d27, first                03:36     04:44     rtl failed, stopped
top ``--only rtl``, eed9d27                    04:45     04:49     PARTIAL, rtl passed
top release run, eed9d27, second               05:05     07:14     SIGNOFF PASS, 31 passed
=============================================  ========  ========  =================================

The complete runs ran with ``-j 8`` (top) and ``-j 4`` (partition). The
figures' run renewed the top's rows of ``runs/signoff.csv`` (eed9d27); the
complete run then recorded the same values. Commit eed9d27 differs from
502c9a0 only in those rows and in the layout picture.

The first top release run ran with ``-j 6`` beside the complete run, with
the machine's free memory down to 3.9 GB at times. Its rtl check failed on
the CORDIC's, request's and scaling stage's arithmetic registers:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3976 s
     fail registers: 214 of 3054 registers' next states differ from the RTL: u_cordic.g_iteration[1].shifted_x[10], ...
     note: 232 registers of the RTL have no partner: u_cordic.g_iteration[2].shifted_y[17], ...
     note: 191 registers of the final netlist have no partner: _28256_, u_cordic.g_iteration[10].angle[10], ...

These are the same registers as in R36's failing run, less the merged BIST
registers. The complete run's rtl check on the same layout and RTL
passed (7 of 7 items, 36 RTL and 38 netlist registers without a partner,
all CORDIC angle bits under ``[[retimed]]``), and so did the check alone
at eed9d27 in 219 s. The step between the command's two readings of the
RTL took 14 minutes in the passing complete run and 45 minutes in the
failing release run; in R36 the failing run also ran beside other large
runs. The release run was stopped and run again alone (``-j 10``). Its rtl
check passed (7 of 7 items), with 17 minutes between the two readings, and
the run ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2281 s      (30 of 30 and 20 of 20 caught)
   PASS  drc          3 of 3 items passed, 7776 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsc_top: 31 passed; not applicable: frozen, rebuilt, faults

5  Results
==========

The following table gives the main figures of the complete runs beside
release 1.4's (R36).

==============================  ==================  ==================
Figure                          R37                 R36
==============================  ==================  ==================
partition setup, func, slow     +1.132 ns           +1.132 ns
partition hold, fast            +0.081 ns           +0.081 ns
partition power, IR             28.57 mW, 0.029%    28.57 mW, 0.029%
top setup, func, slow           +0.894 ns           +0.870 ns
top setup, shift, slow          +1.709 ns           +1.522 ns
top hold, slow / fast           +0.293 / +0.094 ns  +0.267 / +0.082 ns
top power                       157.40 mW           157.27 mW
top IR, partitions tied         0.286% / 0.287%     0.282% / 0.293%
top capacitance, worst          77.9%               79.2%
top slew, worst                 79.4%               67.5%
top synthesised cells           17,430              17,479
top cells placed, no diodes     21,994              21,989
==============================  ==================  ==================

The own checks ran on the final netlists and the complete runs'
extractions. All passed except the pixel clock's leaf window and
``make view-corners`` on the top's views:

.. code-block:: text

   flat-timing func slow_1p08V_125C PASS setup 0.776 ns, hold 0.198 ns
   flat-timing func fast_1p32V_m40C PASS setup 3.014 ns, hold 0.043 ns
   flat-timing shift slow_1p08V_125C PASS setup 2.243 ns, hold 0.198 ns
   clock-insertion func slow_1p08V_125C FAIL insertion 3.769 to 4.216 ns, mean 4.008, skew 0.447 ns,
     7717 sinks ... | leaf window min, no derate 3.589 ns against >= 3.6 ns
   clock-insertion func fast_1p32V_m40C PASS insertion 1.700 to 1.917 ns, skew 0.217 ns
   IR TOTAL PASS  0.357% (VDD), 0.359% (VSS) at 1.25 times the virus power
   IR UNTIED PASS 0.5585% (VDD), 0.4949% (VSS) against the top's share of 1.1%
   SCAN PASS 4 chains, 888 shifts (partition); SCAN PASS 24 chains, 960 shifts (top)
   MBIST PASS after 20525 pix_clk cycles
   XCHECK PASS
   noreset: partition 235 of 235, top 200 of 200 bits, PASS
   M4.d markers: 0 (expected 0)                                   (make m4d-top)

Insertion (4.216 ns against 5.1 ns) and skew (0.447 ns against 0.8 ns)
meet the requirements, but the plan's leaf window does not hold: the
earliest sink arrives at 3.589 ns before derate. With derate the report's
two earliest sinks are top flops (``u_request.req_range_coef[236]`` at
3.769 ns, ``u_out_fifo.entry[22]`` at 3.779 ns), both behind region tap 3
by their clock nets in the final database, and the partitions' earliest
follow from 3.805 ns. The trim stage expected
3.707 to 4.118 ns at sign-off, because it adds the sign-off extraction's
shift of R22 (+0.08 ns); on this layout the sign-off extraction puts the
window 0.038 ns (early end) and 0.023 ns (late end) before the flow's. One
more pad at the trunk's centre (about 0.11 ns) would move the window to
about 3.70 to 4.13 ns. That needs a new top layout and new sign-off runs,
which did not fit this run.

``make view-corners`` passes on the partition's views and fails on the
top's, as on release 1.3's (R33, section 6): the ``acq_clk`` clock pin's
falling-edge ``min_clock_tree_path`` reads 1.247 ns fast, 1.168 ns typical
and 1.727 ns slow. The partition's own views are in order (0.431, 0.623 and
0.952 ns), and no setup or hold check reads the falling edge.

6  Not run
==========

* The kit's extra DRC rules did not run on the new top, neither in the
  command's drc (``top-extra-rules``) nor in ``make extra-rules``. Either
  needs over 20 GB beside nothing else for several hours, which this run's
  sign-off runs left no room for.
* ``ir-partition-tie`` was tried again in both top runs, with the same
  method and a tied result (0.286% and 0.287%).
* ``make handoff`` did not run on the new layout.
* The leaf-window ECO (section 5) was not made.
