.. ----------------------------------------------------------------------
.. r17_ir_hotspots.rst
.. IR hot spots of R16 and R10, and the grid repair proposed
.. ----------------------------------------------------------------------

==================================================
R17  IR hot spots and the proposed grid repair
==================================================

The static drop of the two sign-off runs (the top of R16 and the partition
of R10) was added up with ``make ir-total``, mapped with ``make ir-maps``,
and traced through the solver's own segment files
(``build/signoff/dsc_top/ir/VDD.current.csv`` and ``VSS.current.csv``,
about 730,000 segments each, and the partition's, about 160,000 each) and
pin voltage files. Repairs were then tried as what-if solver runs
(OpenROAD ``analyze_power_grid``, 2 threads) on copies of the top's
database in the build folder, with the instance power of R16's sign-off
run and the kit's layer resistances. Nothing in the flow was changed, so
the figures of the repair are estimates.

1  Drop of both levels
======================

A partition cell sees the top's drop at the partition's supply pins plus
the partition's own drop from its pins. The following lines are the output
of ``make ir-total`` on the R10 and R16 runs, at 1.25 times the virus power
against the 2% of the requirements.

.. code-block:: text

   rail  partition  top at pins instance  top worst  at virus   x1.25  limit  worst place
   VDD     0.0237%      0.9547% u_part2     0.9582%   0.9784%  1.223%  2.00%  hold4311 (624, 793) in u_part2
   VSS     0.0273%      0.9593% u_part1     1.0137%   1.0137%  1.267%  2.00%  place9360 (2836, 900) at the top
   top drop at each partition's pins: u_part0 0.8951% VDD 0.9085% VSS, u_part1 0.9500% VDD 0.9593% VSS, u_part2 0.9547% VDD 0.9586% VSS, u_part3 0.9038% VDD 0.9131% VSS
   IR TOTAL PASS

The drop at a partition's pins is read from the partition instance's row in
the top's voltage file. Section 4 shows that this figure rests on how the
top's solver joins the partition's pins, and is optimistic.

2  Hot spots in the maps
========================

The following table gives, for each rail at both levels, the worst drop of
the sign-off run, its place, and the area of the map whose worst drop
reaches 80% and 90% of the level's share (``make ir-maps``, bins of about
16 um at the top and 4 um in the partition, counted only where a pin lies).

=========  ====  ======  =====================================  ========  =========  =========
Level      Rail  Share   Worst drop and place                   Of share  Above 80%  Above 90%
=========  ====  ======  =====================================  ========  =========  =========
partition  VDD   0.5%    0.024% at hold4311 (624, 793)          5%        0 mm2      0 mm2
partition  VSS   0.5%    0.027% at clkbuf_3_0_0_pix_clk_regs    5%        0 mm2      0 mm2
                         (564, 571)
top        VDD   1.1%    0.958% at place9381 (2867, 896)        87%       1.89 mm2   0 mm2
top        VSS   1.1%    1.014% at place9360 (2836, 900)        92%       3.86 mm2   0.045 mm2
=========  ====  ======  =====================================  ========  =========  =========

The top's map is nearly flat. Half of the top's pins lie above 0.905% (VSS)
and 0.854% (VDD), and the lowest drop of any cell, beside a south tap, is 0.645%
(VSS) and 0.615% (VDD). The area above 90% of the share is one patch at
x = 2,390 to 3,200 um and y = 610 to 920 um, in the strip below the east
half of ``u_part1``.

3  Causes at the top
====================

3.1  Tap connections
--------------------

Each tap is a TopMetal2 pad of one strap's width (6 um, or 4 um where the
pad lands on a partition pin) and joins exactly one TopMetal1 strap through
one TopVia2 array of 6 x 10 um (15 cuts, 0.147 ohm at 2.2 ohm a cut). The
first TopMetal2 strap of the grid lies 7.6 um (VDD) and 32.6 um (VSS)
above the south pads and 35 um (VDD) and 10 um (VSS) below the north pads,
so the whole tap
current also runs along that single strap before it spreads. The following
table gives the current of each tap, summed over the pad's vias in the
segment files.

