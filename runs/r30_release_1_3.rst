.. ----------------------------------------------------------------------
.. r30_release_1_3.rst
.. Release 1.3: release 1.2's layouts with the stronger bench
.. ----------------------------------------------------------------------

======================================================================
R30  Release 1.3: clean build and sign-off with the stronger bench
======================================================================

R30 built both levels and the background ECO of the top from a clean clone
with an empty build folder, with the pixel period made one setting of the
constraints, and signed them off with the bench that kills the survivors of
release 1.2's mutant draws. The layouts are release 1.2's by SHA-1. The
flow's threads were pinned at 8 for both levels and 4 for the ECO stage;
the sign-off runs used 10 (``JOBS=10``).

1  Build
========

The clone was made at commit 16aa825 at 05:51 UTC, beside the lock's
reference, and built the layouts of both levels and the ECO's synthesis
with ``make -j2 partition-all eco-background-all``. At 06:58, with the
partition and the base top finished and the ECO stage under a minute in, that
make was stopped and the clone fast-forwarded to 53d96ed, the commit with
the new bench. The bench is an input of the ECO's patched sources, so the
ECO's copy, its synthesis and its stage ran again from there inside ``make
-j3 signoff JOBS=10``, which found every step of both levels up to date.
At 09:11, when the ECO's sign-off run had ended and before the release
runs, the clone was fast-forwarded to e248d7c. The commits in between
change only documents, run records and the reason text of a pending row
(``ir-partition-tie``), none of them an input of a flow step or of a
check that had run, so every result is what e248d7c builds.

The following commands ran in the clone.

.. code-block:: sh

   make -j2 partition-all eco-background-all   # 05:51 to 06:58 UTC, stopped
   make -j3 signoff JOBS=10                    # 06:59 to 09:29 UTC, exit 0
   make -j2 release-signoff JOBS=10            # 09:11 to 11:07 UTC, exit 0

The following table gives the steps.

============================  ============  ============  ==========
Step                          Start (UTC)   End (UTC)     Minutes
============================  ============  ============  ==========
partition flow to its views   05:51         06:05         14
top flow to its views         06:05         06:58         53
ECO copy and synthesis        06:59         07:01         2
ECO stage                     07:01         07:16         15
ECO finish, views, reports    07:16         07:23         7
partition sign-off run        06:59         07:12         13
top sign-off run              07:12         08:14         62
base own checks               08:14         08:26         12
ECO sign-off run              08:14         09:11         57
ECO own checks                09:11         09:29         18
partition release run         09:11         09:22         11
top release run               09:11         10:12         61
ECO top release run           10:12         11:07         55
============================  ============  ============  ==========

The following table gives the SHA-1 of the three layouts, which equal
R29's, so the layouts of release 1.3 are release 1.2's.

=====================================  ================  ========================
Layout                                 R30               R29
=====================================  ================  ========================
partition ``6_final.odb``              cdac3c81...       cdac3c81...
base top ``6_final.odb``               e2bf170d...       e2bf170d...
ECO top ``6_1_fill.odb``               25322c89...       25322c89...
=====================================  ================  ========================

The constraints now take the pixel period from one setting
(``flow/partition/period.sdc`` and ``flow/top/common.sdc``, ``PIX_PERIOD``,
10.0 ns by default). Before the clone was made, all ten SDC files of both
levels were replayed in ``tclsh`` with every constraint command replaced by
a print of its arguments, at the old and the new commit: the commands and
values were the same line for line, unset and with ``PIX_PERIOD=10.0``,
and differed at 9.09. The three layouts above confirm it.

2  Verdicts
===========

.. code-block:: text

   make signoff:
   SIGNOFF PASS dsc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dsc_top_background: 32 passed; not applicable: rebuilt, faults
   make release-signoff:
   SIGNOFF PASS dsc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dsc_top_background: 32 passed; not applicable: rebuilt, faults

