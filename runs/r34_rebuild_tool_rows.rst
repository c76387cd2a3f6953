.. ----------------------------------------------------------------------
.. r34_rebuild_tool_rows.rst
.. Release 1.3 rebuilt on a new machine; the 'tool:' rows tried again
.. ----------------------------------------------------------------------

======================================================================
R34  Release 1.3 rebuilt on a new machine; the 'tool:' rows tried again
======================================================================

R34 built the layouts of release 1.3 again from a clean clone, with an
empty build folder, on a machine that had none of the earlier builds. It
then tried both 'tool:' rows again with the sign-off command, read the
timing views' corner order, and ran one of the kit's extra rules that
R33 left at its time-out. It is not a release run: the complete sign-off
runs of the tops, the release runs and the own checks did not run.

1  Build
========

The clone was made at commit 777a140. That commit changes, against
release 1.3 (e248d7c), only records, documents, pending reasons, make
targets and own checks that read the build (``git diff --stat``), none of
them an input of a flow step. The
flow's threads were pinned as in R30: 8 for each level, 4 for the ECO
stage.

.. code-block:: sh

   make -j2 partition-all eco-background-all       # 18:49 to 20:02 UTC, exit 0
   signoff run signoff/dsc_partition.toml -j 6 --out build/signoff/dsc_partition
                                                   # 19:05 to 19:19 UTC

The following table gives the SHA-1 of the three layouts, which equal
R30's and so release 1.3's.

=====================================  ================  ================
Layout                                 R34               R30
=====================================  ================  ================
partition ``6_final.odb``              cdac3c81...       cdac3c81...
base top ``6_final.odb``               e2bf170d...       e2bf170d...
ECO top ``6_1_fill.odb``               25322c89...       25322c89...
=====================================  ================  ================

The GDS files streamed from them have new SHA-1s: base top 30772fec...,
ECO top 6b8f627b..., partition 75cd3e89... (R33 read the base top as
c885b122... and the ECO top as 9bcbaccf...). R30's GDS files were not
on this machine, so the streams were not compared shape by shape.

The partition's sign-off run gave the following.

.. code-block:: text

   SIGNOFF PASS dsc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal R30's (setup +1.1217 ns, hold +0.0924 ns, power
28.466 mW). The lock check was not applicable, since no reference copy
of the lock stood beside the clone; R30 had it and counted 30.

2  Tool rows
============

The sign-off command is version 1.6d, as in R30 and R33.

* ``ir-partition-tie``: ``signoff run signoff/dsc_top.toml --only ir``
  (19:56 to 20:05 UTC, ``-j 4``) and the same for
  ``dsc_top_background.toml`` (20:13 to 20:22 UTC), each with its own
  ``--out``, gave 0.27148% (VDD) and 0.28556% (VSS) on the base top and
  0.27167% and 0.28574% on the ECO top, R30's and R33's figures. The
  command still ties each partition's supply pins to one node. The
  stand-in, ``make ir-untied IR_UNTIED_TOP_POWER=build/signoff/dsc_top.ir/power/instances.tsv``
  (22:33 to 22:42 UTC), read the power of that run and of the partition's
  sign-off run and gave ``IR UNTIED PASS``: 0.5544% (VDD) and 0.4917%
  (VSS) untied, 0.2715% and 0.2856% tied, at 156.402 mW, the figures of
  R25 and R26.
* ``top-extra-rules``: ``make signoff-drc-extra JOBS=8`` ran the
  command's drc on the ECO top with ``extra_rules = true`` in a copy of
  its configuration, from 20:08 UTC. Section 2.1 gives its course.

2.1  The command's drc with the extra rules
-------------------------------------------

