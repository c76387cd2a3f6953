.. ----------------------------------------------------------------------
.. r31_extra_rules.rst
.. The kit's extra DRC rules on release 1.2's ECO top
.. ----------------------------------------------------------------------

======================================================================
R31  The kit's extra DRC rules on release 1.2's ECO top
======================================================================

R31 ran the 272 extra rules of the kit's ``sg13g2_maximal.drc`` one by one
on the merged GDS of release 1.2's ECO top, taken from the clean build of
run R30, with ``tests/drc/extra_rules.py`` in 500 um tiles. Every rule had
a time-out of 3,600 s and the set had no budget. By 10:26 UTC, the time of the table, 207 rules
had ended clean, none had given a marker and 65 had no result: 2 were
running, 21 had not started, and 42 had been stopped by their pass's
memory limit and wait for a pass with more memory. No rule reached its
time-out. The table is ``runs/extra_rules_r31.txt``.

1  Layouts
==========

The following table gives the GDS files that were read.

=========================  ==========================================  =============
Layout                     SHA-1                                       Top cell
=========================  ==========================================  =============
ECO top of R30             9bcbaccf1607b0aca5d39c0b3bf77861feac1f4a    dsc_top
base top of R30            c885b122d06f4570a8255b3f108f2ac32a87c584    dsc_top
partition of R30           c02fd2dfff9bdf42851fdb491fc2e1b5c7e8b0a9    dsc_partition
=========================  ==========================================  =============

The ECO GDS was read after the build's make had copied
``6_1_merged.gds`` to ``6_final.gds`` (07:21 UTC) and moved on to the
extraction. The runner orders the base top's rules exactly as in R26.

2  Runner
=========

Two changes were made to the runner. ``--budget 0`` means no budget, and
the table's header then says so. A run given ``--rules`` no longer reads
the whole layout to order the rules, because that read kept about 1 GB in
the runner for the length of the set. ``make extra-rules-bad`` passed
after each change.

3  Memory and passes
====================

The run was held to 12 GB in total, 4 cores until 08:30 UTC and 5 after,
all under ``nice -n 10``. The runner limits each job's memory and not the
set's, so each pass shares the 12 GB evenly among its jobs. A rule over
its share is stopped, counts as an error and runs again in a later pass
with fewer jobs. On the top a rule's memory grows while it runs, and it
depends little on the thread count. ``M3.d`` passed 2.7 GB after 20 s with
one thread, where R26 saw 3.40 GB with 8 threads. Front-end rules with one
thread peaked near half of R26's 8-thread figure.

Before the ECO GDS existed, the runner ran on R30's partition with four
jobs of one thread. There 260 rules ended clean, and ``pSD.d`` gave 226
markers in tiles and none in flat mode. The other 12 (the five ``LU.*``
rules, ``NW.c1``, ``NW.e``, ``NW.e1``, ``Gat.a3``, ``Gat.a4``, ``nSDB.e``
and ``pSD.g``) were stopped after up to 12 minutes to free the cores. On
the base top, deep mode with one thread took ``LU.d``, ``LU.a`` and
``NW.c1`` over 2.75 GB within 40 to 150 s, so deep mode was not used.
``pSD.d`` runs in flat mode in the heavy passes, because its tiles give
false markers on the tile lines, which would have to be checked again in
flat mode anyway.

The following table gives the passes on the ECO top. The first three were
stopped by hand. ``middle`` was stopped because its first seven rules
passed 3.6 GB within 30 to 140 s. ``light2`` was started again in order of
the partition's times, so that the short rules end first. ``light3`` was
stopped when only long front-end rules were left, since these had been
passing 2.7 GB after about 300 s.

=======  =============  ====  =======  ======  =====  =======
Pass     Time (UTC)     Jobs  Threads  GB/job  Given  Results
=======  =============  ====  =======  ======  =====  =======
light    07:22 - 07:30  3     1        2.7     242    108
middle   07:22 - 07:30  1     1        3.6     16     7
light2   07:30 - 07:41  4     1        2.7     134    32
light3   07:41 - 08:30  4     1        2.7     102    89
heavyA   from 08:31     2     2        5.6     53     44
heavyB   after heavyA   1     5        11.2    rest   none yet
=======  =============  ====  =======  ======  =====  =======

4  Results
==========

The following table counts the rules by result at 10:26 UTC, with the sum
of the times of the attempts that ended.

========================================  =====  ========
Result                                    Rules  Time (s)
========================================  =====  ========
clean, under 30 s                         143    1,654
clean, 30 to 300 s                        43     4,894
clean, 300 to 710 s                       21     9,853
with a marker                             0
stopped by memory limit, to run again     42
running                                   2
not started                               21
========================================  =====  ========

Of R26's 62 rules without a result, 21 have now ended clean. The slowest
rules that ended were ``CntB.g2`` (707 s), ``pSD.b`` (669 s), ``npnG2.c``
(649 s), ``pSD.f`` (611 s) and ``CntB.g1`` (569 s). The largest peak was
5.36 GB (``Rsil.a``). ``pSD.i1``, ``pSD.j``, ``pSD.j1``, ``NW.c``,
``NW.c1.dig``, ``NW.f`` and ``Gat.f`` each ran 610 to 790 s before they
passed 5.6 GB.

5  Commands
===========

Every pass ran the runner in this form, with its own folder, jobs,
threads, memory and rule list.

.. code-block:: sh

   nice -n 10 $PYTHON_EXE tests/drc/extra_rules.py GDS dsc_top OUTDIR \
       --threads 2 --jobs 2 --budget 0 --timeout 3600 --memory-limit 5.6 \
       --rule-mode pSD.d=flat --rules RULE,RULE,...

6  Base top and what was not run
================================

* On the base top, 113 light rules ended clean in a pass of four jobs of
  one thread at 2.7 GB (07:14 to 07:22 UTC), which was stopped at 07:22 UTC, a minute
  after the ECO GDS was ready. The rest of the base top waits until the ECO's
  passes end. The ECO top's result does not cover the base top, because
  the ECO replaced the routes of 447 nets and the filler cells under its
  312 cells and 16 diodes, so the base top's own shapes there are checked
  only by its own run.
* ``heavyB`` and the base top's later passes run unattended after
  10:30 UTC, so the 65 rules without a result and the base top have no
  result in this record.
* A rule that is clean in tiles is not checked again without tiles.
  ``LU.a`` reaches 20 um, exactly the tile border.
* The memory limit is checked every 0.5 s, so a stopped job's peak can
  exceed it by up to 0.3 GB (2.94 GB at a limit of 2.7 GB).
* The table was joined from the passes' tables by a script outside the
  repository.

Addendum
========

The passes went on after 10:26. At 11:45 UTC the latest snapshot read 220
rules clean and still no marker; the table is not renewed to it. The pass
chain was stopped at 11:52 UTC, when the session's work was landed, so the
rules listed without a result have none, and the base top ran only its
first 113 light rules (all clean).

Run R33 (``r33_extra_rules_complete.rst``) continued from this table and
from the passes' final tables, and gives a result or a time-out for every
rule on both tops.