Every sign-off figure equals R29's (setup +1.122, +0.746 and +0.739 ns,
fast hold +0.092, +0.081 and +0.079 ns, power 28.47, 156.40 and 156.52 mW,
IR 0.026%, 0.286% and 0.286%). The record check passed in all three
release runs against ``runs/signoff.csv``, which this build did not renew.
Every own check of the base and of the ECO top passed with R29's figures:
flat fast hold +0.044 ns, func slow setup +0.554 and +0.551 ns, insertion
4.250 and 4.256 ns, skew 0.406 ns, 4 and 24 chains, BIST, four-state,
``ir-total`` 0.339% and 0.357%, ``ir-untied`` 0.555%.

3  Bench and mutants
====================

The bench of release 1.2 left nine survivors over the release draws of the
three configurations. The new tests go into existing runs, since the
partition's configuration has the twelve runs that the command allows and
the ECO's copy adds two to the top's ten. The following table gives each
survivor and what answers it. The numbers are those of the draws'
``mutants.csv``.

===============  ===========================================  ==========================================
Level, mutant    Change                                       Answer
===============  ===========================================  ==========================================
partition 13     ``bist_write_e1`` never reset                equivalent in place (specification,
                                                              section 9; review V-2)
partition 20     ``lateral_coef_e3`` never reset              equivalent (specification, section 9;
                                                              review V-3)
partition 29     bank 2 write step never reset                ``test=reset_acq``: a 4 ns acquisition
                                                              reset just after bank 2's word load
partition 98     bank 2 write step code                       ``test=acq_errors`` with stuck bits in
                                                              word 0 of banks 1 and 2 (``+window``)
partition 111    bank 1 write step code                       as for 98
top 94           ``u_part1.u_acq_reset.stage`` never reset    ``test=reset_acq`` as for partition 29
top 95           ``launch`` inverted for ``transfer_kind``    ``test=ring``: ``APEX_X`` written with
                                                              ``pix_clk`` held, then a refused table
                                                              write
top 97           ``u_out_fifo.read_pending`` never reset      ``test=reset_pix``: capture mode and a
                                                              4 ns pixel reset between two edges
top 103          bank 0 copy enable of ``u_part3``            ``test=sector``: short beams of partition
                 inverted                                     3 back to back on a flat frame
===============  ===========================================  ==========================================

The following table gives the counts before and after.

=====================================  =====================  =====================
Configuration (release draw)           Release 1.2 bench      Release 1.3 bench
=====================================  =====================  =====================
partition, main bench                  27 of 30, 18 of 20     28 of 30, 20 of 20
top                                    30 of 30, 16 of 20     30 of 30, 20 of 20
ECO top, patched bench                 30 of 30, 19 of 20     30 of 30, 20 of 20
=====================================  =====================  =====================

The release 1.2 column is R26's release runs at the partition and the top
and R29's at the ECO top. The release runs of R30 drew the same mutants.
The partition's release run names its two survivors, which are the
equivalent ones:

.. code-block:: text

   93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
   100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 1 set aside)
   survivor 13 (all): rtl/dsc_partition.sv:151: bist_write_e1 is never reset
   survivor 20 (all): rtl/dsc_range_interp.sv:59: u_range_interp.lateral_coef_e3 is never reset

In the complete runs, where the partition-level bench counts as well, the
partition caught 29 of 30, since that bench catches mutant 13 at the
partition's own ports. The bench ran 17.6 s (partition), 15.9 s (top) and
24.2 s (ECO top) in all on RTL (``rtl_simulation_s``), under the
command's 40 s. Coverage is 100% of lines and branches at the partition,
99.8% and 99.7% at the top and 99.8% and 99.7% at the ECO top. Every run
passes on the synthesised and the final netlists (``gatesim``).

4  Short beams
==============

The test written for survivor 103 had shown that short beams of one
partition sent back to back reload a bank's write register while its write
flag is set. ``make short-beam`` (``tests/pack/short_beam_tb.sv``, Icarus,
6.5 s) measures the spacing of every load of every bank's write register
and whether the flag was set. The short case gave the following lines
(``short.log``), beside one load of each kind that it lists.

