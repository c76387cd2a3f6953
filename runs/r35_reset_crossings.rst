.. ----------------------------------------------------------------------
.. r35_reset_crossings.rst
.. Repair of the reset and status crossings, new layout of both levels
.. ----------------------------------------------------------------------

======================================================================
R35  Reset and status crossings: repair and new layout of both levels
======================================================================

Release 1.3 had four faults where a reset or a status level crosses
between domains. R35 repairs them in the RTL, takes the background level
into the sources, and lays out both levels again from a clean build folder.
The layouts are built and the partition's checks pass. The top's complete
and release sign-off runs and the own checks did not run in R35.

1  Faults and repair
====================

The following table gives each fault, its cause and the repair.

==================================  =======================================  =========================================
Fault                               Cause                                    Repair
==================================  =======================================  =========================================
REFUSED for a table word that was   ``verdict`` cleared by ``pix_rst_n``     verdict without reset, written on P+1 from
written                             80 to 120 ns after it was given          ``table_write`` and ``register_done``; the
                                                                             table write port has no reset, so no reset
                                                                             stops a write after P
``MBIST_DONE`` without              done and fail cross as two independent   two exclusive registered levels (passed,
``MBIST_FAIL``                      levels that change on one edge           failed); IDLE read only with the running
                                                                             flag, for the same reason
ring reset tears a transfer         ``transfer_tag`` set to 1 by the ring    tag loaded at launch only, no reset
                                    reset while ``perform`` decides
SRAM enables dropped between        ``write_strobe`` and the BIST registers  no reset gating in the bank and table
clock edges                         reset asynchronously; wrappers AND the   wrappers; bank write strobe, bank read
                                    enables with the reset                   enable and address, partition BIST
                                                                             registers, BIST operation registers and
                                                                             table write port without asynchronous reset
==================================  =======================================  =========================================

The bank read enable has a copy without reset for the macro pins, and the
pipeline keeps the valid that the reset clears. A first try that took the
reset off the pipeline's valid failed the top's latency assertion in
``test=reset_pix``: after a 4 ns pixel reset between two edges in capture
mode the partial output came out without its request.

Two drivers of the same kind stay as released, because their modules are
locked: the output FIFO wrapper gates its enables with the pixel reset, and
the kernel tables' read enable and read address come from registers with an
asynchronous reset.

2  Build
========

The layouts were built at commit 65bf7a5 with an empty build folder,
threads pinned at 8 for both levels. The bench and the documents that
landed afterwards (8a7a7b2, f42d951) are no input of a flow step.

.. code-block:: sh

   make -j2 partition-all top-all     # 10:03 to 11:53 UTC, exit 0

=====================================  ================
Layout                                 SHA-1
=====================================  ================
partition ``6_final.odb``              7c87092d...
top ``6_final.odb``                    d801477d...
=====================================  ================

The partition took 29 minutes to its views and the top 81 minutes from
synthesis to its views. The top's global route had no overflow, and the
router's reports after routing and after the post-route stage list no
violation (``5_route_drc.rpt``, ``5_4_eco_drc.rpt``, both empty).

The partition's layout checks ran at 10:33 UTC in a run of their own
(``--only``, so no sign-off), before the bench had its new checks. All 24
passed, among them equiv, rtl, crossings, slack, clocks, electrical, power,
ir, drc and lvs.

3  Bench
========

The bench checks each fault. The following table gives each check and
where it runs.

=========================================  ==============================================
Check                                      Fault
=========================================  ==============================================
every bank and kernel-table SRAM pin       SRAM enables under reset (pin-checking models of
changes only at its clock edge             the bank and of the table macro)
STATUS byte against the table contents     table verdict
under pixel resets after the transfer
one-edge delay planted on each status bit  BIST result, IDLE with PIX_RESET
into ``ring_clk``
``perform`` changes only at a pixel edge   ring reset during a transfer
or a pixel reset
=========================================  ==============================================

On this RTL both benches pass: top 12 runs, 87 s in all, and partition 12
runs, 57 s in all. The command notes that over 40 s gatesim and mutants
slow down. On the RTL of release 1.3 (commit e3332b9, with the background
level folded in) seven of the top's runs fail, each first on an SRAM pin
that changes between clock edges:

.. code-block:: text

   fail run/test=mbist: ... u_part2.u_bank1.u_macro A_MEN changed 4.945 ns after the A_CLK edge
   fail run/test=reset_pix: ... u_part0.u_bank0.u_macro B_MEN changed 3.300 ns after the B_CLK edge
   fail run/test=reset_acq: ... u_part0.u_bank3.u_macro A_MEN changed 4.100 ns after the A_CLK edge
   fail run/test=reset_ring: ... u_part0.u_bank0.u_macro B_MEN changed 3.300 ns after the B_CLK edge

A run stops at its first failing checks, so the logs of release 1.3 do
not show on their own that the checks of the other three faults fail there.

4  Sign-off runs on the new layouts
===================================

The top's layout and timing checks ran at 14:42 UTC in a run of their own
(``--only``, so no sign-off; 13 checks, 27 minutes). All passed: crossings
with the new waivers, placement, grid, routing, antenna, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions. The
following table gives the slack figures against release 1.3 (R30, base
top).

==========================  ==============  ==============
Figure (ns)                 R35             R30
==========================  ==============  ==============
setup, func, slow           +0.870          +0.746
hold, func, slow            +0.268          +0.277
hold, func, fast            +0.082          +0.081
setup, shift, slow          +1.522          n/a
hold, shift, fast           +0.082          n/a
==========================  ==============  ==============

The shift-mode port budgets of the top's configuration (acquisition 9 ns,
pixel and BIST 5 ns, ring 16 ns, scan 30%) are among the slack items that
passed.

The partition's complete run started at 14:42 UTC with ``--record``,
before the pending rows of coverage and mutants existed. Coverage and
mutants failed there: the partition bench's ``test=bist``, with its pixel
reset alone during BIST writes, passes on the RTL but fails on the RTL as
Yosys reads it.

.. code-block:: text

   ERROR 221630.000 ns: bist_fail[0] is 1 with no mismatching read of bank 0

The run ended at 15:14 UTC:

.. code-block:: text

   SIGNOFF FAIL dsc_partition (not signed off): 27 passed; failed: coverage, mutants;
   not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, gatesim (24 runs on the netlists), drc, lvs and
ir among them, with setup +1.132 ns, hold +0.081 ns at fast, 28.57 mW and
0.029% IR. The run wrote the partition's rows of ``runs/signoff.csv``
with these figures. The run with ``--only coverage,mutants`` after the
rows were added ends OPEN with the same error. The cause is not traced.

5  Not run
==========

* The top's complete and release sign-off runs, ``make release-signoff``
  and the own checks (flat timing, clock insertion, scan shift, flat BIST,
  four-state, ``ir-total``, ``ir-untied``) did not run. The top's drc,
  lvs, power, ir, gatesim, equiv and rtl checks therefore have no result
  on the new layout.
* The top's coverage and mutants passed in CI's run on the new RTL and
  bench; the partition's did not run (see section 4).
* ``make view-corners``, the kit's extra DRC rules on the merged top and
  ``make handoff`` did not run on the new layouts.
