.. ----------------------------------------------------------------------
.. r22_clean_signoff.rst
.. Uninterrupted clean sign-off of both levels and the release runs
.. ----------------------------------------------------------------------

======================================================================
R22  Uninterrupted clean sign-off and release runs
======================================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit a492391 in /work, beside the lock's reference, with an empty build
folder and the flow's thread counts pinned at 8. It started at 20:56 UTC
and ran without a stop or a resumed step. ``JOBS`` was 8. Between R21's
second commit (6de20b4) and a492391 the flow differs only in the make
graph (extraction and views are file targets), a comment in
``flow/top/eco_route.tcl`` and the partition charge of the top's IR
analysis (28.47 mW). Beside it, the release runs of both levels read the
same build, each with an output folder of its own:

.. code-block:: sh

   signoff run signoff/dsc_partition.toml --release -j 6 --out build/signoff/dsc_partition.release
   signoff run signoff/dsc_top.toml --release -j 6 --out build/signoff/dsc_top.release

1  Partition
============

The partition was built from synthesis to its views in 26 minutes. Its
routed database and Liberty views are identical to R21's by SHA-1. The
GDS and SPEF files differ as files, and the SPEF only in its date line. The sign-off run gave
``SIGNOFF PASS dsc_partition: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, with figures equal to R21's (the recorded rows
of ``runs/signoff.csv`` did not change): setup +1.122 ns, hold +0.092 ns at
fast, 28.466 mW.

The partition's release run passed as well: ``SIGNOFF PASS dsc_partition:
30 passed; not applicable: frozen, rebuilt, levels, faults``. Its figures
lie within 2% of ``runs/signoff.csv`` (record, 18 items). A release counts
the partition's own bench alone in mutants, which caught 27 of 30 (90%,
bar 85%) and 18 of 20 control mutants (90%, bar 70%). It leaves out the
kit's extra DRC rules for a design of over 10,000 cells, which the
partition's ``make signoff`` run included (drc, 1,503 s).

2  Top
======

The top's flow took 87 minutes from synthesis to its final views, its
post-route stage included. Its filled route (``5_3_fillcell.odb``) and the
post-route stage's database (``5_4_eco.odb``) are identical to R21's by
SHA-1, so the stage made the same edits: 278 drivers sized, 644 placed
cells and 293 diodes added, 1,755 touched and 1,776 extended nets routed
again (R21 record, section 1). ``make cell-count`` gives 21,809 placed
cells at the top (23,017 with diodes) and 20,296 in the partition, as in
R21.

3  Nets that the post-route stage did not edit
==============================================

``make eco-net-compare`` compares the stage's own extraction of the filled
route with the final extraction, by the same script, for nets whose cells
and pins did not change. ``make eco-estimate-compare`` compares the
global-route estimate, which the repairs before routing read, with the
sign-off extraction. Both ran on this build and gave the same figures as on
R21's. The following table gives the change in capacitance of the nets over
5 fF.

=====================  ==================  =============  =====
Change in capacitance  Same route length   Route changed  Total
=====================  ==================  =============  =====
below -20%             120                 76             196
-20% to -5%            366                 181            547
-5% to +5%             5,131               246            5,377
+5% to +20%            706                 289            995
+20% to +50%           251                 168            419
+50% and more          44                  28             72
=====================  ==================  =============  =====

Of 6,618 nets whose route kept its length, 295 gained more than 20%. The
largest gains are long top-strip nets beside rerouted partition-pin nets.
``net9405`` (2.35 mm, same route) went from 313 to 449 fF, of which 197 fF
is coupling to the rerouted ``u_part2``/``u_part3`` ``wr_data[5]`` net laid
in the track beside it. The stage's repairs read the filled route's
extraction, so these gains are seen only at sign-off.

The estimate against sign-off's extraction (slow copy, which reads 12%
higher than the estimate from its corner scaling alone) is given in the
following table by routed length.

==================  ======  ======  ======  ======
Routed length (um)  Nets    Median  p10     p90
==================  ======  ======  ======  ======
0 to 50             11,250  0.56    0.26    0.89
50 to 200           1,108   0.81    0.60    1.08
200 to 500          178     0.94    0.61    2.06
500 to 1,000        180     1.15    0.62    2.40
1,000 to 2,000      136     1.38    0.57    2.49
2,000 and more      5       1.01    0.51    2.39
==================  ======  ======  ======  ======

