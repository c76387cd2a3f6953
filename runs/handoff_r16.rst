.. ----------------------------------------------------------------------
.. handoff_r16.rst
.. Hand-off views and reports collected from the R16 top and R10 partition
.. ----------------------------------------------------------------------

======================================================================
Hand-off of R16 and R10
======================================================================

The hand-off views and reports were collected from the layouts that R16
(top) and R10 (partition) signed off, with ``make -j2 handoff-collect
HANDOFF=build/handoff_dev HANDOFF_CORES=1``, 19 minutes on a shared
machine. The collection only reads the
two levels' results and the sign-off runs' extractions. ``make -n handoff``
showed that the build targets in front of it would run the top's post-route
stage, the extraction and the views of both levels again, so ``make
handoff`` itself was not run on these layouts. The excerpt in
``runs/handoff_reports_r16.txt`` was written from the collected reports by
``make handoff-excerpt``.

1  Views
========

Every view was present, newer than its level's routed database and of its
own corner, and the manifest lists 41 files. The flow's corner SPEF files
match the sign-off runs' extractions line for line except for the date. The
netlists written from 6_final.odb are identical to the ones that the
sign-off runs exported. The SDC written for each mode matches the sign-off
run's effective SDC at the slow corner except for the unit of the port
loads (0.020 pF against 20 fF). The following table lists what the
collection checked and found.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
views present and newer than 6_final   16 of 16 (8 a level)
SPEF capacitance unit per corner       1.12, 1 and 0.88 PF at both levels
Liberty name and nominal voltage       1.08, 1.20 and 1.32 V at both levels
SDC completeness, every mode           every input and output constrained
=====================================  ==========================================

2  Timing
=========

The level reports agree with the sign-off runs. The top gives +0.466 ns
recovery and +0.651 ns setup at slow and +0.004 ns hold at fast in func
mode, the partition +1.161 ns setup and +0.021 ns hold. Flat timing now
reads the sign-off extraction of both levels, because the extraction of
R16's sign-off run is newer than the routed top. R16's own checks had read
the top's nominal extraction. With the top's maximum and minimum RC the
flat figures move as the following table shows.

==================================  ======================  ======================
Flat figure                         R16 own checks          hand-off reports
==================================  ======================  ======================
func setup, slow                    +0.535 ns               +0.386 ns
hold, fast, every mode              +0.006 ns               -0.014 ns
pix_clk insertion, derated          4.318 ns                4.393 ns
pix_clk skew, derated, slow         0.535 ns                0.551 ns
leaf window, slow                   3.603 to 4.112 ns       3.659 to 4.184 ns
acq_clk insertion, derated, slow    not reported            3.074 to 4.184 ns
ring_clk insertion, derated, slow   not reported            0.905 to 1.159 ns
==================================  ======================  ======================

The hold miss is one path at the top, from ``u_scale.out_beam_phase[1]``
to the lateral kernel table ``u_kernel_table.u_lateral_table.u_macro``,
in all three modes. The same path is the top's worst hold at fast in its own
sign-off (+0.0035 ns) and in the hand-off's top report (+0.004 ns), so flat
timing is 18 ps more pessimistic on it. It
stands in ``signoff/pending`` as ``flat-hold-fast``, and ``make
handoff-collect`` fails on it after writing the manifest. The cause of the
difference between the two timers' views of the path was not traced.

3  Not run
==========

``make handoff`` was not run, since its build targets would have written
into the R16 and R10 folders. The top's clock report of the complete
collection was written by an earlier version of the script, which counted
the partition pins among the top's sinks. It was written again with ``make
handoff-top-clock`` after the fix, and the manifest and the excerpt after
it. The top's clock report estimates the partitions' sinks from their slow
views, and only the flat report judges the leaf window, insertion and skew.
