.. ----------------------------------------------------------------------
.. r23_clean_signoff.rst
.. First uninterrupted make signoff of both levels from a clean clone
.. ----------------------------------------------------------------------

======================================================================
R23  Uninterrupted make signoff from a clean clone
======================================================================

``make -j3 signoff SIGNOFF_FLAGS=--record JOBS=8`` ran from a clean clone
of commit fde82c8 in /work, beside the lock's reference, with an empty
build folder and the flow's thread counts pinned at 8. It started at
02:59:29 UTC and ended at 06:49:35 (3 hours 50 minutes) with exit status
0, without a stop, a resumed step or a second sign-off run beside it. The
make graph is the one of commit ab10190 (extraction, views and the finish
step as file targets), so this is also its first run from an empty build
folder. Between a492391 (R22) and fde82c8 the flow differs in that make
graph and in the comparison scripts of ``tests/eco``, which no stage of
``make signoff`` calls.

============================  ============  ============  ==========
Step                          Start (UTC)   End (UTC)     Minutes
============================  ============  ============  ==========
partition flow to its views   02:59         03:24         24
partition sign-off run        03:24         03:57         33
top flow to its extraction    03:24         04:57         93
top sign-off run              04:59         06:35         96
own checks                    06:35         06:49         14
============================  ============  ============  ==========

The partition's sign-off run went beside the top's flow (``-j3``), and the
own checks after both sign-off runs, as the Makefile orders them.

1  Builds
=========

The partition's routed database and Liberty views and the top's filled
route, post-route database and final database are identical to R22's by
SHA-1 (``6_final.odb`` cdac3c81... and 42001aeb..., top netlist
6c9c2ed2...). The GDS files differ from R22's as files, since each merge
writes its own time into every structure. The post-route stage therefore
made R22's edits again: 278 drivers sized, 644 placed cells and 293 diodes
added, 1,755 touched and 1,776 extended nets routed again.

2  Sign-off runs
================

.. code-block:: text

   SIGNOFF PASS dsc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable in either run because no recorded figure of
``runs/signoff.csv`` changed; the file is the one that R22's runs left.
The top's run read the partition's run of the same make for its levels
check. Its DRC ran the kit's main rules (590 rules, 0 markers, 5,772 s)
and left out the extra rules, as for every design of over 10,000 cells.

=================================  ==================================  ==================================
Figure                             Partition                           Top
=================================  ==================================  ==================================
setup, slow                        +1.122 ns                           +0.804 ns (``m_pix_tready`` to
                                                                       ``u_out_fifo.entry[52]``)
hold, slow and fast                +0.343 and +0.092 ns                +0.285 and +0.080 ns
recovery, slow                     +2.445 ns                           +1.761 ns
worst slew of its limit            81.9% (bank ``A_DIN[19]``,          86.6% (lateral table
                                   0.487 of 0.595 ns)                  ``A_DIN[47]``, 0.516 of 0.595 ns)
worst capacitance of its limit     72.0% (bank ``B_DOUT[25]``,         79.8% (lateral table
                                   46.1 of 64 fF)                      ``A_DOUT[34]``, 51.1 of 64 fF)
power at the virus load            28.47 mW                            158.13 mW
IR drop, worst rail                0.026%                              0.306% (VSS, 3.304 mV)
router violations, DRC markers     0 and 0                             0 and 0
mutants (all benches), control     96.7%, 100%                         100%, 80%
placed cells (diodes included)     20,582                              23,017
=================================  ==================================  ==================================

Every figure equals R22's (runs/r22_clean_signoff.rst). The mutant
figures are the sign-off runs' own, over all benches; the release bar,
which counts each level's own bench alone, was not run again here.

3  Own checks
=============

The own checks read both levels' sign-off extractions of this make, the
top's at maximum and minimum RC. All passed with R22's figures.

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
``make flat-timing``                   PASS in func, shift and bist at slow and fast: hold
                                       +0.061 ns at fast, func setup +0.537 ns at slow
``make clock-insertion``               PASS: insertion 4.386 ns (derated), skew 0.481 ns
                                       slow and 0.251 ns fast
``make scan-shift``                    PASS, 4 partition chains and 24 top chains (942
                                       shifts), 0 mismatches
``make mbist-flat``                    PASS, all 19 SRAMs, ``mbist_done`` after 20,525
                                       pix_clk cycles
``make xcheck`` on the final netlists  PASS
``make ir-total``                      PASS, 0.353% (VDD) and 0.382% (VSS) at 1.25 times
                                       the virus power
``make ir-untied``                     PASS, 0.558% (VDD) and 0.496% (VSS) untied, 0.282%
                                       and 0.306% tied
=====================================  ======================================================

4  What this settles and what it does not
=========================================

This is the clean rebuild that the specification's closure asks for: one
``make signoff`` of one commit, from an empty build folder at pinned
thread counts, through both levels' flows, the post-route stage and the
complete sign-off run at both levels (not ``--only``), with the current
testbench and the project's own checks. Both levels gave SIGNOFF PASS and
every own check passed. The flow repeated R21 and R22 exactly, so the
figures of the README are now those of a run that the make graph produced
unaided.

It does not change the layout, so the closure margins stand as in R22:
fast pixel-clock skew is 0.251 ns against R16's 0.241 ns on the same
extraction (4%, 10 ps beyond the 2% that the margin allows), and the leaf
window ends 23 ps inside its end. The post-route stage still makes the
cell classes that the specification wants made before routing (644 cells
and 293 diodes); run R24 records the flow change for that, which was not
part of this run.

The release runs of R22 were not repeated on this build, and ``make
handoff`` was not run on it; R22's hand-off record stands for the same
databases.
