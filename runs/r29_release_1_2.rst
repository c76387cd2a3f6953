.. ----------------------------------------------------------------------
.. r29_release_1_2.rst
.. Release 1.2: release 1.1 plus the background-level ECO, from one clean build
.. ----------------------------------------------------------------------

======================================================================
R29  Release 1.2: clean build of the base and the background ECO
======================================================================

R29 built both levels and the background-level ECO of the top
(specification, section 11) from a clean clone with an empty build folder,
signed them off, ran the project's own checks on the base and on the ECO
layout, the ECO's release run, and the hand-off of both tops. The flow's
threads were pinned at 8 for the base and 4 for the ECO stage.

1  Build
========

The clone was made at commit 507b96c at 00:41 UTC, beside the lock's
reference, and fast-forwarded three times while it ran. The following list
gives the commits and what changed.

* 01:22 to 1e65dd3, during the top's post-route stages: the ECO stage
  (repeaters, ``eco/background/eco.tcl``), its make file, and the top's
  abstract recipe in ``flow/top.mk``, turned into one loop that the ECO
  shares. No ECO step had run; the top's later sub-makes read the new
  ``flow/top.mk``, whose abstract commands are the same.
* 02:40 to d8e5f6d, nine minutes into the ECO's sign-off run: the pending
  row ``dsc_top_background:equiv`` removed, the goal ``nets_rerouted``
  bound raised from 600 to 800, specification 11.4 and
  ``runs/signoff.csv``. The run had read the older configuration and
  pending file at its start.
* 03:13 to a6ad761, nine minutes into the ECO's second sign-off run: the
  picture script draws the layout 1600 pixels wide (``eco_image.tcl``),
  and the record of R28. The picture was made after it.

Every result of the build is therefore what a6ad761 builds: the files
that changed after a step had run are not inputs of that step.

The following commands ran in the clone.

.. code-block:: sh

   make -j3 signoff JOBS=8                 # 00:41:32 to 03:02:39 UTC, exit 2 (ECO run stopped)
   signoff run signoff/dsc_top_background.toml -j 8 --out build/signoff/dsc_top_background
                                           # 03:04 to 04:08 UTC, exit 0
   make eco-background-checks              # 04:08 to 04:32 UTC, exit 0
   make release-signoff-background JOBS=8  # 04:10 to 05:11 UTC, exit 0
   make handoff HANDOFF_CORES=4            # 04:11 to 04:48 UTC, exit 0

The ECO's sign-off run inside ``make signoff`` (02:31 to 03:02) was
stopped by hand: with the pending file it had read, its equivalence check
had already failed on the pending row under which nothing failed any
more, so the run could not pass. Every other check that had ended by
then passed; DRC and the goals had not ended, and with the bound it had
read, 600, the goal on rerouted nets would have failed at 625.
The run was made again by hand with the same command at d8e5f6d, and then
the ECO's own checks, which ``make signoff`` runs after it
(``signoff-background-checks``).

The following table gives the steps of ``make signoff``.

============================  ============  ============  ==========
Step                          Start (UTC)   End (UTC)     Minutes
============================  ============  ============  ==========
partition flow to its views   00:41         00:52         11
partition sign-off run        00:52         01:04         12
top flow to its views         00:52         01:34         42
ECO synthesis                 01:34         01:35         1
ECO stage                     01:35         01:47         12
ECO finish, views, reports    01:47         01:55         8
top sign-off run              01:35         02:30         55
base own checks               02:30         02:42         12
ECO sign-off run (stopped)    02:31         03:02         31
ECO sign-off run, again       03:04         04:08         64
============================  ============  ============  ==========

The partition's ``6_final.odb`` (cdac3c81...) and the top's
``6_final.odb`` (e2bf170d...) are identical to R26's by SHA-1, so the base
of release 1.2 is release 1.1's layout. The ECO's ``6_1_fill.odb``
(25322c89...) is identical to R28's fourth layout.

2  Verdicts
===========

.. code-block:: text

   make signoff:
   SIGNOFF PASS dsc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsc_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff run signoff/dsc_top_background.toml:
   SIGNOFF PASS dsc_top_background: 32 passed; not applicable: rebuilt, faults

The base's own checks in ``make signoff`` all passed with R26's figures
(flat fast hold +0.044 ns, insertion 4.250 ns, skew 0.406 and 0.204 ns,
24 top chains, BIST, four-state, ``ir-total`` 0.339% and 0.357%,
``ir-untied`` 0.554%).

3  The change in the layout
===========================

The following table gives the cells that the ECO stage added
(``background_eco.rpt``).

=========================  =====
Class                      Cells
=========================  =====
scan flops                 64
logic (96 mux2, 20 gates)  116
clock buffers              2
tap and repeater buffers   130
hold cells                 0
total                      312
antenna diodes             16
=========================  =====

