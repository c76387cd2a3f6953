.. ----------------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their fixes
.. ----------------------------------------------------------------------

=============================
Foehnwall-DSC Design Review
=============================

1  First review
===============

The plan was reviewed before design work against the requirements alone.
Each finding below was shown with a concrete failing case, and the plan was
fixed before the specification was written. The following table gives the
findings, their severity, the fix and the test or run that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``mbist_mode`` rises while acquisition writes, so a bank write lands
       in the forbidden cycle around A_BIST_EN and the macro's port A clock
       switch can give a stray write. Samples were also accepted and lost.
     - serious
     - ``mbist_mode`` changes only with both resets asserted 100 ns before
       and after, with both clocks running. The registers behind the SRAM
       enables load their idle level on every clock edge in reset, and
       ``s_acq_tready`` is low in BIST mode.
     - ``test=mbist``
   * - DR-2
     - A ring reset during a table transfer clears address, data and request
       after the pixel side has sampled the request, so a reset or mixed word
       is written.
     - serious
     - The crossing's payload and its tag have no reset, so a ring reset
       clears only the request toggle, and the tag keeps that edge from
       repeating a write. A transfer is carried out whole or not at all, and
       pixel-side geometry and tables are otherwise unchanged by the reset.
     - ``test=reset_ring``
   * - DR-3
     - Writes to the pixel domain while it is in reset or busy are lost
       without notice, and short frames outrun the handshake.
     - serious
     - The node refuses such frames, reports REFUSED in the frame and in a
       sticky bit, and the minimum spacing is specified.
     - ``test=ring``, ``test=reset_pix``
   * - DR-4
     - Insertion budgeted at the trunk ends gives about 2.2 ns of flat skew
       and up to 2 ns of hold across the partition ports.
     - serious
     - Every ``pix_clk`` sink at both levels arrives between 3.6 and 4.2 ns
       at slow before derate, with the top's branches padded.
     - flat insertion and skew script, flat timing
   * - DR-5
     - The read path was shown with a spare tenth cycle that the registered
       partition ports consume.
     - moderate
     - Pipeline table corrected, capture at edge 9 and sum at edge 10, no
       reserve.
     - assertion in ``dsc_top`` in every run
   * - DR-6
     - Acquisition streamed for only 14% of the virus window, leaving the
       write path idle for IR.
     - moderate
     - Acquisition repeats the same frame back to back for the whole window.
     - ``test=virus``, power check
   * - DR-7
     - The insertion budget had no room for the 5% late derate (5.36 ns
       against 5.1 ns).
     - moderate
     - Insertion is measured with the derate. The window gives 4.41 ns and
       about 0.7 ns for spread buffers.
     - flat insertion and skew script
   * - DR-8
     - ``CORDIC_ITERATIONS`` moves the count by only about 1%, and placement
       adds tree and hold cells after synthesis.
     - moderate
     - Synthesis aims near 69,000. The setting is chosen from the first
       placed count, and a larger gap is reported.
     - run records of the first synthesis and placement
   * - DR-9
     - A frame straddling a ring reset is parsed from the middle, or
       forwarded in part.
     - moderate
     - Frames are marked by the strobe. After reset or a gap the node waits
       for the strobe low, so a frame whose first byte comes on one of the
       first four ``ring_clk`` edges after release (five within the
       synchroniser's uncertainty) is dropped whole.
     - ``test=reset_ring``
   * - DR-10
     - The partition's reset register becomes a scan flop, so shifting a 0
       through it clears the partition.
     - moderate
     - The bypass sits after each level's last reset register, and reset
       registers stay out of the chains.
     - scan shift simulation, scan-plan check in CI
   * - DR-11
     - SRAM hold was quoted at the best table entry, and a clock advance
       closes neither corner.
     - minor
     - No advance. About one delay cell on each of roughly 2,200 SRAM input
       pins, counted in the cell budget.
     - hold at slow and fast in every mode, hold-cell count in run records


2  Second review
================

The fixed plan was reviewed again for hazards between the domains and at the
ports. The following table gives the cases and their fixes. The severities
are graded on the same scale as above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A pixel read of a bank word in the cycle that acquisition writes it
       from the asynchronous clock can return a corrupt word.
     - serious
     - Write-register interlock. A matched tap takes a copy of the written
       word, so every tap returns a whole old or new sample.
     - ``test=virus`` with a stricter bank model that corrupts colliding
       reads
   * - 2
     - After an acquisition reset in mid-beam, the range counter restarts at
       0 and the rest of the beam is stored at the wrong ranges.
     - moderate
     - Samples are discarded up to and including the first ``s_acq_tlast``
       after release.
     - ``test=reset_acq``
   * - 3
     - A table load sent just after ``ENABLE`` is cleared meets pixel reads
       still in flight on the single-port table.
     - serious
     - Clearing ``ENABLE`` takes effect at the end of the frame, and table
       writes are carried out only while idle, otherwise refused.
     - ``test=ring``
   * - 4
     - The pixel port budgets had no clock reference, so they could not be
       met against the post-processor.
     - moderate
     - Budgets count from the mean clock arrival at the port registers,
       which stands for the post-processor's leaf arrival in the same 3.6 to
       4.2 ns window.
     - port-budget checks at sign-off
   * - 5
     - A geometry update written during a frame mixes old and new settings
       within that frame.
     - moderate
     - Writes fill a pending set, and COMMIT makes the whole set active at
       the next frame start.
     - ``test=virus`` (update committed in mid-frame)


3  Review of the background level
=================================

The background level of release 1.2 (specification, section 11) changes the
architecture, so it was reviewed in the same way against the requirements,
the plan of the change, and the released specification, interface and RTL.
The following table gives the faults that were shown and their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BG-1
     - Frames run back to back, with pixel (0, 0) of a frame issued in the
       cycle after (799, 599) of the previous one. A frame copy loaded at
       the sum stage's input changes while (792..799, 599) are still in the
       nine marker stages, so these out-of-sector pixels leave with the new
       frame's level. A copy loaded from the select's own stage gives (0, 0),
       out of sector whenever the apex is at or above line 0, the old level.
     - serious
     - The copy is loaded while the first pixel is in marker stage 7, so it
       changes on exactly the edge on which that pixel reaches the output
       select (marker stage 8 and partial capture, edge 9).
     - ``test=background`` (two back-to-back frames with different levels,
       (0, 0) and (792..799, 599) checked), equivalence in the change's
       sign-off run against the resynthesised patched RTL
   * - BG-2
     - The ring-side copy was planned on ``pix_clk`` leaves. It is loaded
       by the handshake's ring-side result and read back by the ring node,
       so it would form two crossings that the configuration does not list,
       fail equivalence on its clock source and have no chain of its own
       domain.
     - moderate
     - The ring-side copy is a ``ring_clk`` register behind the ring node's
       copy clock gate, stitched into a ``ring_clk`` chain. The pending and
       active registers sit behind their existing clock gates.
     - ``test=background_reset``, crossings and equivalence in the change's
       sign-off run, ``make scan-shift`` on the change's layout
   * - BG-3
     - The top's clock buffers are clustered to the fanout limit of 8, which
       holds on clock nets, and leave only a few free slots near the sum
       stage. Sixteen frame-copy flops would overload those leaves, failing
       the electrical check and moving their sinks late in the window, or
       reach leaves beyond the flow's far-pin distance.
     - moderate
     - The change adds its own clock buffers, one per group of at most eight
       new sinks, driven from a branch with spare fanout, and the leaf window
       is measured again.
     - electrical checks in the change's sign-off run, ``make
       clock-insertion`` on the change's layout


4  Findings of verification after release 1.2
=============================================

A bench test written for a surviving mutant found one hazard, and two
survivors of the partition's release draw are equivalent. The following
table gives these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - A beam of one partition ends early on range 8n + 4 and the next beam
       of that partition follows at once. Bank 0's write register is
       reloaded 5 acquisition cycles after its last load with the write
       flag still set, so the pixel copy can take a changing word. After a
       beam that ends on range 8n + 5, banks 0 and 1 are reloaded after 6
       cycles, before the last copy under the cleared flag.
     - moderate
     - None in the frozen RTL. Beams of 256 samples reload every bank after
       exactly 8 cycles. The specification gives the spacing after a short
       beam, and the interface specification what one or two pixels can
       read then, reported only through ``ACQ_ERROR``.
     - ``make short-beam`` (reload spacing of every bank for full, short
       and long beams), ``make short-beam-bad``
   * - V-2
     - The partition's release draw leaves ``bist_write_e1`` without its
       reset as a survivor.
     - none
     - The register has no reset, like every register that drives a bank
       pin (specification, section 4.1). It loads the controller's idle
       operation on the clock edges in reset, and the macro reads it only
       in the bist mode.
     - ``test=mbist``, ``test=mbist_fault``;
       ``dsc_partition_tb +test=bist`` at the partition's ports
   * - V-3
     - The partition's release draw leaves
       ``u_range_interp.lateral_coef_e3`` without its reset as a survivor.
     - none
     - None needed. After a reset with no clock edge inside it, the stale
       coefficient multiplies the cleared slot's zero range sum, so no port
       differs (specification, section 9).
     - equivalence argument (specification, section 9)
