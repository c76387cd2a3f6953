.. ----------------------------------------------------------------------
.. r18_top_extra_rules.rst
.. The top's M4.d markers and a run of the extra rules
.. ----------------------------------------------------------------------

======================================================================
R18  Extra design rules at the top: M4.d markers and a run of the set
======================================================================

The top's sign-off DRC runs the kit's main rules only. R12's one finished
deck of the extra rules gave four ``M4.d`` markers (Metal4 area below
0.144 um2), one inside each partition's outline. This run traced the four
markers on the layout of R16 and started the kit's extra rule set on the
fully merged top. The layouts are the R16 top and the R10 partition; nothing in
the flow or the layouts was changed.

1  Layouts read
===============

The following table lists the three GDS files that were checked.

=====================================================  ===============================================
File                                                   Contents
=====================================================  ===============================================
``build/signoff/dsc_top/drc/checked.gds``              the copy that R16's sign-off DRC read. It holds
                                                       the top's cells and wires, no partition or SRAM
                                                       cell, and a few of the partition's wires at its
                                                       pins (section 3)
``build/dsc_top/results/.../6_final.gds``              the top as streamed by the flow, with the
                                                       partition's full layout merged in as cell
                                                       ``dsc_partition`` (four instances)
``build/dsc_partition/results/.../6_final.gds``        the partition of R10
=====================================================  ===============================================

The merged top was checked against the partition's own GDS first. The
``dsc_partition`` cell of the top has the same 270,462 instances, and an
XOR of every one of its 34 layers against the partition's GDS is empty, so
the merged top holds the partition exactly as the partition's sign-off run
checked it. Cells that both levels use (standard cells and vias) hold most
of their shapes twice in the merged top, as the via pads at the marker
show, with the same geometry.

2  M4.d alone
=============

The rule was written as a deck of its own, after the kit's
``sg13g2_maximal.drc``: Metal4 (50/0) outside EdgeSeal (39/0), merged with
minimum coherence, polygons with an area below 0.144 um2. It ran in flat
mode with three threads, as in the following command. The deck is now
``tests/drc/m4d.drc``: ``make m4d-top`` runs it on the top's GDS and
fails unless it finds no marker, and ``make m4d-top-bad`` adds one
0.09 um2 Metal4 square to a copy and fails unless it finds exactly one.
Both passed on R16's GDS.

.. code-block:: sh

   klayout -b -r build/drc_dev/m4d.drc -rd input=GDS -rd topcell=TOP \
       -rd report=build/drc_dev/REPORT.lyrdb -rd thr=3 -rd run_mode=flat

The following table gives its result on each layout.

=====================================  ==============  ======  =======
Layout                                 Top cell        Time    Markers
=====================================  ==============  ======  =======
Sign-off's checked copy of R16         dsc_top         12 s    4
Merged top of R16                      dsc_top         43 s    0
Partition of R10                       dsc_partition   9 s     0
=====================================  ==============  ======  =======

The four markers on the checked copy are those of R12, at the same place
in each partition instance. Each is a bare Metal4 rectangle of 0.20 by
0.57 um (0.114 um2) at partition coordinates (778.94, 2.79) to
(779.14, 3.36), that is 2.79 um inside the south edge and directly above
the Metal2 pin ``req_range_coef[24]`` (778.94 to 779.14 um, 0 to 1 um).

=============  ============================================  ============  ==============
Instance       Marker in top coordinates (um)                Checked copy  Merged top
=============  ============================================  ============  ==============
``u_part0``    (814.46, 940.23) to (814.66, 940.80)          0.114 um2     0.1459 um2
``u_part1``    (2395.10, 940.23) to (2395.30, 940.80)        0.114 um2     0.1459 um2
``u_part2``    (3975.74, 940.23) to (3975.94, 940.80)        0.114 um2     0.1459 um2
``u_part3``    (5556.38, 940.23) to (5556.58, 940.80)        0.114 um2     0.1459 um2
=============  ============================================  ============  ==============

3  Shapes at the marker
=======================

In the partition the pin's Metal2 wire runs north to y = 3.46 um and
climbs a via stack at (779.04, 3.36) to Metal5, which carries the net east.
The stack is one ``VIA_Via2_YX``, one ``VIA_Via3_XY`` and one
``VIA_Via4_YX`` instance in cell ``dsc_partition``. The marked rectangle is
a short Metal4 wire of the same cell on the stack, which brings the
stack's Metal4 up to the minimum area. In the merged top the Metal4
polygon there is the union of three shapes, given in the following table
in partition coordinates.

=========================  ======================================  ==========================
Shape                      Box (um)                                Source
=========================  ======================================  ==========================
Metal4 wire                (778.940, 2.790) to (779.140, 3.360)    ``dsc_partition``
Metal4 pad of Via3         (778.940, 3.215) to (779.140, 3.505)    ``VIA_Via3_XY``
Metal4 pad of Via4         (778.935, 3.215) to (779.145, 3.505)    ``VIA_Via4_YX``
=========================  ======================================  ==========================

The polygon spans (778.935, 2.790) to (779.145, 3.505) and has an area of
0.1459 um2, so it meets the rule, with 0.0019 um2 to spare. Via3 and Via4
cuts (49/0 and 66/0) lie under it at (778.945, 3.265) to (779.135, 3.455).

The checked copy holds the Metal4 wire and the pin's Metal2 wire, but none
of the three via instances of the stack, and no via cut of the partition
near the marker. The wire is therefore left alone and falls below the rule.
The four markers are an artefact of the sign-off DRC's black-box copy of
the partition, not a violation of the layout, and no fix was made in the
flow. Note that the full polygon passes by only 1.3%.

4  The extra rule set on the merged top
=======================================

The kit's extra deck ran alone on the merged top, in deep mode with three
threads and a time limit of two hours. It was read through a two-line deck
outside the repository that includes ``sg13g2_maximal.drc`` unchanged and
turns off the buffering of its output, so that the deck's count of each
rule is logged as the rule ends.

.. code-block:: sh

   timeout -k 60 7200 klayout -b -r build/drc_dev/extra/maximal_sync.drc \
       -rd input=build/dsc_top/results/ihp-sg13g2/dsc_top/base/6_final.gds \
       -rd topcell=dsc_top -rd report=build/drc_dev/extra/maximal.lyrdb \
       -rd threads=3 -rd run_mode=deep -rd no_recommended=false

The layout was read in 15 seconds. KLayout did not end on the time
limit's TERM signal and was killed 60 seconds later (exit 137, 2 hours
1 minute). By then the deck's first rule (``NW.a``) had not ended, so no
rule of the set has a result on the merged top. The run used one core most
of the time, and up to 8.6 GB of memory was seen. The deck reads 98 layers
and derives about 470 more before its first rule, and in deep mode the
top's 1.4 million fill cells and the partitions' cells are all part of that
work.

5  Not checked
==============

Of the extra rules, only M4.d has a result at the top. The other rules
were run neither on the checked copy nor on the merged top to the end, and
the top's sign-off DRC is unchanged and still leaves them out.
