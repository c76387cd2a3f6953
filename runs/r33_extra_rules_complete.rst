.. ----------------------------------------------------------------------
.. r33_extra_rules_complete.rst
.. The kit's extra DRC rules on both tops of release 1.3
.. ----------------------------------------------------------------------

======================================================================
R33  The kit's extra DRC rules on both tops of release 1.3
======================================================================

R33 finished what R31 left open. Each of the 272 extra rules of the kit's
``sg13g2_maximal.drc`` ran alone, with ``tests/drc/extra_rules.py``, on
the merged GDS of both tops of release 1.3 from the clean build of run R30.
Every rule had a time-out of at least one hour and the set had no budget.
On the ECO top, 270 rules ended clean and none gave a marker. ``pSD.d``
and ``LU.c1`` reached their time-outs (one hour and three hours) and are
listed with them. On the base top, 269 ended clean and none gave a
marker, and ``pSD.d``, ``LU.c1`` and ``LU.a`` reached their one-hour
time-outs. The result stands for the partitions too, since the merged GDS
holds their full layouts.

The joined tables are ``runs/extra_rules_r33_eco.txt`` and
``runs/extra_rules_r33_base.txt``. ``make extra-rules-tables`` writes them
from the passes' own tables in ``runs/extra_rules/`` with
``tests/drc/join_tables.py``. A later attempt of a rule stands over an
earlier one, and the earlier attempts stopped by memory or time-out are
named in the row.

1  Layouts
==========

The layouts are those of R31, read from the same build.

=========================  ==========================================  =========
Layout                     SHA-1                                       Top cell
=========================  ==========================================  =========
ECO top of R30             9bcbaccf1607b0aca5d39c0b3bf77861feac1f4a    dsc_top
base top of R30            c885b122d06f4570a8255b3f108f2ac32a87c584    dsc_top
=========================  ==========================================  =========

2  Tiles, deep mode and memory
==============================

On the top, a rule's memory in tiles followed the layers it derives and
the threads, not the tile size. That fits KLayout keeping each derived
layer of the whole die in memory, with only the checks run tile by tile,
and the SRAM arrays' layers dominate on the top. With 250 um tiles in place of 500 um, ``Rsil.a`` peaked at 5.34 GB
(5.36 GB in R31) and ``M3.c1`` at 3.36 GB (3.47 GB). With three threads
and 14 GB a job (pass ``eco1``), 18 rules ended clean and
``Slt.c.M1``, ``M1.c1``, ``Cnt.g``, ``CntB.g``, ``Rppd.b``, ``Rppd.e`` and
``pSD.d`` (flat) passed 14 GB within 100 to 400 s.

Deep mode keeps the layout's hierarchy, so the SRAM arrays are checked
once per cell. ``Cnt.g`` ended clean in deep mode in 175 s at 5.91 GB,
where tiles had passed 14 GB after 124 s. Every rule still without a
result then ran in deep mode with one or two threads, and the runner checks
any marker of deep mode again in flat mode, as it does for tiles. No rule
gave a marker, so no flat check was needed.

``pSD.d`` (pSD space to N+Activ in PWell) is the exception. Its tiles give
false markers on the tile lines (R31, on the partition), flat mode passed
18 GB within 231 s with one thread, and in deep mode it did not end
within an hour. A second deep-mode attempt on each top, with a time-out of four hours,
was stopped by hand at 17:34 UTC after 3 h 38 min without a result, when
the run was closed, so the one-hour time-out stands in the tables.

3  Passes
=========

The following table gives the passes of R33. Every pass ran under
``nice``, with ``--budget 0`` and the time-out shown.

===========  =====  ==============  =====  ====  =======  ======  ========  =====  ==================
Pass         Top    Time (UTC)      Mode   Jobs  Threads  GB/job  Time-out  Given  Ended
===========  =====  ==============  =====  ====  =======  ======  ========  =====  ==================
eco1         ECO    12:34 - 13:03   tiles  3     3        14      3,600     52     18 clean, 7 stopped
deeptest     ECO    12:57 - 13:00   deep   1     2        9       1,800     1      1 clean
eco2         ECO    13:03 - 14:59   deep   4     2        9       3,600     33     30 clean, 3 time-outs
eco_flat     ECO    13:51 - 13:55   flat   1     1        18      3,600     1      1 stopped
eco_psdd     ECO    13:56 - 17:34   deep   1     2        9       14,400    1      stopped by hand
eco_luc1     ECO    14:33 - 17:33   deep   1     2        10      10,800    1      1 time-out
eco_lua      ECO    15:01 - 16:36   deep   1     2        10      9,600     1      1 clean
base1        base   12:43 - 14:15   tiles  2     1        6       3,600     107    72 clean
base2        base   13:05 - 16:39   deep   2     2        9       3,600     52     49 clean, 3 time-outs
base3        base   15:01 - 15:35   deep   2     1        8       3,600     35     35 clean
base_psdd    base   13:56 - 17:34   deep   1     2        9       14,400    1      stopped by hand
base_luc1    base   15:46 - 17:34   deep   1     2        10      7,200     1      stopped by hand
===========  =====  ==============  =====  ====  =======  ======  ========  =====  ==================

``eco1`` was stopped by hand once the first deep-mode rule had ended, and
``base1`` when the passes beside it left under 3 GB free. The rules that
they had not ended ran again in ``eco2`` and ``base3``. Tiles were
500 um with 20 um borders. ``deeptest`` and a trial of 250 um tiles on two
rules that R31 had already ended (``runs/extra_rules/r33_eco_tile250.txt``,
not joined) measured memory. The commands had this form, with each pass's
own folder, settings and rules.

