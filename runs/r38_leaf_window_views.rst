.. ----------------------------------------------------------------------
.. r38_leaf_window_views.rst
.. Leaf window trim and the top's clock tree paths
.. ----------------------------------------------------------------------

======================================================================
R38  Leaf window trim and the top's clock tree paths
======================================================================

Release 1.5 (R37) had SIGNOFF PASS at both levels, but two own checks
failed on its layout: the pixel clock's leaf window in ``make
clock-insertion`` (earliest sink 3.589 ns against 3.6 ns) and ``make
view-corners`` on the top's timing views. R38 mends the cause of each,
runs the top's trim stage and the stages after it again on R37's
post-route stage, and runs sign-off and the own checks on the result.
Both own checks pass, and so does every other own check that ran; the
partition's complete and release runs pass, but no top sign-off run
ended, so the layout is not signed off and is no release. The
partition's layout is R35's.

1  Leaf window
==============

The trim stage (``flow/top/window_trim.tcl``) measures the pixel clock's
sinks on the extraction of the routed post-route stage and centres the
window with ``sg13g2_buf_2`` pads in front of the trunk's centre buffer.
It aimed at the window's middle less ``PIX_SIGNOFF_SHIFT`` (0.08 ns), the
amount by which the sign-off extraction read R22's window later than the
flow's. On R37's layout the stage put no pad in, since the window's
middle lay within half a pad of that target, and ``make clock-insertion``
found the earliest sink at 3.589 ns, 0.038 ns before the stage's estimate
without the shift. That figure, like the rest of R37's flat
checks, came from the top's flow extraction with nominal RC, not from the
sign-off extraction that R37's record names: the checks ran at 04:56 UTC,
before the top's complete run had written its report at 05:04, and
``flow/flat/flat_design.tcl`` reads a level's sign-off extraction only
once that report is newer than it. R37's flat log says so on each line
(``top nominal RC, one extraction``).

The stage now centres the window on the flow's own extraction
(``PIX_SIGNOFF_SHIFT`` 0, ``flow/top/config.mk``). On R37's post-route
stage it put one pad in:

.. code-block:: text

   [INFO FLW-0118] pix_clk sinks 3.627 to 4.038 ns at slow on the routed stage, 3.627 to 4.038 ns with the sign-off shift
   [INFO FLW-0120] pix_clk sinks 3.627 to 4.038 ns after the tap pads, middle 3.832 ns against 3.900 ns:
                   1 pads at the trunk's centre, 3.737 to 4.148 ns expected at sign-off

The flat check on the sign-off extraction gives 3.744 to 4.157 ns (section
5), 0.007 and 0.009 ns after the stage's estimate and at least 20 ps
inside the window at each end, as the closure margin asks.

2  Clock tree paths of the top's views
======================================

OpenSTA's ``write_timing_model`` finds each clock port's earliest and
latest sink by latency, which counts a macro's own clock tree path (here
the partition view's ``min_clock_tree_path`` and ``max_clock_tree_path``),
and then writes that sink's network delay alone as the port's clock tree
path. Where a partition's clock pin is the earliest or latest sink, the
view's value lacks the partition's own tree. The writer also times
without the SDC's derate.

On R37's views this gave the failing arc of ``make view-corners``: the
``acq_clk`` falling-edge minimum, 1.247 ns fast, 1.168 ns typical and
1.727 ns slow. At the fast corner a top flop was the earliest sink and the
value is right; at the typical and slow corners a partition pin won (at
typical by 7 ps), and the view held its arrival without the partition's
0.623 ns and 0.952 ns. The same fault left the pixel clock's values short
without breaking the order. The following table gives the slow views'
values as written and with the sink's own tree (one corner a session,
from the timer's ``report_clock_latency -include_internal_latency``
without derate, on R36's and R37's final databases and extractions).

