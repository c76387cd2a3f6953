.. ----------------------------------------------------------------------
.. r36_release_1_4.rst
.. Sign-off of R35's layouts, release 1.4
.. ----------------------------------------------------------------------

======================================================================
R36  Sign-off of the repaired layouts, release 1.4
======================================================================

R36 ran the sign-off command's complete and release runs and the
project's own checks on the layouts that R35 built at commit 65bf7a5
(partition ``6_final.odb`` 7c87092d..., top d801477d...). No flow stage
ran again. The commits after 65bf7a5 change the bench, the documents,
the pending list and the record file, none of them an input of a flow
step (``git diff --stat 65bf7a5 -- rtl/ flow/ design.json signoff/*.toml``
is empty). The sign-off command is version 1.6d.

1  Partition bench
==================

R35 read the partition bench's ``test=bist`` failure as a difference
between the RTL and Yosys's reading of it. A waveform of both builds,
compiled as the command compiles the mutation bench, showed that the
bench fails on the RTL as well:

.. code-block:: text

   ERROR 221630.000 ns: bist_fail[0] is 1 with no mismatching read of bank 0

The bench's BIST model still followed release 1.3, where the partition's
BIST input registers had an asynchronous reset and so ignored the write
presented on the edge on which the partition leaves reset. Those registers
now have no reset (specification, section 4.1), so the partition writes
that word whole, and the bench flagged the partition's correct
``bist_fail``. The bench now takes a BIST write on every edge in BIST mode,
in reset too, and expects the word at address 5 and its flag on read-back
(972f1d4). It fails when the release-edge write is ignored, by the model or
by a copy of the RTL that resets ``bist_write_e1``. The earlier claim that
the partition bench passed on the RTL came from the command's bench check,
which runs the top bench with the partition in place and not the
partition's own bench.

The mutation runs then left four survivors that the repair had made
(mutants 2, 12, 94 and 102 of the partition's draws), besides mutant 19,
which specification section 9 argues equivalent. The bench gained the
following checks.

==========================================  =================================  ================
Check                                       Mutant                             Bench
==========================================  =================================  ================
random BIST inputs in functional mode must  2, 102 (BIST clock gate always     partition
leave ``bist_fail`` as it was               open)
each bank's B_MEN and B_REN equal the       94 (bank read enable stuck at 1)   partition
``req_valid`` of the edge before
B_MEN and B_REN low from the second edge    94                                 top
of every pixel reset
every bank address written with all four    12 (``bist_checker_e1`` stuck at   top, partition
March words of its parity                   1)
==========================================  =================================  ================

The top's bench cannot see mutants 2 and 102: in functional mode the BIST
controller holds the idle operation, so the open gate reloads the values
that the partition's BIST registers hold. Specification section 9 gives
the argument. Commits 26e0b36 and 578573e hold the checks, and each was
seen to fail with its mutant switched on.

2  Runs
=======

The following table gives the runs. The top's ran with ``-j 10`` and the
partition's with ``-j 3`` to ``-j 5``.

=============================================  ============  ===========  =================================
Run                                            Start (UTC)   End (UTC)    Verdict
=============================================  ============  ===========  =================================
partition ``--only coverage,mutants``          16:29         16:42        PARTIAL, both passed
top complete run, first                        16:21         17:26        stopped by the kernel (memory)
partition complete run ``--record``            17:25         17:56        SIGNOFF PASS, 29 passed
partition release run (bench of 26e0b36)       18:06         18:33        SIGNOFF PASS, 30 passed
top complete run ``--record``                  18:30         20:40        SIGNOFF FAIL, 29 passed, rtl failed
top ``--only rtl``                             19:29         19:33        PARTIAL, rtl passed
top release run (commit 87b779d)               20:40         22:44        SIGNOFF PASS, 31 passed
partition release run (commit 87b779d)         20:40         21:14        SIGNOFF FAIL, gatesim failed
partition release run (commit 55572de)         21:19         21:49        SIGNOFF PASS, 30 passed
``make handoff HANDOFF_CORES=4``                21:09         21:49        exit 0, every flat verdict passes
=============================================  ============  ===========  =================================

The first complete run of the top ran beside the command's drc with the
kit's extra rules (section 4), the partition's runs and two bench builds.
At 17:26 the kernel stopped its main process (13.2 GB) for want of memory.
Its checks up to then had passed, rtl among them (7 of 7 items, with 30
of 11,576 compare points resting on the random cycles).

The second complete run failed only its rtl check:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 2894 s
           fail registers: 215 of 3152 registers' next states differ from the RTL: u_mbist.fifo_lsb, ...
           fail macros: 188 of 1596 macro inputs differ from the RTL: u_out_fifo.u_sram.u_macro/A_BIST_ADDR[0], ...
   SIGNOFF FAIL dsc_top (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, faults, record

The RTL and the layout are those of the first run, and the same check
alone (``--only rtl``) on the same build and commit passed in four minutes
with the first run's figures. In the failing run the check took 54
minutes, and 343 RTL registers and 193 netlist registers found no partner.
The cause is not traced. The top's release run then passed every check,
rtl among them (7 of 7 items):

.. code-block:: text

   SIGNOFF PASS dsc_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run at 55572de gave:

.. code-block:: text

   SIGNOFF PASS dsc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

3  Results
==========

The following table gives the main figures of the complete runs beside
release 1.3's (R30, base top).

==============================  ==================  ==================
Figure                          R36                 R30
==============================  ==================  ==================
partition setup, func, slow     +1.132 ns           +1.122 ns
partition hold, fast            +0.081 ns           +0.092 ns
partition power, IR             28.57 mW, 0.029%    28.47 mW, 0.026%
top setup, func, slow           +0.870 ns           +0.746 ns
top setup, shift, slow          +1.522 ns           n/a
top hold, slow / fast           +0.267 / +0.082 ns  +0.277 / +0.081 ns
top power                       157.27 mW           156.40 mW
top IR, partitions tied         0.282% / 0.293%     0.271% / 0.286%
top capacitance, worst          79.2%               81.0%
top slew, worst                 67.5%               72.6%
top synthesised cells           17,479              17,253
==============================  ==================  ==================

The own checks ran on the final netlists and the complete runs'
extractions (``make -k -j2 flat-timing clock-insertion ir-total
ir-untied`` from 20:41 UTC; ``scan-shift``, ``mbist-flat`` and ``xcheck``
from 16:56 UTC) and all passed:

.. code-block:: text

   flat-timing func slow_1p08V_125C PASS setup 0.629 ns, hold 0.239 ns
   flat-timing func fast_1p32V_m40C PASS setup 3.056 ns, hold 0.052 ns
   flat-timing shift slow_1p08V_125C PASS setup 1.471 ns, hold 0.239 ns
   clock-insertion func slow_1p08V_125C PASS insertion 3.882 to 4.382 ns, skew 0.500 ns, 7718 sinks
   leaf window 3.697 to 4.173 ns, no derate
   IR TOTAL PASS  0.352% (VDD), 0.366% (VSS) at 1.25 times the virus power
   IR UNTIED PASS 0.5581% (VDD), 0.4945% (VSS) against the top's share of 1.1%
   SCAN PASS 4 chains, 888 shifts (partition); SCAN PASS 24 chains, 960 shifts (top)
   MBIST PASS after 20525 pix_clk cycles
   XCHECK PASS

``make view-corners`` passed on both levels' views (72 and 122 clock-arc
tables rising from fast to typical to slow), so the ``top-view-corners``
row of release 1.3 was removed. ``make cell-count`` gives 20,430 partition
cells and 21,989 top cells without diodes, and ``make
partition-check-floorplan`` 53.97% at floorplan.

The partition's first release run (18:06 UTC, bench of 26e0b36) passed.
The top's release run (20:40 UTC, commit 87b779d) ran with the top bench's
new check of the bank read enables. The partition's second release run
(20:40 UTC, same commit) failed gatesim in all 24 runs from seeds 2 and 3:

.. code-block:: text

   error: u_part1.u_bank0 took B_MEN 1 and B_REN 1 on edge 2 in pixel reset

The reset of power-up is held from time zero without an edge, so in event
simulation the reset registers take it only on the first clock edge, and
the enables of a partition that starts with its request valid set are low
from the third edge. Commit 55572de checks the power-up reset from the
third edge and keeps the second for every later reset. The failing runs
pass with it on the same netlist, and the partition's third release run
ran at that commit.

4  The command's drc with the extra rules
==========================================

The 'tool:' row ``top-extra-rules`` was tried again with ``make
signoff-drc-extra JOBS=4`` on the new top, from 16:27 UTC. Of its six
extra-rule runs, the one with ``LU.d`` ended at 18:18 UTC with no marker
(4,409 s). Runs 0, 1 and 4 had not ended after 84 minutes, run 3 had just
started and run 5 had not. The run was stopped at 18:30 UTC without a
verdict, to give its memory (about 23 GB) to the top's sign-off runs.
``make extra-rules``, the stand-in, did not run on the new top.

5  Not run
==========

* ``make extra-rules``, the stand-in for the kit's extra DRC rules at the
  top, did not run on the new top, and the command's drc with those rules
  was stopped without a verdict (section 4).
* ``make m4d-top`` (minimum Metal4 area on the merged top) did not run on
  the new layouts.
* The top's complete run failed its rtl check once; the cause is not
  traced (section 2).
* The bench's new checks were each seen failing with their mutant on, in
  builds made as the command makes them; the check of the power-up window
  was seen failing only in the partition's gate-level runs above.

After the release runs, commit afa3171 merged repeated bench code (the
macro path search and the BIST word report) into the bank model's package.
``make bench`` and ``make coverage-mutants`` passed at both levels on it,
and the partition bench's six runs passed on Yosys's reading of the
partition, with mutants 12 and 94 failing it as before. No sign-off run
ran at that commit.
