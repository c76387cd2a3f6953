.. ----------------------------------------------------------------------
.. r27_background_eco.rst
.. First layouts of the background-level ECO on release 1.1
.. ----------------------------------------------------------------------

======================================================================
R27  Background-level ECO on the routed top of release 1.1
======================================================================

The background level of release 1.2 (specification, section 11) was made
as an ECO on the routed top of run R26 (``5_route.odb``, identical to its
``6_final.odb``) by ``make eco-background``: synthesis of the patched RTL
with the top's settings, ``eco/background/eco.tcl`` on a copy of the
database, and the flow's finish. The partition is R26's. This record is of
work in progress: release 1.2 is not signed off.

1  The change in the layout
===========================

The stage adds the 64 scan flops of the four registers, each beside the
register of the same bit that it follows (``beam_scale`` and
``out_pixel``), with their load muxes, the 0x15 decodes and the output
select. The ring-side copy hangs on leaves of the ring node's copy gate,
the pending and active registers on leaves of their gates, and the frame
copy's 16 flops on two new ``sg13g2_buf_16`` buffers of eight flops each,
driven from branches of the pixel tree 172 and 206 um away. The flops are
spliced into chain 23 (``ring_clk``) and three ``pix_clk`` chains after
their neighbours, so the top keeps 24 chains, the longest of 471 flops.
The following table gives the cells that the stage added.

=========================  =====
Class                      Cells
=========================  =====
scan flops                 64
logic (96 mux2, 20 gates)  116
clock buffers              2
fanout and tap buffers     91
hold cells                 0
antenna diodes             35
=========================  =====

Routing follows the top's post-route stage (``flow/top/eco_route.tcl``):
the 406 touched nets lose their wires, and so do the nets whose pins the
router extends, which the detailed router otherwise stops on. Fill is
removed before routing and placed again after it.

2  First layout
===============

The first layout named each new gate and its output net alike. The
sign-off command could not read the netlist written from it:

.. code-block:: text

   ERROR: Cannot add cell `\background_apply_commit' because a signal with
   the same name was already created

Its run also found 183 new nets without parasitics. The stage now gives
the gates' instances a ``_cell`` suffix, and the second layout was made
from the same start with the same scripts otherwise.

3  Second layout
================

``signoff run signoff/dsc_top_background.toml`` ran with every check but
bench, coverage, mutants, DRC and LVS (``--only``), which were left out for
time; bench, coverage and mutants passed on the patched RTL before (``make
bench-background``, and 30 of 30 and 19 of 20 control mutants). The verdict
was:

.. code-block:: text

   SIGNOFF FAIL dsc_top_background (not signed off): 24 passed; failed: equiv, goals;
   not run: bench, coverage, mutants, drc, lvs, rebuilt, faults, record

``frozen`` passed: pins, pin order, outline and placement have no change,
with 273 cells added and none moved, removed or resized, and 1,775 nets
rerouted. ``rtl`` (the layout against the patched RTL), ``gatesim`` with
all twelve bench runs on the final netlist, ``crossings``, ``slack``,
``clocks``, ``electrical``, ``power`` and ``ir`` passed. ``goals`` failed
only because the bench did not run, so the figure ``bench_frame_cycles``
was missing.

``equiv`` fails on two registers of the sum stage's marker line:

.. code-block:: text

   fail registers: 2 of 3180 registers' next states differ from the
   synthesised netlist: u_sum.marker_in_sector[8], u_sum.marker_valid[8]

The request register is kept once for each partition (``req_valid[0]`` to
``req_valid[3]``, equal copies). In the released netlist the first marker
stage reads ``req_valid[0]``, in the resynthesised patched netlist
``req_valid[2]``, so the two next states name different registers, which
the check does not pair as copies. The layout itself is not wrong there
(the stage does not touch these registers, and ``rtl`` passes). The fix
planned is to have the stage connect those two inputs to the copies that
the resynthesis uses.

The following table sets the figures of the second layout beside release
1.1 (R26). They are the command's, from the run above.

=================================  ====================  ====================
Figure                             R26 (release 1.1)     R27 second layout
=================================  ====================  ====================
setup, slow                        +0.746 ns             +0.741 ns
hold, fast                         +0.081 ns             +0.077 ns
capacitance of its limit           81.0%                 86.3% (55.25 fF)
slew of its limit                  72.6%                 73.1% (0.435 ns)
power at the virus load            156.40 mW             156.52 mW
IR drop, worst rail (tied)         0.286%                0.286%
placed cells (with diodes)         22,698                23,001
=================================  ====================  ====================

``make eco-background-checks`` ran the project's own checks on the second
layout, reading its sign-off extraction. The following table gives them.

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
``make flat-timing``                   PASS in every mode and corner, but fast hold is
                                       +0.010 ns in func and bist (R26: +0.044 ns), below
                                       the closure margin of +20 ps; func setup +0.553 ns
``make clock-insertion``               PASS: 7,710 sinks, insertion 4.263 ns, skew 0.416 ns
                                       slow and 0.208 ns fast, leaf window 3.664 to 4.060 ns
``make scan-shift``                    PASS, 4 partition and 24 top chains (1,006 shifts)
``make mbist-flat``, ``make xcheck``   PASS
``make ir-total``                      PASS, 0.340% (VDD) and 0.358% (VSS) at 1.25 times
``make ir-untied``                     PASS, 0.555% (VDD) and 0.492% (VSS) untied
=====================================  ======================================================

The worst flat hold path runs from ``u_acq_reset_sync.stage[1]`` to
``u_part0/u_acq_reset.stage``, the acquisition reset into a partition,
which the change does not touch. Rerouting the 1,775 nets moved it by 34 ps,
so the closure margin of specification section 5.6 does not hold on this
layout. A route of the touched nets alone, or hold repair on that path in
the stage, is the next step.

4  Not run
==========

DRC and LVS of the ECO layout, the complete and the release runs of its
configuration, the hand-off of its views, and ``make signoff`` with the
ECO. Release 1.2 is therefore not made. The frame copy's two clock
buffers are driven from about 200 um away, and one new cell was legalised
125 um from its target; neither has been improved.