====  ======  ==========  ==========  ==================================
Tap   Edge    VDD (mA)    VSS (mA)    Drop in the pad's via alone (VSS)
====  ======  ==========  ==========  ==================================
N1    north   36.0        36.9        5.4 mV (0.50%)
N2    north   21.3        26.6        3.9 mV (0.36%)
N3    north   36.4        37.1        5.4 mV (0.50%)
S1    south   25.1        21.6        3.2 mV (0.29%)
S2    south   25.8        22.2        3.3 mV (0.30%)
====  ======  ==========  ==========  ==================================

The segments at the taps are the most loaded of the grid: 31 mA in the
TopMetal1 under the N1 and N3 pads, 22 mA in the strap above S1 and S2 over 37 um
before the first TopMetal2 crossing (2.8 mV). Away from the taps no segment
near the hot spot carries more than 0.48 mA (TopMetal2) or 20 uA (via
stacks).

The following table gives the worst VSS drop of a what-if run on a copy of
R16's routed database with the resistance of one group of layers divided by
100. The copy has no fill cells and gives 10.8 mV (1.00%) where the sign-off
run gives 10.95 mV.

==============================  ==============  ============
Layers at 1/100 of resistance   Worst VSS drop  Change
==============================  ==============  ============
none                            10.8 mV         n/a
TopVia2                         3.80 mV         -7.0 mV
TopMetal1                       6.14 mV         -4.7 mV
TopMetal2                       9.58 mV         -1.2 mV
Via1 to Via4                    10.2 mV         -0.6 mV
Metal1                          10.2 mV         -0.6 mV
TopVia1, Metal2 to Metal5       10.8 mV         0
==============================  ==============  ============

Most of the top's drop therefore lies in the TopVia2 arrays and TopMetal1
next to the five taps, and it lifts the whole block by about 0.65% before
the grid spreads the current. The Metal5 straps of the top's SRAMs and the
Metal1 to TopMetal1 stacks carry almost none of it.

3.2  Hot spot below u_part1
---------------------------

The patch above 90% is the point of the strip farthest from all five taps
(1,250 um from S1, 1,930 um from S2, and 1,600 um south of N2 across the
partitions). It is also where the ``pix_tap_region1`` tree sits: the window
x = 2,500 to 3,200 um, y = 600 to 937 um holds 195 clock cells (188 of
them ``sg13g2_buf_16``, 175 in the ``pix_tap_region1`` tree) with 3.06 mW
of the window's 7.83 mW, and the worst cells are placement buffers among
them (``place9360``, ``place9381``). The patch stands about 0.11% above the median of the
strip. With all 3.06 mW of those clock cells taken out, the what-if run
gives 10.3 mV instead of 10.8 mV, so spreading them can gain at most 0.05%.

3.3  Partition
--------------

The partition's worst drops lie in its central channel at a pix_clk
``sg13g2_buf_16`` (VSS) and a hold buffer (VDD), 8 to 20 um from the nearest
Metal1 to TopMetal1 stack (15 uA in that stack). Its most loaded segments
are the banks' Metal4 pins (57 uA). The partition uses 5% of its share and
needs no repair.

4  Partition pins in the top's analysis
=======================================