.. code-block:: text

   SHORT_BEAM load u_part0 bank 0 at 454.7 ns: 5 cycles after the previous one, write flag set, address 0x000 to 0x000
   SHORT_BEAM load u_part0 bank 1 at 695.0 ns: 6 cycles after the previous one, write flag clear, address 0x000 to 0x000
   SHORT_BEAM bank 0: 114 loads, minimum spacing 5 cycles (100 ns), 6 loads with the flag set, 6 with a copy edge within one pixel period
   SHORT_BEAM bank 1: 107 loads, minimum spacing 6 cycles (120 ns), 0 loads with the flag set, 0 with a copy edge within one pixel period
   SHORT_BEAM bank 2: 101 loads, minimum spacing 7 cycles (140 ns), 0 loads with the flag set, 0 with a copy edge within one pixel period
   SHORT_BEAM bank 3: 94 loads, minimum spacing 8 cycles (160 ns), 0 loads with the flag set, 0 with a copy edge within one pixel period
   SHORT_BEAM PASS

The full-beam case (10 beams) and the long case (9 beams) gave a minimum
spacing of 8 cycles and no load with the flag set on every bank.

Beams of 256 samples reload every bank exactly 8 cycles apart, so the case
needs a beam that ends early, which sets ``ACQ_ERROR``. It is therefore no
functional bug of well-formed traffic. Bank k is reloaded 5 + k + c cycles
after its last load in the short beam, and a reload within 6 cycles can
change the word on a pixel edge that copies it. The specification (sections
4.3 and 4.4) now gives the rule and the last copy at e1 + 140 ns, the
interface specification (section 10) what one or two pixels can read, and
the review table the case as V-1. ``make short-beam-bad`` holds the short
case to 8 cycles and fails, as it must. The mixed capture itself cannot be
shown in zero-delay simulation.

5  Extra DRC rules
==================

Run R31 (runs/r31_extra_rules.rst, runs/extra_rules_r31.txt) ran the 272
extra rules one by one on the ECO top's merged GDS with a time-out of
3,600 s and no budget. By 10:26 UTC, 207 had ended clean, none had given a
marker and none had reached its time-out; 65 had no result, 42 of them
stopped by the memory share of their pass (12 GB in all beside the
sign-off runs), 2 running and 21 not started. At 11:45 the snapshot read
220 clean. The chain was stopped at 11:52. The base top ran only 113 light
rules, all clean; the ECO top's result does not cover it, since the ECO
rerouted 447 nets and refilled under its cells.

6  Trial at 110 MHz
===================

Run R32 (runs/r32_trial_110mhz.rst) placed both levels at a 9.09 ns pixel
period and timed release 1.2's routed layouts at it. Only ``m_pix_tready``
into the output FIFO fails, at -0.332 ns flat on the ECO top (TNS -5.366
ns, 27 endpoints), with its 5.0 ns outside budget kept. The bank read keeps
+0.227 ns of a budget of 0.62 ns.

7  Weaknesses and what was not run
==================================

* ``top-extra-rules`` stays a 'tool:' row: 65 extra rules have no result
  on the ECO top (memory share, not time-out, for 42 of them) and the base
  top has no full result.
* ``ir-partition-tie`` stays a 'tool:' row; ``make ir-untied`` stands in.
* The short-beam case (review V-1) has no RTL interlock. The mixed capture
  is an analysis, not a simulation result.
* Partition mutants 13 and 20 survive and are argued equivalent; mutant 13
  only in place at the top.
* The bench's capture-mode and held-``pix_clk`` tests rest on the
  integration notes; the specification's modes table does not name capture
  mode.
* ``make handoff`` was not run again; the layouts are R29's, whose
  hand-off stands.
* The ECO frame copy's leaf buffers (172 and 206 um) and the cell
  legalised 125 um away (R28) stand.
* The trial found that the partition's flow SDC leaves the test inputs
  free, which breaks repair at periods that do not divide 20 ns (R32).
