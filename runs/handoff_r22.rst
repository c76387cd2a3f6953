.. ----------------------------------------------------------------------
.. handoff_r22.rst
.. Hand-off views and reports of the release build R22
.. ----------------------------------------------------------------------

======================================================================
Hand-off of R22
======================================================================

The hand-off views and reports were made by ``make handoff`` on R22's
build (runs/r22_clean_signoff.rst), after ``git pull`` of commit ab10190
into that build's checkout. The checkout held one change of its own, the
top's power row that ``--record`` had written to ``runs/signoff.csv``, so
the manifest names the commit ``ab10190-dirty``. ``build/signoff/dsc_top``
was a link to the top's release run. The make took 42 minutes with two
threads, beside the CI run.

1  Build targets
================

``make handoff`` called every flow stage of both levels. Each of the
flow's stages reported nothing to be done, and the finish step, the
extraction and the views of both levels were up to date as files, so none
of them ran. The SHA-256 sums of the 36 result files of both levels
(databases from 5_1 on, GDS, DEF, netlist, SDC, LEF, Liberty and SPEF)
are the same before and after. Only the top's timing report and layout
picture, which are not views, were written again.

2  Views and reports
====================

The manifest lists 41 files: GDS, LEF, netlist, three Liberty views and
three SPEF files and one SDC per mode for each level, the partition's
report per mode, the top's timing and clock reports, and the flat timing
and clock reports of every mode at slow and fast. Every flat check passed,
with the figures of R22's own checks: hold +0.061 ns at fast, func setup
+0.537 ns at slow, insertion 4.386 ns, skew 0.481 and 0.251 ns. The top's
report gives the sign-off run's slack (+0.804 ns setup, +0.080 ns hold at
fast). Its leaf window, 3.695 to 4.122 ns, takes the partitions' latency
from their slow views, and only the flat report (3.719 to 4.177 ns) judges
it. ``runs/handoff_reports_r22.txt`` is the excerpt that ``make
handoff-excerpt`` wrote from these reports.

3  Not checked
==============

``make handoff`` ran on a finished build, not from an empty build folder.
The views were not compared with R16's hand-off. The SDC of each mode was
not compared with the sign-off runs' effective SDC in this run.
