# ============================================================================
# dsc_partition.toml: sign-off configuration of the partition
# ============================================================================
include = "signoff/dsc_partition.limits.toml"
design = "designs/dsc_partition.json"
patience = 2

[files]
synth = "build/dsc_partition/results/ihp-sg13g2/dsc_partition/base/1_2_yosys.v"
odb   = "build/dsc_partition/results/ihp-sg13g2/dsc_partition/base/6_final.odb"
gds   = "build/dsc_partition/results/ihp-sg13g2/dsc_partition/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/partition/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/partition/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/partition/bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Inputs get 30% of the period outside the partition and outputs 60%, since
# every port is registered on both sides.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 30.0]
output_pct = [0.0, 60.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

# ----------------------------------------------------------------------------
# Partition-level bench
# ----------------------------------------------------------------------------
# Drives the partition's own ports: collisions timed against the write edges,
# resets in every write slot, and BIST with a planted stuck bit per bank.
[[extra_bench]]
top      = "dsc_partition_tb"
files    = ["tb/dsc_partition_tb.sv"]
plusargs = ["+test=reads", "+test=collide", "+test=resets", "+test=bist",
            "+test=bist +bank_fault=u_bank2:341:17:0",
            "+test=bist +bank_fault=u_bank0:70:3:1,u_bank1:515:20:0,u_bank3:1000:31:1"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["pix_rst_n", "acq_rst_n"]
to     = ["u_pix_reset.stage", "u_acq_reset.stage"]
modes  = ["func", "bist"]
reason = "the resets arrive released by the top's two-stage synchronisers; the partition's one reset register, cleared asynchronously, releases them on the same edge as the top's own last reset register"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pack.g_bank[*].write_flag"]
reason = "each bank's write flag enters pix_clk through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_pack.g_bank[*].write_addr", "u_pack.g_bank[*].write_data"]
to     = ["u_pack.g_bank[*].match_e2", "u_pack.g_bank[*].copy_e2"]
reason = "the write address and word are read only while the synchronised write flag is high, and beams of 256 samples hold them for eight acquisition cycles, 20 ns past the last copy; after a beam that ends early, bank 0 or 1 can be reloaded after five or six cycles while the copy is still enabled, a hazard without an RTL interlock that the specification (section 4.3) and the interface specification (section 10) state"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

# The top's memories, for the bench that runs the partition in place
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL declares the ports and ties the outputs low"