The stage routed 447 touched nets again; the sign-off command counts 625
nets rerouted, the touched ones and those that the detailed router ripped
up beside them or that antenna repair gave a diode. The first bound of
600 would have failed; the bound of 800 was set from the third layout of
R28 (591 for 409 touched) before this run. No start cell moved, was
removed or resized. The 24 scan chains stay, the longest of 471 flops.

.. image:: ../doc/images/eco_background_r29.png
   :alt: The new cells of the background ECO on the routed top, marked by class

The picture (``make eco-background-image``) shows the routed top over the
new cells' box with 40 um of margin: the output register's select and
frame copy at the left, the configuration crossing's pending and active
registers beside them, the ring node's copy at the top, and the
repeaters on the lines to the sum stage's marker line and to the request
copy.

The ECO's own checks (``make eco-background-checks``, 04:08 to 04:32 UTC)
all passed: flat timing in every mode and corner, clock insertion, skew
and leaf window over 7,710 sinks, scan shift of 4 partition and 24 top
chains (1,006 shifts, no mismatch), flat BIST (20,525 cycles), the
four-state check, ``ir-total`` and ``ir-untied``. Every closure margin of
specification section 5.6 holds on the ECO top: fast hold +0.079 ns at
sign-off and +0.044 ns flat, capacitance 81.0% and slew 72.6% of their
limits, the leaf window 67 ps and 146 ps inside its ends, and setup,
insertion and skew within the noise of R26's.

4  Before and after
===================

The following table sets the ECO top beside release 1.1's top (R26, equal
to R29's base). The figures are the sign-off command's, the flat ones the
own checks' on the sign-off extractions.

=================================  ====================  ====================
Figure                             R26 (release 1.1)     R29 ECO (release 1.2)
=================================  ====================  ====================
setup, slow (func)                 +0.746 ns             +0.739 ns
hold, fast                         +0.081 ns             +0.079 ns
capacitance of its limit           81.0% (51.87 fF)      81.0% (51.87 fF)
slew of its limit                  72.6% (0.432 ns)      72.6% (0.432 ns)
power at the virus load            156.40 mW             156.52 mW
IR drop, worst rail (tied)         0.286%                0.286%
placed cells (with diodes)         22,698                23,026
cell area                          413,667 um2           421,039 um2
registers (synthesis)              3,116                 3,180
wire length                        2,510,650 um          2,559,090 um
flat fast hold                     +0.044 ns             +0.044 ns
flat func slow setup               +0.554 ns             +0.551 ns
insertion, slow                    4.250 ns              4.256 ns
skew, slow and fast                0.406 / 0.204 ns      0.406 / 0.209 ns
leaf window                        3.661 to 4.048 ns     3.667 to 4.054 ns
ir-total at 1.25 times             0.339% / 0.357%       0.340% / 0.357%
ir-untied                          0.554% / 0.492%       0.555% / 0.492%
coverage, lines and branches       98.6% / 96.7%         99.2% / 97.6%
mutants, all and control           30 of 30, 16 of 20    30 of 30, 19 of 20
=================================  ====================  ====================

5  Release run and hand-off
===========================

``make release-signoff-background JOBS=8`` ran the ECO configuration with
``--release`` (04:10 to 05:11 UTC, exit 0), beside the hand-off:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1357 s
   PASS  drc          3 of 3 items passed, 3638 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dsc_top_background: 32 passed; not applicable: rebuilt, faults

The release draw caught 30 of 30 and 19 of 20 control mutants; the
survivor is mutant 97 (``u_out_fifo.read_pending`` never reset), as in
the complete run. The record check compared the run's figures with the
rows that R28's third layout wrote; they lie within its tolerance.

The release runs of the partition and of the base top were not run
again: their layouts are release 1.1's, whose release runs (R26) passed.

``make handoff HANDOFF_CORES=4`` (04:11 to 04:48 UTC, exit 0) ran no flow
stage again: the SHA-256 of the 125 result files of the partition, the
base top and the ECO top are the same before and after it. It collected
the base's views and reports in ``build/handoff`` and the ECO top's, with
the partition's, in ``build/handoff/background``, 41 files each (GDS,
LEF, netlist, Liberty and SPEF at slow, typ and fast, one SDC per mode,
the partition's and the top's timing and clock reports and the flat
reports of every mode and corner), every flat check passing. The ECO
hand-off's excerpt and manifest are in
``runs/handoff_reports_r29_background.txt``.

6  Open after R29
=================

* The kit's extra DRC rules at the top stay a 'tool:' row
  (``top-extra-rules``); they were not run again on the ECO top, whose
  drc, like the base top's, runs the kit's main rules.
* The sign-off IR solver still ties each partition's supply pins into one
  node in both tops' runs (``ir-partition-tie``, 'tool:'); ``make
  ir-untied`` stands in, 0.555% on the ECO top against the top's 1.1%
  share.
* The frame copy's two leaf buffers are driven from 172 and 206 um away,
  and one new cell was legalised 125 um from its target (R28).
* The control mutant 97 survives the patched bench; it differs only in
  test mode.
