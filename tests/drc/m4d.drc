# ============================================================================
# m4d.drc  Minimum Metal4 area on a merged layout
# ============================================================================

# Layers, the EdgeSeal cut and the area test as in the kit's M4.d rule
# (Metal4 50/0, EdgeSeal 39/0, below 0.144 um2 with minimum coherence).
source($input, $topcell)
report("M4.d", $report)
threads(($thr || 1).to_i)
flat

metal4    = polygons(50, 0)
edge_seal = polygons(39, 0)

metal4_outside = metal4.dup.raw.outside(edge_seal)
metal4_outside.data.merged_semantics = true
metal4_outside.data.min_coherence = true
metal4_outside.with_area(nil, 0.144.um2).output("M4.d", "Min. Metal4 area (um2) = 0.144")