Short nets read less at sign-off than in the estimate, and nets over
0.5 mm read up to 3.2 times more. The largest are the long-wire buffer
nets of the strip (``net9931``, 172 to 514 fF) and the partition data
pins, whose estimate has no coupling between the parallel bus wires. This
is why most post-route cell classes (port, partition-output and SRAM-input
buffers, slew and capacitance buffers) are still found only after routing.
A repair margin calibrated on these figures would have to cover a 2.5
times spread on the long nets, far more than ``SLEW_MARGIN`` and
``CAP_MARGIN`` cover.

4  GDS written again during the top's sign-off
==============================================

At 23:06, while both of the top's sign-off runs were in progress, ``make
handoff`` was started in the same checkout. The make graph of a492391 calls
the flow's finish step of each level, and the flow's GDS merge has a phony
prerequisite (``check-klayout``), so the step merged both GDS files again.
The shapes are those of the same DEF, but every structure carries the new
time, so each file's checksum changed. ``make handoff`` was stopped at
23:09, after both merges. A ``signoff run signoff/dsc_top.toml --only
levels`` with an output folder of its own then failed:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 36 s
           fail dsc_partition: no run of its own has judged this GDS; see 'signoff help levels'

The partition's GDS holds one time in each of its 239 structure and
library records. Setting them back to 21:21:44 gave a file whose SHA-256
equals the one in the partition sign-off run's report (0389fd9e...), so
the partition's GDS was restored byte for byte, and ``--only levels``
passed. The top's GDS was left as the merge wrote it at 23:08. Both top
runs wrote their DRC and LVS copies from it at 23:36 and 23:37, so their
DRC and LVS read that file.

Commit ab10190 calls the finish step only when the routed level is newer
than its GDS, so ``make handoff`` on a finished build no longer writes
either GDS (section 8).

5  The make's top sign-off run stopped
======================================

The top's sign-off run of ``make signoff`` and the top's release run ran
side by side from 22:50. At 23:39, with both runs' DRC and LVS sessions
started, the machine's 47 GB ran out and the kernel's OOM killer stopped
the make's run (its sign-off process held 12.9 GB):

.. code-block:: text

   Out of memory: Killed process 27316 (python3) total-vm:17579356kB, anon-rss:12912912kB
   make: *** [Makefile:95: signoff-top] Killed

By then it had passed 26 checks (rtl, macros, routing, ir, sdc, slack,
clocks and electrical among them), with the figures of the release run.
``make signoff`` stopped there, so its own checks did not run and the top's
rows of ``runs/signoff.csv`` were not renewed by it. R22 is therefore again not
the uninterrupted ``make signoff`` that the requirements count as sign-off.
Two sign-off runs of the top do not fit in this machine's memory together.

The top's power row of ``runs/signoff.csv`` (156.41 to 158.13 mW) was
renewed afterwards by ``signoff run signoff/dsc_top.toml --only power,ir
--record`` on the same build, with an output folder of its own. Its other
rows equal the release run's figures.

The release run went on to the end. Its folder was linked as
``build/signoff/dsc_top``, the killed run's folder kept as
``dsc_top.killed``, and ``make own-checks`` was run by hand on the build
(section 7), reading the release run's reports.

6  Release runs
===============

Both release runs read the build of sections 1 and 2 and gave SIGNOFF
PASS:

.. code-block:: text

   SIGNOFF PASS dsc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsc_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's run took 122 minutes, DRC (7,275 s, 590 rules of the kit's main
set, 0 markers) the longest. Its levels check read the partition's release
run. The top's figures, beside R16's, are the following. Every figure
equals R21's but power and IR drop, which now charge each partition the
28.47 mW of its own run.

=================================  ======================  =================================
Figure                             R16                     R22 (release run)
=================================  ======================  =================================
setup, slow (pix_clk)              +0.647 ns               +0.804 ns
hold, slow and fast                +0.140 and +0.0035 ns   +0.285 and +0.080 ns
worst slew of its limit            96%                     86.6% (lateral table ``A_DIN[47]``,
                                                           0.516 of 0.595 ns)
worst capacitance of its limit     98%                     79.8% (lateral table
                                                           ``A_DOUT[34]``, 51.1 of 64 fF)