The top's solver ties every supply pin shape of a partition (114 per rail)
to one node of the instance, through 1 mohm each (the solver's terminal
connection in OpenROAD's source), so that a partition acts
as a near-perfect plane across all of its TopMetal1 pins. N1 and N3 land on
pins of ``u_part0`` and ``u_part3``. The TopVia2 current inside the outline
of ``u_part0`` adds up to 59.9 mA against the partition's own 26.0 mA, so
about 11 to 17 mA of each of these taps crosses the partition through that
tie and enters the top's grid again.

To see what the tie is worth, each partition was replaced in a what-if copy
by 304 pieces (38 strap pairs, 8 bands along the straps), each with its own
VDD and VSS pin on its part of the straps and the partition's own power in
that place (from R10's instance power), and without a tie between them. The
following table compares the two models on R16's layout.

=================================  ==============  ==============
Model                              VDD worst       VSS worst
=================================  ==============  ==============
sign-off run (pins tied)           0.958%          1.014%
what-if copy, pins tied            0.95%           1.00%
what-if copy, partition in pieces  1.56%           1.37%
=================================  ==============  ==============

Without the tie the top exceeds its 1.1% share, and both levels together
come to about (1.56% + 0.024%) x 1.25 = 1.98% against 2%. The pieces leave
out the partition's own lateral paths (its Metal5 straps and Metal1 rails),
which conduct less than a tenth of the top's TopMetal2 per rail, so the
truth lies between the two models and nearer the second. Only a flat
analysis of both grids would settle it, and none was made. The margin of
``make ir-total`` and of the top's sign-off figure is smaller than they
show.

5  Proposed repair
==================

The drop sits at the taps, so the repair widens the path from each pad into
the grid. The pins, their positions and the integration notes stay as they
are, because the added metal is wiring and not pin.

1. Each pad's single via array is replaced by arrays over the whole overlap
   of pad and strap: 30 cuts on the south pads, 45 on N2 and 20 on the
   partition pins under N1 and N3.
2. From each pad a TopMetal2 bar of the pad's height (20 um south, 30 um
   north) runs 200 um along the die edge, away from the other rail's pad
   (south: VSS west and VDD east, north: VDD west and VSS east). It gets a
   TopVia2 array (6 x 10 um or 4 x 10 um, one per 10 um of overlap) on every
   TopMetal1 strap and partition pin of its own net that it crosses, 154
   arrays on both rails with those of step 1. The bars stay clear of the grid's TopMetal2 straps
   (7.6 um at the south, 10.2 um at the north against the 2 um rule) and
   add 10% to 15% of TopMetal2 at the edge, which leaves the 200 x 200 um
   windows there at about 55% against the 70% maximum. The partition
   abstract has no TopMetal2 obstruction.
3. Optionally, the strip's TopMetal2 straps widen from 10 um to 15 um
   (spacing 10 um, 30% a rail). This is not combined with the bars inside
   the edge windows, where it would pass the 70% density maximum.

Both steps 1 and 2 belong in ``flow/top/supply_taps.tcl``, beside the pad
and via it already creates, and step 3 in ``flow/top/pdn.tcl``. No cell
moves and no signal layer changes, so timing is untouched. The following
table gives the worst drop of the what-if runs.

=====================================  =========  =========  =========  =========
Change on R16's layout                 Tied VDD   Tied VSS   Pieces     Pieces
                                                             VDD        VSS
=====================================  =========  =========  =========  =========
none                                   0.95%      1.00%      1.56%      1.37%
1, pads filled with vias               0.65%      0.70%      1.10%      1.09%
1 and 2, bars of 200 um                0.27%      0.29%      0.48%      0.47%
1 and 2, bars of 500 um                n/a        n/a        0.44%      0.43%
1, 2 and 3 (whole strip)               n/a        0.25%      n/a        0.45%
1 and 2, clock cells of the patch off  n/a        0.26%      n/a        n/a
=====================================  =========  =========  =========  =========

With steps 1 and 2 the top's worst drop at the virus power is estimated at
about 0.29% in the sign-off's model and 0.48% without the pin tie, so both
levels together come to 0.40% to 0.63% at 1.25 times the virus power. The
hot spot stays below ``u_part1`` in the first model and moves to the south
band of ``u_part2`` (3,785, 1,038) in the second. After steps 1 and 2 the
residue lies in TopMetal1 and TopMetal2 (1.3 mV and 1.7 mV of 3.1 mV by the
same division by 100), so longer bars gain little. Spreading the clock
cells of the patch would gain 0.03% after the repair and spend the leaf
window, whose start R16 meets by 3 ps, so it is not proposed. Metal5 straps
over the top's SRAMs and larger stacks are not proposed either, since they
carry almost none of the drop.

6  Not run
==========

The change was not made in the flow, so the top was not rebuilt, the
sign-off command did not run on it, and neither DRC, LVS, the density
check nor current density was checked on the bars. The what-if runs used
the routed database before its fill (``5_4_eco_edit.odb``) and scripts in
the build folder, which are not part of the repository. No flat analysis of
the top's and the partition's grids together was made, so the figure
between the two models of section 4 is not known. The VDD rail was not
run for step 3 or with the clock cells taken out.
