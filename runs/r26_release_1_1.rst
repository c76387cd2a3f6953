.. ----------------------------------------------------------------------
.. r26_release_1_1.rst
.. Clean build of release 1.1 with its release runs and hand-off
.. ----------------------------------------------------------------------

======================================================================
R26  Release 1.1: clean build of commit 0445ef5
======================================================================

Release 1.1 is commit 0445ef5. Its flow is R25's (commit 8ef9c96 and the
move of two procedures in e62e76c), with one change to the top's sign-off
configuration: each partition instance is charged its own sign-off run's
power by the command's default, in place of the typed 28.47 mW, and the
top's run therefore follows the partition's. ``make ir-total`` fails when
a charge differs from the partition's run by more than 0.1%.

1  Commands
===========

The build ran in a clean clone of 0445ef5 under /var/cache, beside the
lock's reference, with an empty build folder and the flow's threads pinned
at 8. The following commands ran one after the other on the same build.

.. code-block:: sh

   make -j3 signoff JOBS=8                 # 18:45:50 to 20:45:41 UTC, exit 0
   make release-signoff JOBS=8             # 20:45:41 to 21:53:08 UTC, exit 0
   make handoff HANDOFF_CORES=4            # 21:59:25 to 22:15:48 UTC, exit 0

The following table gives the steps of ``make signoff``.

============================  ============  ============  ==========
Step                          Start (UTC)   End (UTC)     Minutes
============================  ============  ============  ==========
partition flow to its views   18:45         18:55         10
partition sign-off run        18:55         19:07         12
top flow to its views         18:55         19:37         42
top sign-off run              19:38         20:36         58
own checks                    20:36         20:45         10
============================  ============  ============  ==========

The machine is faster than R25's, which took 107 minutes for the same
make. The partition's ``6_final.odb`` (cdac3c81...) and the top's
``5_4_eco.odb`` (f8ee1944...), ``5_5_trim.odb`` and ``6_final.odb``
(e2bf170d...) are identical to R25's by SHA-1, so the layouts of release
1.1 are R25's. ``make cell-count`` gives R25's table (partition 20,296
placed without diodes, top 21,706, of which the post-route and trim stages
add 175 and 93 diodes).

2  Verdicts
===========