power at the virus load            156.10 mW               158.13 mW
IR drop, VDD and VSS               0.958% and 1.014%       0.282% and 0.306%
router violations, DRC markers     0 and 0                 0 and 0
mutants, own bench                 30 of 30, 16 of 20      30 of 30, 16 of 20
=================================  ======================  =================================

7  Own checks
=============

``make -j2 own-checks`` ran on the build after the release runs, with
``build/signoff/dsc_top`` linked to the top's release run and
``build/signoff/dsc_partition`` the partition's ``make signoff`` run. Flat
timing and clock insertion read both levels' sign-off extractions, the
top's at maximum and minimum RC. All passed.

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
``make flat-timing``                   PASS in func, shift and bist at slow and fast: hold
                                       +0.061 ns at fast, func setup +0.537 ns at slow
``make clock-insertion``               PASS: insertion 4.386 ns (derated), skew 0.481 ns
                                       slow and 0.251 ns fast, leaf window 3.719 to
                                       4.177 ns before derate
``make scan-shift``                    PASS, 4 partition chains and 24 top chains, 0
                                       mismatches
``make mbist-flat``                    PASS, all 19 SRAMs, ``mbist_done`` after 20,525
                                       pix_clk cycles
``make xcheck`` on the final netlists  PASS
``make ir-total``                      PASS, 0.353% (VDD) and 0.382% (VSS) at 1.25 times
                                       the virus power
``make ir-untied``                     PASS, 0.558% (VDD) and 0.496% (VSS) untied, 0.282%
                                       and 0.306% tied, against the top's 1.1% share
=====================================  ======================================================

R21's record gave other flat figures for the same layout (hold +0.063 ns,
setup +0.620 ns, insertion 4.301 ns, skew 0.475 and 0.257 ns, leaf window
3.644 to 4.096 ns). Those came from an earlier run of the targets that
read the top's nominal extraction (``top nominal RC, one extraction`` in
their verdicts). R21's own ``make own-checks`` later wrote the figures
above, which its record did not report. On the sign-off extraction the
closure margins of the specification (section 5.6) compare with R16's
hand-off reports, which read the same extraction of R16's layout:

=========================  =================  =================  ==========================
Figure                     R16, sign-off      R22, sign-off      Margin
                           extraction         extraction
=========================  =================  =================  ==========================
flat hold, fast            -0.014 ns          +0.061 ns          at least +20 ps, met
flat setup, func slow      +0.386 ns          +0.537 ns          no worse, met
insertion, derated         4.393 ns           4.386 ns           no worse, met
skew, slow                 0.551 ns           0.481 ns           no worse, met
skew, fast                 0.241 ns           0.251 ns           no worse beyond 2%,
                                                                 missed (+4%, 10 ps)
leaf window, slow          3.659 to 4.184 ns  3.719 to 4.177 ns  20 ps inside 3.6 to 4.2 ns,
                                                                 met (119 and 23 ps)
=========================  =================  =================  ==========================

Fast skew therefore still misses its margin by the same 10 ps on either
extraction, and the leaf window's end holds only 23 ps.

8  Hand-off
===========

After ``git pull`` of ab10190 into the build's checkout, ``make handoff``
ran on the build. It called every flow stage of both levels, and each
found its results up to date, so no database, GDS, view or extraction
changed (SHA-256 of the 36 result files before and after). It then
collected the 41 views and reports, and every flat check in them passed
(runs/handoff_r22.rst).

9  Not checked
==============

No uninterrupted ``make signoff`` passed (section 5). The make graph of
ab10190 was not run from an empty build folder. On a copy of the build with
the partition's GDS, extraction and views deleted, ``make
partition-abstract`` ran the finish step, the extraction and the views
again, and gave a database, Liberty views and LEF identical to R22's by
SHA-256. The same test of the top was stopped: the regenerated partition
LEF, which the top's flow lists among its LEFs, made the flow's own
detailed route of the top out of date, so the test would have rebuilt the
top's route and not only its final files.
The kit's extra DRC rules were not run at the top. The figures of the
killed run were not compared with the release run's item by item. The
rerouted nets' capacitance changes of section 3 were measured on the flow's
extraction of the stage's input and output, not on sign-off's.
