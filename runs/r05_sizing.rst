.. ----------------------------------------------------------------------
.. r05_sizing.rst
.. Cell counts per level and the CORDIC_ITERATIONS setting
.. ----------------------------------------------------------------------

=======================================
R5  Cell counts and CORDIC_ITERATIONS
=======================================

The requirements estimate 14,000 cells per partition and 16,000 at the top,
72,000 placed in all, with about 1,000 clock buffers and 2,200 SRAM hold
cells among them. ``CORDIC_ITERATIONS`` (14 to 18) is set from the first
placed count to bring the total nearest 72,000.

1  Counts at 16 iterations
==========================

The following table gives the counts of runs R1 and R2. Cells are standard
cells, macros excluded.

=================  ==========================  ==========  ==========
Level              Synthesised                 Placed      Estimate
=================  ==========================  ==========  ==========
partition (each)   16,183 (15,486 unbuffered)  17,779      14,000
top                17,994 (16,879 unbuffered)  19,776      16,000
=================  ==========================  ==========  ==========

The placed total with the expected clock buffers and hold cells is
4 x 17,779 + 19,776 + 1,000 + 2,200 = 94,092 cells, 31% above 72,000. Of each
partition's placed cells, 970 are tie cells (one for each tied macro pin) and
1,325 are buffers.

2  Choice
=========

One iteration costs about 350 cells at the top, so the setting moves the
total by at most 1,400 cells across its range. ``CORDIC_ITERATIONS`` is set
to 14, the value nearest 72,000, which gives about 93,400 cells. The
remaining gap of about 21,000 cells is reported and not closed by padding or
by cutting function. The vectors were regenerated with 14 iterations, and the
model tests and all testbench runs pass.

The top was placed with a stand-in partition and without scan in R2, so its
count here is an estimate. The counts at 14 iterations with the real
partition views are in the top's next placement record.


3  Counts as built
==================

The final databases of R10 (partition) and R16 (top) were counted by class
and by the stage at which each cell first appears (``make cell-count``,
``openroad -threads 1``, about one minute). The following lines are from its
report.

::

    dsc_partition   synth  floorplan  place   cts   grt  route  final  total
    placed          15484        970   1339  1047    85      0      0  18925
    with diodes     15484        970   1339  1047   390     11      0  19241

    dsc_top         synth  floorplan  place   cts   grt  route    eco  total
    placed          16192        571   2756  1402   150      0    656  21727
    with diodes     16192        571   2756  1402  1027     29    929  22906

The logic column equals the sign-off size check's count (15,484 and 16,192)
and the placed totals equal the sign-off ``placed_cells`` less the antenna
diodes. The partition's 19,241 placed cells that earlier figures give
therefore include its 316 diodes, while the top's 21,727 leave its 1,179
out. Counted alike, the block holds 97,427 placed cells (99,870 with
diodes). The counts by class and the excess over the first estimate are in
the specification, section 8.

``make cell-count-bad`` adds one buffer whose name fits no class to a copy
of the partition's database and sees the count stop on it. The counts were
not repeated on any other layout.