The command reads the partitions as black boxes here, as every top run
does, and checks a GDS of its own (``checked.gds``). It split the work
into KLayout runs and ran several at a time: the main rules in three
(``back`` and ``front`` through its tiled deck with two threads,
``wells`` through the kit's deck in deep mode with one) and the extra
rules in six flat runs of one thread (``extra0`` to ``extra5``). The
following table gives each run by 22:20 UTC, from the run folder's logs,
command lines and marker files.

==========  ==========================================  ==========  =======
Run         Rules                                       Time (s)    Markers
==========  ==========================================  ==========  =======
back        main rules, tiled deck                      555         0
front       main rules, tiled deck                      711         0
wells       main rules, the kit's deck in deep mode     2,429       0
extra5      88 rule outputs of the extra deck           585         0
extra2      ``LU.d``                                    1,362       0
extra3      ``LU.d1``                                   1,216       0
extra1      ``LU.a``                                    4,529       0
extra0      179 rule outputs, ``pSD.d`` among them      running     -
extra4      ``LU.c``, ``LU.c1``                         running     -
==========  ==========================================  ==========  =======

At 23:43 UTC, 3 h 35 min after the run began, the run folder held the
same seven marker files, none with an item, and ``extra0`` and
``extra4`` had run 3 h 18 min each without ending,
and the run was stopped there by hand (``make`` exit 143), so that the
day's work could be closed. The command printed no verdict and its run
folder holds no ``report.json``. The row ``top-extra-rules`` therefore stays 'tool:': the
command's drc did not end with the extra rules on the ECO top, as in
R12, although every one of its runs that did end gave no marker.


3  Timing views
===============

``make view-corners`` on R34's views gave the same result as on R30's
(R33, section 6): the partition's 72 tables pass, and both tops fail on
one table, the ``acq_clk`` ``min_clock_tree_path`` for the falling edge,
with 1.29515 (ECO top 1.29519), 1.18353 and 1.75876 ns at the fast,
typical and slow corner. ``make view-latency`` gave the typical corner's
falling-edge arrivals: partition pins 1.124 to 1.273 ns, the earliest top
register 1.776 ns, and the partition's own tree adds 0.654 ns by its
typical view. The typical view's 1.184 ns therefore matches neither the
earliest register (1.776 ns) nor the earliest partition pin with its
tree (1.778 ns). A session that loaded the typical libraries, the layout,
the typical parasitics and ``flow/top/abstract.sdc`` and called
``write_timing_model`` again wrote the same 1.18353 ns. The value comes
from the flow's timing-model writer and was not traced further.

4  Extra rule LU.a on the base top
==================================

R33 left ``LU.a`` on the base top at its one-hour time-out. It ran again
alone on R34's base top GDS in deep mode, two threads, a time-out of
12,600 s and a memory limit of 10 GB, beside the sign-off drc.
It ended clean in 5,669 s at a peak of 6.43 GB
(``runs/extra_rules/r34_base_lua.txt``, the runner's own table), in line
with the ECO top's 5,674 s in R33. The command had this form.

.. code-block:: sh

   nice -n 5 $PYTHON_EXE tests/drc/extra_rules.py \
       build/dsc_top/results/ihp-sg13g2/dsc_top/base/6_final.gds dsc_top \
       build/tests/r34_base_lua --mode deep --threads 2 --jobs 1 --budget 0 \
       --timeout 12600 --memory-limit 10 --rules LU.a

The GDS is a new stream of R30's base top layout (section 1), so this
result is not joined into R33's table, which names its GDS by SHA-1. On
the base top, ``pSD.d`` and ``LU.c1`` stay listed with their time-outs.

5  What was not run
===================

* The complete sign-off runs of both tops, the release runs, the own
  checks other than view-corners, view-latency and ir-untied, and ``make
  handoff``.
* ``pSD.d`` and ``LU.c1`` on either top: R33's attempts of up to four
  hours in deep mode had not ended, and no longer run fits beside the
  sign-off drc in one working day.
* The command's drc with the extra rules did not end (section 2.1): the
  runs with ``pSD.d`` among 179 rule outputs and with ``LU.c`` and
  ``LU.c1`` were stopped after 3 h 18 min.
