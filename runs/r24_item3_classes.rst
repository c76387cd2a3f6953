.. ----------------------------------------------------------------------
.. r24_item3_classes.rst
.. Post-route cell classes made before routing, and the leaf window trim
.. ----------------------------------------------------------------------

======================================================================
R24  Post-route cell classes before routing (branch ``item3``)
======================================================================

The top's post-route stage of R21 to R23 adds 644 placed cells and 293
diodes after routing. This run moves each systematic class of those cells
to the stage where its cause lies and measures what the post-route stage
still adds. The flow change is on the branch ``item3`` (commits bbdc458
and 857e03f on top of fde82c8). It is not part of release 1.0, and it has
no clean ``make signoff`` of its own.

1  Build
========

A clone of the branch in /work, beside the lock's reference. Its build
folder was a copy of R22's (the partition's results and sign-off runs
unchanged), with the top's results from global placement on removed. The
top's flow then ran from global placement to its final stage with
``TOP_CORES=6``, not the 8 that the make pins, so ``make`` at 8 threads
would not give this layout. The post-route stage ran three times on the
same filled route, as section 4 describes.

2  Flow changes
===============

=====================================  ==========================================  ===========================================
Class (post-route stage of R22)        Cause                                       Now made
=====================================  ==========================================  ===========================================
6 output-port buffers                  scan stitching ends chains on registers     after global placement, same rule
                                       that also feed logic                        (``flow/top/port_buffers.tcl``)
41 input-port buffers                  the flow's input buffers are placed among   after global placement: the flow's buffer
                                       their loads, up to 1 mm from the pin        moved to the pin (36), or a new one (8)
26 partition-output buffers            long nets that no sizing of their driver    after global placement, each output with a
                                       can repair                                  load beyond 300 um (60 buffers)
30 far register clock pins             tree buffers up to 1.4 mm from the          after the tree: 29 pins in 10 groups, one
                                       acquisition registers by the ports          buffer a group (``clock_groups.tcl``)
264 + 30 slew and capacitance          repair before routing had no margin, and    repair before routing with the post-route
buffers, 134 SRAM-input buffers        the estimate reads long nets low            stage's 40% slew and capacitance margins
=====================================  ==========================================  ===========================================

The partition-output rule was set from R22's placement: each of the 26
outputs that R22's post-route stage buffered had a load 325 to 1,005 um
from its pin after global placement, and 34 of the 102 others had one
beyond 300 um. The repair margin is the post-route stage's own margin on
the same estimate. Against the sign-off extraction, that estimate reads
nets of 0.5 to 2 mm a median 1.15 to 1.38 times low and p90 2.4 to 2.5
times low (R22, section 3), so 40% covers the medians and not the p90.
Driver distance alone did not separate the SRAM inputs that R22 buffered
(12 to 632 um) from the others. On the placement estimate their slew was
0.24 to 0.66 ns, and 100 of the 134 were above 60% of the limit.

Two rules of the post-route stage's pixel-clock balancing also changed.
Partition pins are padded with ``sg13g2_buf_2`` only, up to eight, and
region taps up to eight rounds (section 4). A new stage,
``flow/top/window_trim.tcl`` (``5_5_trim``), measures the window again on
the extraction of the routed post-route stage and pads early region taps
and the trunk's centre.

3  Cell counts by class
=======================

``make cell-count``, by the stage that first holds a cell. ``eco`` is the
post-route stage, and for R24 the trim stage as well.

===============  ======================================  ======================================
Class            R22 (place / cts / grt / eco / total)   R24 (place / cts / grt / eco / total)
===============  ======================================  ======================================
port             104 / 0 / 0 / 47 / 151                  120 / 0 / 0 / 0 / 120
repair           2,663 / 8 / 36 / 454 / 3,161            3,115 / 7 / 81 / 82 / 3,285
hold             0 / 217 / 124 / 92 / 433                0 / 209 / 102 / 65 / 376
clock            0 / 1,241 / 9 / 51 / 1,301              0 / 1,125 / 9 / 28 / 1,162
antenna          0 / 0 / 873 / 293 / 1,208               0 / 0 / 868 / 93 / 992
placed           2,767 / 1,466 / 169 / 644 / 21,809      3,235 / 1,341 / 192 / 175 / 21,706
with diodes      23,017                                  22,698
===============  ======================================  ======================================

Placement now holds 468 more cells (1,102 repair buffers in 441 nets
instead of 711 in 141), global route 23 more, and the post-route stage
469 fewer. The top has 103 fewer placed cells and 216 fewer diodes in
all. The clock tree builder placed 116 fewer cells on this placement.

The post-route stage's own log, against R21's table (R22 and R23 made the
same edits):