==============================  ===========  ===========  ===========  ===========
Arc, slow view                  R36 written  R36 correct  R37 written  R37 correct
==============================  ===========  ===========  ===========  ===========
acq_clk fall, min               1.709 ns     2.661 ns     1.727 ns     2.680 ns
pix_clk rise, min               not changed  not changed  2.653 ns     3.570 ns
pix_clk fall, min               2.763 ns     3.714 ns     2.734 ns     3.685 ns
pix_clk rise, max               2.883 ns     4.067 ns     2.797 ns     3.981 ns
pix_clk fall, max               2.962 ns     4.214 ns     2.863 ns     4.116 ns
==============================  ===========  ===========  ===========  ===========

So the top's views of releases 1.4 and 1.5 understate the clock tree
paths by up to 1.25 ns. The views of earlier releases came from the same
step and were not read again. The partition's views are not affected,
since their sinks (flops and the kit's SRAM views) have no clock tree
path of their own.

The top's view step now corrects the values after the writer
(``flow/top/clock_tree_paths.tcl``, sourced by ``flow/top/abstract.tcl``).
It reads the timer's latency report of each clock under the writer's
conditions, stops unless the view holds the reported network delay of
each winning sink, and writes the latency, tree included, in its place.
On a copy of R37's typical view with one value changed (``acq_clk`` rise
minimum 1.66785 to 1.70000 ns) it stops as it must:

.. code-block:: text

   [ERROR FLW-0148] clock_tree_paths: acq_clk rise min: view 1.70000, reported network delay 1.66785

On R38's layout it corrected four values of the fast view, four of the
typical and five of the slow, and ``make view-corners`` passes on both
levels (section 5). ``make view-corners`` checks the corner order only,
so it did not catch the short pixel clock values of release 1.4.

3  Build
========

The trim stage and the stages after it ran at commit ec3fbfb on R37's
post-route stage database (``5_4_eco.odb``), with R35's partition and
eight threads. The commit changes no input of the stages before the trim:
``PIX_SIGNOFF_SHIFT`` is read only by the trim stage. The flow's make
rules follow file dates, and the fresh checkout is newer than the build,
so the stages ran by their own commands (logs kept outside the
repository):

.. code-block:: sh

   make -f Makefile build/dsc_top/results/ihp-sg13g2/dsc_top/base/5_5_trim.odb TOP_CORES=8   # 08:38 to 08:54 UTC
   $(TOP_ORFS) do-finish; $(TOP_ORFS) do-gds                                                  # 09:03 to 09:12
   make -o partition-abstract -o top-finish top-abstract top-report top-image-final TOP_CORES=8  # 09:12 to 09:17

A first attempt called the flow's ``finish`` target after the trim, which
started synthesis again because of the checkout's dates; it was stopped
after the clock tree stage. It rewrote the stage databases up to
``4_cts.odb`` and the synthesised netlist, which is identical by SHA-256 to
R37's (c937d1a1...), and touched nothing from the routed stages on.

=====================================  ================
Layout                                 SHA-1
=====================================  ================
top ``6_final.odb``                    3ce57fdb...
top ``6_final.gds``                    e953b523...
=====================================  ================

The router's report after the trim stage lists no violation
(``5_5_trim_drc.rpt``, empty). The trim stage added one ``sg13g2_buf_2``
(``pix_pad_trim_0``) and routed the two nets it touched and 1,833 nets with
extended points again.

The sign-off runs ran from a detached work tree of their commit.

4  Runs
=======

The following table gives the runs. Times are UTC.

=============================================  ========  ========  =================================
Run                                            Start     End       Verdict
=============================================  ========  ========  =================================
partition complete run, ec3fbfb                08:45     09:25     SIGNOFF PASS, 30 passed
top complete run ``--record`` (1), ec3fbfb     09:17     10:05     rtl failed, stopped
partition release run, ec3fbfb                 09:26     09:55     SIGNOFF PASS, 30 passed
top complete run ``--record`` (2), ec3fbfb     10:06     10:54     rtl failed; ended by the kernel
top release run (1), ec3fbfb                   10:06     10:58     rtl passed; ended by the kernel
top complete runs (3) and (4), ec3fbfb         10:56     10:59     stopped at their start
top complete run ``--record`` (5), ec3fbfb     10:59     11:45     23 passed; ended by the kernel
top release run (2), ec3fbfb                   11:00     12:08     rtl failed, stopped
top release run (3), ec3fbfb                   12:08     12:50     rtl failed, stopped
=============================================  ========  ========  =================================

