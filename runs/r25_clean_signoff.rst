.. ----------------------------------------------------------------------
.. r25_clean_signoff.rst
.. Clean make signoff of the merged flow of run R24
.. ----------------------------------------------------------------------

======================================================================
R25  Clean ``make signoff`` of the merged flow (commit 8ef9c96)
======================================================================

1  Run
======

``make -j3 signoff SIGNOFF_FLAGS=--record JOBS=8`` in a clean clone of
commit 8ef9c96, with an empty build folder under /var/cache and the flow's
thread counts pinned at 8, from 10:17 to 12:03 UTC (1 h 47 min, exit 0),
on a machine that replaced the one of R23. Nothing else ran beside it
until its top sign-off had reached DRC.

.. code-block:: text

   SIGNOFF PASS dsc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's ``6_final.odb`` is identical to R23's by SHA-1
(cdac3c81...). The top's post-route stage routed 519 touched and 1,818
extended nets again and the trim stage 2 and 1,833, with the same log
figures as R24 (runs/r24_item3_classes.rst); ``make cell-count`` gives the
same table as R24 section 3 (21,706 placed, 175 of them from the
post-route and trim stages, 22,698 with diodes). The top's DRC ran the
kit's main rules (3,137 s); the extra rules were not run.

2  Figures and the closure margins
==================================

Sign-off figures are the command's; flat figures are ``make flat-timing``
and ``make clock-insertion`` on both levels' sign-off extractions, run by
the make.

=================================  =====================  =====================  =====================
Figure                             R16                    R23 (release 1.0)      R25
=================================  =====================  =====================  =====================
top setup, slow                    +0.647 ns              +0.804 ns              +0.746 ns
top recovery, slow                 +0.466 ns              +1.761 ns              +1.459 ns
top hold, fast (sign-off)          +0.004 ns              +0.080 ns              +0.081 ns
flat hold, fast                    n/a                    +0.061 ns              +0.044 ns
flat setup, func slow              n/a                    +0.537 ns              +0.554 ns
top slew of its limit              n/a                    86.6%                  72.6% (0.432/0.595)
top capacitance of its limit       n/a                    79.8%                  81.0% (51.9/64 fF)
insertion, derated (5.1 ns)        4.318 ns               4.386 ns               4.250 ns
skew slow / fast (0.8 ns)          0.535 / 0.247 ns (a)   0.481 / 0.251 ns       0.406 / 0.204 ns
leaf window (3.6 to 4.2 ns)        3.603 to 4.112 ns (a)  3.719 to 4.177 ns      3.661 to 4.048 ns
power at the virus load            n/a                    158.13 mW              156.42 mW
IR drop, worst rail (tied)         n/a                    0.306% VSS             0.286% VSS
IR drop untied (ir-untied)         n/a                    0.558% VDD             0.554% VDD
=================================  =====================  =====================  =====================

(a) R16's flat figures read the top's nominal extraction; on the
sign-off extraction R16's fast skew is 0.241 ns, the figure that the
closure margin compares with.

The partition's figures equal R23's (setup +1.122 ns, hold +0.092 ns fast,
slew 81.9%, capacitance 72.0%). Every closure margin of the specification
(section 5.6) holds at both levels: fast hold at least +20 ps (+81 ps
sign-off, +44 ps flat), slew and capacitance at most 90%, the leaf window
61 ps and 152 ps inside its ends, and setup, recovery, insertion and skew
no worse than R16's. The trim stage predicted 3.689 to 4.067 ns at
sign-off with its 0.08 ns shift; the flat check read 3.661 to 4.048 ns.

3  Other runs on this build
===========================

* A copy of the top's build with commit e62e76c's scripts (the partition
  sink bounds and tap ranges moved into ``clock_arrivals.tcl``) ran the
  post-route and trim stages again: ``5_4_eco.odb`` (f8ee1944...) and
  ``5_5_trim.odb`` (e2bf170d...) are identical to R25's by SHA-1.
* ``bash .ci/run`` with an empty HOME in a clean clone of e62e76c ended
  without an error in 10.5 minutes.
* Not run on this build: the release runs (``--release``), ``make
  handoff``, the extra DRC rules and ``make m4d-top``.
