# ============================================================================
# dsc_top_background.toml: sign-off of the top with the background level
# ============================================================================
include = "signoff/dsc_top.limits.toml"
design = "build/eco/background/design.json"
patience = 4

# The design file and every source it names are made by make
# eco-background-sources from the released sources and eco/background/,
# the layout by make eco-background on the released routed top. Modes,
# port budgets, scan, crossings and decks are the top's (dsc_top.toml).
[files]
synth = "build/eco/background/synth/1_2_yosys.v"
odb   = "build/eco/background/dsc_top/results/ihp-sg13g2/dsc_top/base/6_final.odb"
gds   = "build/eco/background/dsc_top/results/ihp-sg13g2/dsc_top/base/6_final.gds"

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
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/top/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/top/bist.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports get 30% of their chain clock's period outside the block, and the
# BIST result the pixel stream's 5 ns.
[[timing.port]]
name       = "scan_*"
modes      = ["func", "bist", "shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name      = "mbist_*"
modes     = ["func", "bist", "shift"]
output_ns = [0.0, 5.0]

# In shift mode every clock runs at 40 ns and each interface keeps its
# functional budget.
[[timing.port]]
name      = "s_acq_*"
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name      = "m_pix_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL declares the ports and ties the outputs low"

# ----------------------------------------------------------------------------
# Registers that synthesis removed or merged
# ----------------------------------------------------------------------------
# The CORDIC's angle constants for iterations 0 and 1 are even (32768 and
# 19344) and the one for iteration 2 is odd, so the low bits of the angle
# registers are constants after the first cycles and synthesis removes them.
# Bit 0 after iteration 2 resets to 0 and then holds 1, as the config
# crossing's pix_running does, and synthesis keeps the two as one register.
# The rtl check pairs neither (run R12: 145 registers and 12 macro inputs
# behind them differ from free start states of the removed registers), so
# what they feed rests on the check's random runs from reset.
[[retimed]]
registers = ["u_config_cdc.pix_running", "u_cordic.g_iteration*.angle*"]
reason    = "synthesis removes the CORDIC's constant low angle bits and merges bit 0 after iteration 2 with pix_running (both reset to 0, then 1)"

# ----------------------------------------------------------------------------
# Crossings (interface specification, clocks and crossings)
# ----------------------------------------------------------------------------
# Synthesis merges equal registers: the pixel-running flag is kept as
# u_cordic.g_iteration[3].angle[0], and the idle register as
# u_kernel_table.idle_at_accept.
[[crossing]]
scheme = "synchroniser"
from   = ["u_acq_in.acq_error", "u_config_cdc.ack", "u_config_cdc.commit_pending",
          "u_config_cdc.transfer_id", "u_kernel_table.idle_at_accept",
          "u_mbist.mbist_done", "u_mbist.mbist_fail", "u_cordic.g_iteration[3].angle[0]"]
reason = "status levels into ring_clk and the request and acknowledge toggles of the configuration handshake each enter a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from   = ["pix_rst_n", "acq_rst_n", "ring_rst_n"]
to     = ["u_pix_reset_sync.stage", "u_acq_reset_sync.stage", "u_ring_reset_sync.stage"]
reason = "each reset is asserted asynchronously and released through a two-stage synchroniser in its own clock domain"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.transfer_tag", "u_config_cdc.transfer_kind",
          "u_config_cdc.transfer_addr", "u_config_cdc.transfer_data"]
reason = "the configuration payload is held from launch until the acknowledge returns, and pix_clk reads it only after the request toggle has passed its synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.result_done"]
reason = "the verdict is held once written, and ring_clk reads it only after the acknowledge toggle has passed its synchroniser"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Each partition instance is charged its own sign-off run's power over the
# virus window, the command's default for a hardened block, so that the
# top's drop counts the partitions' current too. The top's run therefore
# follows the partition's (Makefile, signoff-top), and make ir-total fails
# when a partition's charge in the top's IR run differs from that run's
# power by more than 0.1%. A typed figure went stale once: the top charged
# 28.04 mW while the partition drew 28.47 mW (run R21).

# ----------------------------------------------------------------------------
# Design rule decks
# ----------------------------------------------------------------------------
# The top has over 10,000 cells, so its drc runs the kit's main rules without
# the extra ones, as a release run does. With the extra rules, the top's decks
# had not ended after three hours (run R12).
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Start of the change
# ----------------------------------------------------------------------------
# The released routed top, as the clean build of release 1.1 left it. The
# change adds cells in free sites and reroutes only the nets that it
# touches, so no start cell may move or go.
[frozen]
start = "build/dsc_top/results/ihp-sg13g2/dsc_top/base/6_final.odb"
keep  = ["pins", "pin_order", "outline", "placement"]

# Expected size: four 16-bit registers with their load muxes, an address
# decode, one 16-bit select, the frame copy's two clock buffers and the
# buffers that keep the touched nets within the fanout limit, about 300
# cells (273 placed and 35 diodes in run R27, 312 placed with the repeaters
# of run R28). Rerouted nets are the touched ones, about 450, and up to
# half as many again that the detailed router rips up beside them or that
# antenna repair gives a diode (run R28: 591 rerouted for 409 touched).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 800