The partition's runs ran with ``-j 4`` and ``-j 3``, the top's with ``-j 8``
(1), ``-j 7`` (2 and release 1), ``-j 5`` (3 and 4), ``-j 6`` (5 and
release 2) and ``-j 10`` (release 3).

The top's rtl check failed in complete runs (1) and (2) as it had in R36's
complete run and R37's first release run, on the same registers:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2373 s
     fail registers: 214 of 3054 registers' next states differ from the RTL: u_cordic.g_iteration[1].shifted_x[10], ...
     note: 232 registers of the RTL have no partner: u_cordic.g_iteration[2].shifted_y[17], ...
     note: 191 registers of the final netlist have no partner: _28256_, u_cordic.g_iteration[10].angle[10], ...

It passed in release run (1), which ran beside complete run (2) on the same
inputs (7 of 7 items; 32 of 11,246 compare points rest on 20,000 random
cycles, as in R37's passing runs).

The check's list of unproved points (``rtl/points.txt``) takes one of two
forms. The failing runs' lists (R37's first release run, R38's complete
runs (1) and (2) and release runs (2) and (3)) are identical to the byte, with 214 unmatched registers;
the passing runs' lists (R37's second release run, R38's release run (1))
are identical too, with three unmatched ``u_cordic.out_angle`` bits under
``[[retimed]]``. In every run the check read the RTL twice (as written,
then optimised), went through rounds of ABC problems in between, and ended
on the same last ABC problem (24,695 bytes, 98,478 bytes of
counterexamples). The rounds differ between runs on the same inputs:
about 18 minutes into complete run (2) and release run (1), started
together, the problems held 16,455 and 16,404 bytes. The time between
the two readings was 37 and 34 minutes in those runs and under a minute in the check run
alone (R37), and complete run (2) failed after rounds on the second
reading as well, so the time taken does not decide the verdict.

Release run (3), alone with ``-j 10``, failed its rtl check on the same
214 registers after 2,252 s; it was stopped there.

The failing registers are the CORDIC's stage registers (``shifted_x``,
``shifted_y``, ``stage_x``, ``stage_y``, ``out_angle``) and what they feed
(the request's formed coefficients, the scaling stage's fixed-point
registers, two marker flags and one BIST flag). The command's note says
that no ``[[retimed]]`` register reaches them, so they must be proved.
In ``rtl/dsc_cordic.sv``, ``shifted_x`` and ``shifted_y`` are wires: the
stage registers ``stage_x[i]`` and ``stage_y[i]`` shifted right by the
iteration's count. Synthesis named 348 of the stage flops after those
wires (for example ``u_cordic.g_iteration[1].shifted_x[10]$_DFF_PN0_``)
and only 87 after ``stage_x``, so one flop stands under a shifted bit
index, and the top bits of a shifted value, copies of the sign, are one
flop under several names. The netlist holds
``u_cordic.g_iteration[2].shifted_y[2]`` to ``[16]`` and
``g_iteration[0].shifted_y[4]`` to ``[16]``; the failing runs list
``g_iteration[2].shifted_y[17]`` and ``g_iteration[0].shifted_y[19]``
among the 232 RTL registers without a partner. So the check must pair
these flops by their function rather than their names, and why it does so
in some runs and not in others lies inside the command and was not
traced. Synthesis that names each flop after its register (``stage_x``,
``stage_y``) might let the check pair them by name; it was not tried,
since it needs a new top layout and new sign-off runs. ``signoff/pending`` now lists the check as a 'tool:' row
(``dsc_top:rtl:registers``), since its verdict on the same inputs is not
repeatable; no own check stands in for it yet. With the row, the top's
early run (``--early`` on the synthesised netlist, as ``make ci`` runs it)
still ends SIGNOFF PARTIAL with its four checks passed.

