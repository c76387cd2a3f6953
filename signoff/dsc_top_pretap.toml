# ============================================================================
# dsc_top_pretap.toml: top power and IR before the tap repair
# ============================================================================
# The top's filled route, which the post-route stage reads before it adds
# the supply tap bars, with the supply pins that the route stage leaves on
# no net joined (make ir-pretap writes it). This file serves only the power
# and ir checks, so it holds just what they read, copied from dsc_top.toml,
# because an included file cannot override another's database.
include = "signoff/dsc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dsc_top/results/ihp-sg13g2/dsc_top/base/1_2_yosys.v"
odb   = "build/ir/dsc_top_pretap.odb"

# ----------------------------------------------------------------------------
# Mode and port loads
# ----------------------------------------------------------------------------
# Power is taken in the first mode.
[[mode]]
name = "func"
sdc  = ["flow/top/func.sdc"]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL declares the ports and ties the outputs low"