.. code-block:: text

   make signoff:
   SIGNOFF PASS dsc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsc_top: 31 passed; not applicable: frozen, rebuilt, faults
   make release-signoff:
   SIGNOFF PASS dsc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dsc_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` passed in both levels' runs, since every main figure lies within
2% of ``runs/signoff.csv`` (R25's), which this build did not renew. The
top's power check read ``each dsc_partition counts with the 28.47 mW of its
own run``, and ``make ir-total`` found every instance charged 28.466 mW,
the partition run's figure. The top's power is 0.02 mW below R25's 156.42
mW for that reason, as R25 charged the typed 28.47 mW.

The release runs draw their mutants again and count each level's own
bench. The partition's bench caught 27 of 30 (survivors: three registers
without reset, ``bist_write_e1``, ``lateral_coef_e3`` and
``u_pack.g_bank[2].step``) and 18 of 20 control mutants (two in the bank
step counter of ``dsc_pack``). The top's bench caught 30 of 30 and 16 of 20
control mutants (survivors 94, 95, 97 and 103, section 6).

3  Figures
==========

Sign-off figures are the command's, flat figures are ``make flat-timing``
and ``make clock-insertion`` on both levels' sign-off extractions. The
following table sets R26 beside R25 and R23 (release 1.0).

=================================  =====================  =====================  =====================
Figure                             R23 (release 1.0)      R25                    R26 (release 1.1)
=================================  =====================  =====================  =====================
partition setup, slow              +1.122 ns              +1.122 ns              +1.122 ns
partition hold, fast               +0.092 ns              +0.092 ns              +0.092 ns
partition slew / capacitance       81.9% / 72.0%          81.9% / 72.0%          81.9% / 72.0%
top setup, slow                    +0.804 ns              +0.746 ns              +0.746 ns
top recovery, slow                 +1.761 ns              +1.459 ns              +1.459 ns
top hold, fast (sign-off)          +0.080 ns              +0.081 ns              +0.081 ns
top slew of its limit              86.6%                  72.6%                  72.6% (0.432/0.595)
top capacitance of its limit       79.8%                  81.0%                  81.0% (51.87/64 fF)
flat hold, fast                    +0.061 ns              +0.044 ns              +0.044 ns
flat setup, func slow              +0.537 ns              +0.554 ns              +0.554 ns
insertion, derated (5.1 ns)        4.386 ns               4.250 ns               4.250 ns
skew slow / fast (0.8 ns)          0.481 / 0.251 ns       0.406 / 0.204 ns       0.406 / 0.204 ns
leaf window (3.6 to 4.2 ns)        3.719 to 4.177 ns      3.661 to 4.048 ns      3.661 to 4.048 ns
power, partition / top             28.47 / 158.13 mW      28.47 / 156.42 mW      28.47 / 156.40 mW
IR drop, top tied (VDD / VSS)      0.282% / 0.306%        0.272% / 0.286%        0.271% / 0.286%
IR drop, top untied (VDD / VSS)    0.558% / 0.496%        0.554% / 0.492%        0.554% / 0.492%
IR drop, total at 1.25 times       0.353% / 0.382%        0.339% / 0.357%        0.339% / 0.357%
MBIST on the flat netlist          20,525 cycles          20,525 cycles          20,525 cycles
scan shift, mismatches             0 (28 chains)          0 (28 chains)          0 (28 chains)
placed cells, top (with diodes)    23,017                 22,698                 22,698
=================================  =====================  =====================  =====================

No figure differs from R25's beyond the partitions' charge. Every closure
margin of the specification (section 5.6) holds: fast hold +81 ps
(sign-off) and +44 ps (flat), slew and capacitance at most 90%, the leaf
window 61 ps and 152 ps inside its ends.

The own checks ran by ``make signoff`` and all passed. ``make tap-currents``
on the top's sign-off IR run gives 144.8 mA per rail, with the taps of the
following table.

=====  ========  ========
Tap    VDD (mA)  VSS (mA)
=====  ========  ========
N1     34.6      39.2
N2     34.4      36.0
N3     40.0      35.8
S1     16.9      16.0
S2     18.8      17.8
=====  ========  ========

4  IR drop before the tap repair
================================

R16's maps of the top before the tap repair are gone. ``make ir-pretap``
runs the command's power and IR checks on this build's filled route
(``5_3_fillcell.odb``), the database from which the post-route stage starts,
through ``signoff/dsc_top_pretap.toml``. The route stage leaves the supply
pins of the fill cells and of 255 of its own cells on no net, which only
the post-route stage connects, so the check reads a copy joined by
``flow/common/supply_connect.tcl``. Power was 156.4 mW, as after the
repair. The following table compares the drop with R16's.

=================================  ====================  ====================
Figure                             R16 (before repair)   R26 filled route
=================================  ====================  ====================
worst drop, VDD                    0.958%                0.959% (10.36 mV)
worst drop, VSS                    1.014%                0.996% (10.76 mV)
area at 80% of the share or more   1.89 / 3.86 mm2       1.79 / 3.84 mm2
=================================  ====================  ====================

The filled route lacks the post-route stage's other edits as well as the
tap bars, so the difference between the two maps is not the bars alone.
The maps of specification section 6.4 are made by ``make ir-maps
IR_RUN=R26`` from these runs, with one scale for each top rail before and
after the repair.

5  Hand-off
===========

``make handoff`` called every flow stage of both levels. Each stage of the
flow reported nothing to be done, and the finish step, the extraction and
the views of both levels were up to date as files, so none of them ran.
The SHA-256 sums of the 67 result files of both levels (databases from 5_1
on, GDS, DEF, netlists, SDC, LEF, Liberty and SPEF) are the same before
and after the hand-off, and after the two checks of section 7. Only the
top's timing report and layout picture, which are not views, were written
again.

The manifest lists 42 files: GDS, LEF, netlist, three Liberty views, three
SPEF files and one SDC per mode of each level, the partition's report per
mode, the top's timing and clock reports, and the flat timing and clock
reports of every mode at slow and fast. Every flat check passed with the
figures of section 3. ``runs/handoff_reports_r26.txt`` is the excerpt that
``make handoff-excerpt`` wrote from these reports. The top's own clock
report gives the leaf window as 3.636 to 3.991 ns, with the partitions'
latency taken from their slow views; the flat report (3.661 to 4.048 ns)
judges it.

6  Extra design rules at the top
================================

R12 ran the sign-off command's decks with the extra rules, which had not
ended after three hours. R18 ran the kit's extra deck alone in deep mode
with three threads. Its first rule (``NW.a``) had not ended after two hours,
on one core most of the time, because the deck derives about 470 layers
before its first rule and, in deep mode, carries the top's 1.4 million fill
cells through all of them. ``NW.a`` itself needs only NWell and one derived
layer.

This third attempt splits the deck. ``tests/drc/extra_rules.py`` writes one
deck a rule from the kit's ``sg13g2_maximal.drc`` at run time, each reading
and deriving only the layers that its rule needs. Each runs in a KLayout
process of its own in tiled mode (500 um tiles, 20 um borders, 8 threads),
with a time-out of its own, the cheapest rules first, and the whole set
within a budget. It ran on R26's merged top GDS (the partitions' full layout
included) from 21:20 to 23:51 UTC, with a budget of 9,000 s and a time-out of
1,200 s a rule. The release run of the top and the hand-off ran beside it
for their first 55 minutes, so it did not run beside CI alone. The table is
``runs/extra_rules_r26.txt``.

============================  =====
Result                        Rules
============================  =====
ended clean                   210
gave markers                  0
did not end                   62
============================  =====

Every rule that ended was clean, so no fix was needed in the flow. Of the
62 without a result, ``pSD.d`` ran 855 s into its share of the budget and
was stopped. The other 61 were cut by the spent budget after 1 to 46 s,
which says nothing of their cost. They include the five latch-up rules
(``LU.*``), which took 330 to 400 s each on the partition and grow a layer
in up to 200 steps, and the front-end rules that derive many layers
(``Gat.a3``, ``Cnt.f``, ``NW.c*``, ``NW.e*``, ``pSD.*``). The
``top-extra-rules`` row of ``signoff/pending`` lists the 62.

The same runner on the partition's GDS ended with all 272 rules clean (deep
mode, two jobs of two threads). In tiled mode it gave 226 ``pSD.d`` markers
there, all on one tile line and none in flat mode, so tiles can make false
markers along their cuts. The committed script now checks a marker again in
flat mode, and ``make extra-rules-bad`` shows that a marker and a time-out
each fail the set. The top's run used a revision of the script of 21:20 UTC,
before its deep mode and flat re-check were added, and a clean rule in
tiles is not checked again without tiles.

7  Weaknesses and what was not run
==================================

* The four control survivors of the top's release draw stand on the
  released bench. The bench of release 1.2 kills 94, 95 and 103; survivor
  97 (``u_out_fifo.read_pending`` never reset) differs only in test mode
  with a pixel reset shorter than one clock period. The partition's five
  survivors have no further test.
* The test for survivor 103 showed that short beams of one partition sent
  back to back reload a bank's write register while its write flag is still
  set, so the pixel side's copy can sample a changing register. The
  specification (section 4.3) says that the register is stable for at least
  8 cycles, which does not hold in that case. RTL simulation cannot show a
  mixed capture, and no timing or layout check covers it. It is listed for
  review and not changed in the frozen design.
* The partition's release draw was judged on its own bench only, as the
  release bar counts.
* ``make m4d-top`` on the merged top GDS gave 0 markers, and ``make
  partition-check-floorplan`` passed with 53.90% utilisation at the
  floorplan. Both ran after the hand-off and changed no result file.
* The partition's views and the LEF were not compared with R25's hand-off,
  since R25 had none. R22's hand-off is of release 1.0's layouts.