The kernel stopped complete run (2)'s main process for want of memory
(12.9 GB resident) at 10:54, seconds after its rtl check had failed,
while it and release run (1) ran side by side. Release run (1) was lost
at 10:58, after complete runs (3) and (4) had been started beside it: the
kernel stopped its main process for want of memory (12.8 GB resident)
while its drc ran. Run (4)
was then stopped to give memory back, and run (3) with it, since both had
been started from one shell and shared a process group. Complete run (5)
and release run (2) then started side by side, with nothing else
running. The kernel stopped complete run (5) at 11:45, when both runs'
drc ran (13.1 GB resident), after it had passed 23 checks: lock, design,
size, structure, equiv, bench, crossings, antenna, placement, coverage,
grid, gatesim, power, macros, parasitics, electrical, slack, corners,
ir, clocks, constrained, exceptions and sdc. Release run (2) failed its
rtl check on the same 214 registers. Release run (3) ran alone with
``-j 10``. Two top runs side by side can need more than the machine's
47 GB once both reach drc; R37's two runs side by side had left 3.9 GB
free at times.

5  Results
==========

The partition's figures are R37's: its layout and flow inputs are
unchanged, and both runs gave the same figures (setup +1.132 ns, hold
+0.081 ns fast, 28.57 mW), each passing the record check.

No top sign-off run on R38's layout ended, so the top has no sign-off
figures from the command. Complete run (5)'s IR logs give a static drop of
0.29% on VDD and on VSS with the partitions tied (``ir/VDD.log``,
``ir/VSS.log``).

The own checks ran on the final netlists and, for flat timing and clock
insertion, on complete run (5)'s extraction of the top, named on the
command line per corner, since the run wrote no report (``FLAT_TOP_NETLIST``
and ``FLAT_TOP_SPEF``; the partition's sign-off extraction as usual). The
sessions ran one by one (``make flat-timing-MODE-CORNER`` and
``clock-insertion-MODE-CORNER`` for the three modes at both corners), and
each session's verdict and exit state were read; the aggregate targets
did not run. All passed:

.. code-block:: text

   flat-timing func slow_1p08V_125C PASS setup 0.661 ns, hold 0.188 ns
   flat-timing func fast_1p32V_m40C PASS setup 3.052 ns, hold 0.051 ns
   flat-timing shift slow_1p08V_125C PASS setup 1.678 ns, hold 0.188 ns
   clock-insertion func slow_1p08V_125C PASS insertion 3.932 to 4.365 ns, mean 4.165, skew 0.433 ns, 7717 sinks
     leaf window min, no derate 3.744 >= 3.600 pass; leaf window max, no derate 4.157 <= 4.200 pass
   clock-insertion func fast_1p32V_m40C PASS insertion 1.707 to 1.916 ns, mean 1.823, skew 0.209 ns
   VIEW CORNERS PASS: 72 clock-arc tables (dsc_partition), 122 clock-arc tables (dsc_top)
   SCAN PASS 24 chains, 960 shifts (top)
   MBIST PASS after 20525 pix_clk cycles
   XCHECK PASS (RTL, elaborated RTL, final netlists)
   noreset: partition 235 of 235, top 200 of 200 bits, PASS
   status-skew: 7 of 7 runs PASS
   M4.d markers: 0 (expected 0)                                   (make m4d-top)
   IR UNTIED PASS 0.5585% (VDD), 0.4949% (VSS) against the top's share of 1.1%
     (tied 0.2862%, 0.2877%, at 157.40 mW from complete run (5)'s power)

The flat figures are not comparable with R37's, which read the top's
nominal extraction (section 1). ``make cell-count`` gives 21,995 top cells
without diodes, one more than R37 (the trim pad).

6  Not run
==========

* The kit's extra DRC rules did not run on the new top, neither in the
  command's drc (``top-extra-rules``) nor in ``make extra-rules``. Either
  needs over 20 GB beside nothing else for several hours, which the top's
  sign-off runs left no room for.
* ``ir-partition-tie`` was tried again in complete run (5), with the same
  method and a tied result (section 5), and that run did not end.
* ``make ir-total`` reads a finished top sign-off run and did not run.
* No top run reached the end of its drc or lvs check, so the top's DRC and
  LVS on R38's layout have no verdict.
* ``make handoff`` did not run on the new layout.
* The views of releases 1.0 to 1.3 were not read for the clock tree path
  fault.
