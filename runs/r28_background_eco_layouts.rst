.. ----------------------------------------------------------------------
.. r28_background_eco_layouts.rst
.. Third and fourth layouts of the background-level ECO on release 1.1
.. ----------------------------------------------------------------------

======================================================================
R28  Background-level ECO: third and fourth layouts on R26's build
======================================================================

R28 continues R27 on the same start, the routed top of R26 (release 1.1),
in the build folder of the working tree. It fixes the two misses of R27
(equivalence at two marker registers, flat fast hold below the closure
margin) and a capacitance miss that its own complete sign-off run found.
The ECO stage ran by hand with the commands of ``make eco-background``
(the stage script, then the flow's finish), at 4 threads, on copies of
R26's ``5_route.odb``, reading the patched netlist that R27's synthesis
made. Release 1.2 is not made by this run; R29 is its clean build.

1  Changes since R27
====================

* The sum stage's first marker stage (``u_sum.marker_valid[8]`` and the
  gate in front of ``u_sum.marker_in_sector[8]``) read
  ``u_request.req_valid[0]`` in the released netlist, and the resynthesised
  patched netlist reads ``req_valid[2]``. The stage now reads the
  register that the resynthesis names at the valid marker's D pin and
  moves those two loads to it (commit ff913e4).
* Only the touched nets lose their wires. R27 also routed again every net
  whose wires hold an extended point (1,833 nets), as the top's post-route
  stage does. That moved the acquisition clock's feed to the partitions,
  38 ps later at ``u_part0``'s register, and took flat fast hold to
  +0.010 ns (commit ff913e4).
* A tap farther than 100 um from its source is fed through repeaters at
  most 500 um apart (commit 1e65dd3), see section 3.

2  Third layout
===============

Two variants of the stage ran side by side from the same start, one
keeping the wires of every untouched net, the other routing again the
untouched nets with extended points except clock nets (1,820 nets). The
first ended its detailed route with 0 violations after five iterations and
two antenna rounds (27 diodes), with no DRT-1010. The second was stopped
then, since the first had shown that the extended nets need not be routed
again. The first variant's code is that of commit ff913e4; its layout is
the third layout. The stage took 14 minutes beside the second variant.

=========================  =====
Cells added                Count
=========================  =====
scan flops                 64
logic                      116
clock buffers              2
tap buffers                92
hold cells                 0
total (diodes aside)       274
=========================  =====

409 touched nets were routed again, none with extended points only.

``signoff run signoff/dsc_top_background.toml -j 6 --record`` ran every
check on the third layout (00:44 to 01:45 UTC, beside the start of R29).
The verdict was:

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 80 s
           fail pending/*: nothing fails under the pending row dsc_top_background:equiv: remove the row
   FAIL  electrical   25 of 28 items passed, 1034 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sum.marker_sof[1]$_DFF_PN0_/Q 301 fF (at most 300)
   PASS  drc          3 of 3 items passed, 3644 s
   SIGNOFF FAIL dsc_top_background (not signed off): 29 passed; failed: equiv, electrical; not applicable: rebuilt, faults, record

Equivalence itself passes: the only failed item is the pending row, which
has since been removed. ``frozen`` passed with 274 cells added, none
moved, removed or resized, and 591 nets rerouted. DRC (main rules), LVS,
the bench, coverage, mutants, gatesim and every timing check passed. Its
figures were written to ``runs/signoff.csv``.

The capacitance miss: the frame copy's load gate sits beside the output
register, and one tap buffer there was fed from ``u_sum.marker_sof[1]``,
2.4 mm away at the sum stage's marker line (R27's layout had the same
wire). The released net is local.

``make eco-background-checks`` on the third layout, reading that run's
extraction, passed every check:

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
``make flat-timing``                   PASS in every mode and corner; fast hold +0.044 ns
                                       (R26: +0.044 ns), func slow setup +0.550 ns (R26:
                                       +0.554 ns)
``make clock-insertion``               PASS: 7,710 sinks, insertion 4.254 ns, skew 0.405 ns
                                       slow and 0.209 ns fast, leaf window 3.665 to 4.052 ns
``make scan-shift``                    PASS, 4 partition and 24 top chains (1,006 shifts)
``make mbist-flat``, ``make xcheck``   PASS (BIST in 20,525 cycles)
``make ir-total``                      PASS, 0.340% (VDD) and 0.357% (VSS) at 1.25 times
``make ir-untied``                     PASS, 0.555% (VDD) untied
=====================================  ======================================================

3  Fourth layout
================

The stage of commit 1e65dd3 places repeaters of ``sg13g2_buf_2`` evenly
on the line from a far source's driver to the load, at most 500 um apart.
It made the fourth layout from the same start (01:14 to 01:35 UTC, with
the finish): 312 cells (64 flops, 116 logic, 2 clock buffers, 130 tap and
repeater buffers), 447 touched nets, detailed route with 0 violations,
then one antenna repair (16 diodes for 11 nets) and a second detailed
route, clean. On the final database, no net
of a new cell spans more than 541 um between its pins, except
``req_valid[2]`` (879 um, the released net across the partitions). The
repeaters stretch the new cells' bounding box to 2.6 mm by 0.66 mm, from
the output register to the sum stage's marker line.

R29's clean build made a layout identical to the fourth (``6_1_fill.odb``
25322c89..., by SHA-1), and signs it off.

4  Open after R28
=================

The frame copy's two clock buffers are driven from 172 and 206 um away,
and one new cell was legalised 125 um from its target. Neither has been
improved.
