# ============================================================================
# dsc_top_background.toml: sign-off of the top with the background level
# ============================================================================
include = "signoff/dsc_top.limits.toml"
design = "build/eco/background/design.json"
patience = 4

# The design file and every source it names are made by make
# eco-background-sources from the released sources and eco/background/.

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["build/eco/background/tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "dsc_partition"
lef  = "build/dsc_partition/results/ihp-sg13g2/dsc_partition/base/dsc_partition.lef"
gds  = "build/dsc_partition/results/ihp-sg13g2/dsc_partition/base/6_final.gds"
lib  = { slow = "build/dsc_partition/results/ihp-sg13g2/dsc_partition/base/dsc_partition_slow.lib", typical = "build/dsc_partition/results/ihp-sg13g2/dsc_partition/base/dsc_partition_typ.lib", fast = "build/dsc_partition/results/ihp-sg13g2/dsc_partition/base/dsc_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Layout of the change
# ----------------------------------------------------------------------------
# Not yet written: [files] of the change's routed database and netlists,
# [frozen] with the released routed top as start (pins, pin order, outline
# and placement kept), the modes, port budgets, scan, crossings and retimed
# registers of the top's configuration, and the change's goals (cells
# added, nets rerouted, the closure margins held). Until then this file
# serves --only lock,design,bench.