.. code-block:: sh

   nice -n 5 make extra-rules EXTRA_GDS=GDS EXTRA_BUILD=FOLDER EXTRA_MODE=deep \
       EXTRA_JOBS=4 EXTRA_THREADS=2 EXTRA_MEMORY=9 EXTRA_BUDGET=0 EXTRA_TIMEOUT=3600 \
       EXTRA_FLAGS="--deep-fallback --rules RULE,RULE,..."
   nice -n 5 $PYTHON_EXE tests/drc/extra_rules.py GDS dsc_top FOLDER --mode deep \
       --threads 2 --jobs 1 --budget 0 --timeout 10800 --memory-limit 10 --rules LU.c1

4  Results
==========

The following table counts the rules of each top by the result that
stands.

========================================  =========  ========
Result                                    ECO top    base top
========================================  =========  ========
clean                                     270        269
with a marker                             0          0
time-out, listed with it                  2          3
without a result                          0          0
========================================  =========  ========

The slowest rules that ended were ``LU.a`` on the ECO top (5,674 s),
``LU.d1`` (3,327 s) and ``LU.d`` (3,250 s), all in deep mode, where the
latch-up rules measure distances of up to 20 um across the hierarchy.
``LU.c1`` did not end in three hours on the ECO top. In deep mode the
largest peak was 7.8 GB (``LU.d1``).

5  Sign-off command and tool rows
=================================

The sign-off command is still version 1.6d, installed before R30. Both
'tool:' rows were tried again on R30's build.

* ``ir-partition-tie``: ``signoff run signoff/dsc_top.toml --only ir`` and
  the same for ``dsc_top_background.toml``, each with its own ``--out``,
  gave 0.2715% (VDD) and 0.2856% (VSS) on the base top and 0.2717% and
  0.2857% on the ECO top, R30's figures. The command still ties each
  partition's supply pins to one node, and ``make ir-untied`` still stands
  in.
* ``top-extra-rules``: not tried again in the command. Its drc took 57
  minutes on the ECO top with the main rules alone in R30, R12 had not
  ended after three hours with the extra ones, and the rule passes held
  most of the machine's memory for the whole day. ``make
  signoff-drc-extra`` is the command for a later try. The command reads
  the partitions as black boxes there, so the stand-in's merged GDS covers
  more of the layout than the command's run would.

6  Corner order of the timing views
===================================

The partition writes its timing views one corner a session, so that the
fast view never carries the slow clock-to-output, and so does the top.
``make view-corners`` now checks that every clock arc's delay table
(clock-to-output and clock tree paths) rises strictly from the fast to the
typical to the slow view, and ``make view-corners-bad`` shows it failing on
a fast view with the slow clock-to-output, on a view without one output's
arc, on a view without clock arcs and on a missing view. On R30's views it
gave the following.

=============  ==========  ================================================
Views          Verdict     Tables
=============  ==========  ================================================
partition      PASS        72, fast/slow 0.393 to 0.475
base top       FAIL        122, one out of order
ECO top        FAIL        122, one out of order
=============  ==========  ================================================

The one table out of order is the ``acq_clk`` clock pin's
``min_clock_tree_path`` for the falling edge: 1.295 ns fast, 1.184 ns
typical and 1.759 ns slow, where the rising edge reads 1.228, 1.736 and
2.678 ns. Every clock-to-output arc is in order. ``make view-latency``
reads the same layout, parasitics and constraints one corner a session and
prints OpenSTA's latency report and the arrival at each macro's clock pin,
with the libraries that the flow's view sessions read.
Its falling-edge latencies (the fall arrival less the half period) are
the following.

==========  ==========  ===================================  ====================
Corner      View (ns)   Latency report, earliest sink (ns)   Partition pin (ns)
==========  ==========  ===================================  ====================
fast        1.295       1.230 (``u_acq_in.wr_range[3]``)     0.801 (``u_part1``)
typical     1.184       1.776 (``u_acq_in.wr_range[3]``)     1.124 (``u_part1``)
slow        1.759       1.671 (``u_part1/acq_clk``)          1.671 (``u_part1``)
==========  ==========  ===================================  ====================

The partition's own tree adds 0.459, 0.654 and 0.983 ns to the falling
edge by its views. The typical and slow views lie 0.06 and 0.09 ns above
the earliest partition pin, so they leave the partition's tree out of the
falling edge, while the fast view lies 0.07 ns above the earliest top
register. The rising edge agrees within 0.03 ns with the earliest partition pin plus the
partition's tree at every corner. The registers of both levels are
rising-edge flip-flops, and apart from the clock gates neither level has a
latch, so no setup or hold check at the top reads these falling-edge
values. A chip that checks pulse width or balances its clock on the
falling edge would read a wrong minimum from them. The views of release
1.3 are unchanged, and ``view-corners`` is not one of the own checks of
``make signoff``.

7  What was not run
===================

* ``pSD.d`` has no result on either top, and ``LU.c1`` and (on the base
  top) ``LU.a`` have none either. Each is listed with its time-out. Flat
  mode for ``pSD.d`` needs more than 18 GB with one thread, which the
  machine could give only with nothing else running.
* A rule that ended clean in one mode was not run again in another. The
  base top's lighter rules ended in tiles, the rest in deep mode.
* No marker arose, so the runner's flat check of markers never ran in R33.
* The sign-off command's drc with the extra rules was not run
  (section 5).
* The passes ran beside each other and beside other runs of the same
  day, so their times are those of a shared machine.