=========================================================  ==================  ==================
Step                                                       R21 to R23          R24
=========================================================  ==================  ==================
Drivers sized for capacitance on the extracted wires       278                 91
Clock buffers split for fanout                             2                   2
Far or slow register clock pins buffered                   30                  0
Output ports buffered                                      6                   0
Input ports buffered                                       41                  0
Partition outputs buffered                                 26                  0
SRAM inputs buffered                                       134                 35
Hold buffers, extracted wires and estimate                 87 + 5              62 + 3
Slew and capacitance buffers, extracted wires              30                  5
Slew and capacitance buffers, placement estimate           264                 42
Nets routed again, touched and with extended points        1,755 and 1,776     519 and 1,818
Antenna diodes added                                       293                 82 (and 11 in the
                                                                               trim stage)
=========================================================  ==================  ==================

4  The pixel-clock window
=========================

The post-route stage balances the pixel clock on the extraction of the
filled route, before its own cells have wires. On this layout its estimate
missed, as follows. Flat figures are ``make clock-insertion`` at slow
before derate, on the flow's extraction of the top.

==============================  ======================  =====================  ==========================
Layout                          Stage's estimate (ns)   Flat, flow's           Note
                                                        extraction (ns)
==============================  ======================  =====================  ==========================
R22                             3.628 to 4.163          3.644 to 4.096         sign-off extraction:
                                                                               3.719 to 4.177
R24, first post-route stage     3.587 to 4.110          3.604 to 4.217         end missed by 17 ps
R24, second post-route stage    3.580 to 4.110          3.485 to 3.977         start missed by 115 ps
R24, trim stage                 3.521 to 3.987          3.599 to 3.978         start missed by 1 ps on
                                (measured, routed)                             this extraction
==============================  ======================  =====================  ==========================

* First stage: its partition pins were padded with a delay cell each. One
  ``sg13g2_dlygate4sd1_1`` in front of ``pix_trunk_part3`` read 0.15 ns in
  the stage and 0.35 ns after routing, and ``u_part3``'s pin came 0.4 ns
  after the others. Four rounds of region padding also left
  ``tap_region2`` short.
* Second stage, ``sg13g2_buf_2`` only and up to eight steps: the partition
  pins came within 0.15 ns of each other, but the whole window sat 0.1 ns
  earlier than the stage's estimate, and ``tap_region0`` 0.14 ns before the
  partitions' earliest sink.
* Trim stage on the second stage's routed database: its measurement came
  within 0.04 ns of the flat check at the start and 0.01 ns at the end
  (R22's layout: 0.05 and 0.03 ns). It put one pad on ``tap_region0``, left
  the centre alone (middle 3.798 ns against 3.820 ns), and routed 2
  touched and 1,833 extended nets again.

The trim stage centres the window on its middle less 0.08 ns, the amount
by which the flat check on the sign-off extraction read both ends of R22's
window later than on the flow's extraction (0.075 and 0.081 ns). That is
one layout's figure. On this layout the flat check on the flow's
extraction starts 1 ps before the window, so the closure margin at
sign-off rests on that shift.

5  Flat checks on the trimmed layout
====================================

On the flow's extraction of the top and the partition's sign-off
extraction:

===========================  ====================  ====================  ====================
Figure                       R22, same extraction  R24, second stage     R24, trimmed
                             kinds (R21 record)
===========================  ====================  ====================  ====================
hold, fast                   +0.063 ns             +0.054 ns             +0.035 ns
setup, func slow             +0.620 ns             +0.678 ns             +0.670 ns
insertion, derated           4.301 ns              4.176 ns              4.177 ns
skew, slow                   0.475 ns              0.517 ns              0.398 ns
skew, fast                   0.257 ns              0.272 ns              0.215 ns
leaf window, before derate   3.644 to 4.096 ns     3.485 to 3.977 ns     3.599 to 3.978 ns
===========================  ====================  ====================  ====================

The worst fast hold path of every R24 layout is the acquisition reset
from ``u_acq_reset_sync.stage[1]`` into ``u_part0``'s reset synchroniser
(removal), as in R22. On the first stage's layout it read +0.018 ns.

6  Sign-off
===========

A top sign-off run on the first stage's layout was stopped after about
30 minutes, once the flat check had shown the window missed; the checks
that had ended by then had passed. The run
on the trimmed layout started at 06:48 UTC, beside nothing but R23's own
checks; section 7 gives what is known of it.

7  Sign-off of the trimmed layout
=================================

The run had passed every check before DRC that the log showed (slack,
clocks, electrical, IR, routing, RTL, LVS among them; slew 0.432 ns of
0.595, 72.7%, and capacitance 51.9 fF of 64, 81.1%) when the machine
stopped, with DRC still running. Its build folder and report were lost
with the machine, so the run has no result and the figures in this
paragraph come from its log as last read, not from a report. The flow of
this branch was then merged, and its first clean ``make signoff`` is the
next run of the index.
