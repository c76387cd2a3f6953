# ============================================================================
# config.mk  ORFS settings of the dsc_top level
# ============================================================================

export DESIGN_NAME = dsc_top
export PLATFORM    = ihp-sg13g2

TOP_FLOW_DIR    = flow/top
SRAM_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PARTITION_VIEWS ?= build/dsc_partition/results/ihp-sg13g2/dsc_partition/base

FIFO_MACRO  = RM_IHPSG13_2P_512x32_c2_bm_bist
TABLE_MACRO = RM_IHPSG13_1P_64x64_c2_bm_bist
BANK_MACRO  = RM_IHPSG13_2P_1024x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------
export VERILOG_FILES      = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = dsc_partition
export SDC_FILE           = $(TOP_FLOW_DIR)/flow.sdc

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(FIFO_MACRO).lef \
                         $(SRAM_DIR)/lef/$(TABLE_MACRO).lef \
                         $(PARTITION_VIEWS)/dsc_partition.lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(FIFO_MACRO).gds \
                         $(SRAM_DIR)/gds/$(TABLE_MACRO).gds \
                         $(PARTITION_VIEWS)/6_final.gds

export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(FIFO_MACRO)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(TABLE_MACRO)_slow_1p08V_125C.lib \
                              $(PARTITION_VIEWS)/dsc_partition_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(FIFO_MACRO)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(TABLE_MACRO)_fast_1p32V_m55C.lib \
                              $(PARTITION_VIEWS)/dsc_partition_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(FIFO_MACRO)_typ_1p20V_25C.lib \
                              $(SRAM_DIR)/lib/$(TABLE_MACRO)_typ_1p20V_25C.lib \
                              $(PARTITION_VIEWS)/dsc_partition_typ.lib

# Yosys maps against the slow corner, where the design signs off. The
# partition stays out of its libraries so that the RTL black box defines it,
# but the bank macro is listed because the partition's wrapper still has to
# elaborate.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/$(FIFO_MACRO)_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/$(TABLE_MACRO)_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib

# The stock metrics reports take minutes a stage at this size, and the
# stage figures come from the project's own reports.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ABC_AREA               = 1
export PIX_PERIOD            ?= 10.0
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk 'BEGIN { printf "%d", $(PIX_PERIOD) * 1000 + 0.5 }')
export REMOVE_ABC_BUFFERS     = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core is as wide as four 1560 um partitions, three 24 um channels and
# two 24 um edge margins, and the height gives an outline of 2.5:1. Core
# edges sit on the 0.48 um site grid and two rows inside the die.
export DIE_AREA  = 0 0 6369.6 2547.72
export CORE_AREA = 4.8 7.56 6364.8 2540.16

export MAKE_TRACKS         = flow/common/tracks.tcl
export FASTROUTE_TCL       = $(TOP_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS      = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/supply_taps.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY = 0.55

# The strip holds about 5% of the core in cells and routes with room to
# spare, but the routability loop chases local hot spots for 16 rounds
# without reaching its target and nearly triples the placement time.
export GPL_ROUTABILITY_DRIVEN = 0

# The top's own chains, as scan port bit and clock. The partitions' chains
# (bits 0 to 15) pass straight through to their ports.
export SCAN_CHAINS           = 16 pix_clk 17 pix_clk 18 pix_clk 19 pix_clk \
                               20 pix_clk 21 pix_clk 22 acq_clk 23 ring_clk
export SCAN_CHAIN_MAX        = 1000
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl

# After global placement, each partition output with a load farther than
# this (um) from its pin gets a buffer beside the pin (long nets that
# cannot be repaired by sizing; see flow/top/post_global_place.tcl).
export TOP_PARTITION_REACH = 300

# Margins (%) of the design-rule repair before routing (placement, global
# route). The global-route estimate, which that repair reads, gives nets of
# 0.5 to 2 mm a median 1.15 to 1.38 times less capacitance than the sign-off
# extraction (p90 2.4 to 2.5 times, run R22, section 3). With no margin, the
# post-route stage of R22 added 264 slew and capacitance buffers at its own
# margin of 40% on the same estimate, and buffered 134 SRAM inputs whose
# drivers met the limit on the estimate but not on the extracted wires
# (0.24 to 0.66 ns on the placement estimate, 100 of them above 60% of the
# limit). The same 40% is used here, so that these repairs are made before
# routing; the post-route stage keeps its own margins for what is left.
export SLEW_MARGIN = 40
export CAP_MARGIN  = 40

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
# Liberty allows a fanout of 8, clock nets included.
export CTS_CLUSTER_SIZE   = 8
export CTS_BUF_DISTANCE   = 100
export HOLD_SLACK_MARGIN  = 0.05

# Register clock pins that the tree leaves farther than ECO_CLOCK_PIN_REACH
# from their driver are grouped, within this half perimeter (um) and at
# most 8 to a group, and each group gets one buffer (flow/top/clock_groups.tcl).
export CLOCK_GROUP_SPAN = 100

# The pixel trunk is built by hand before the tree builder runs, with its
# spine at this height (um) in the strip.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export PIX_TRUNK_Y = 720

# Every pixel clock sink at both levels lands in this window at the slow
# corner before derate (ns). The partition's sinks sit its internal latency
# behind its pix_clk pin, taken from the clock tree path arcs of its slow
# view, and the top's branches are padded to meet them.
export PIX_SINK_EARLIEST = 3.6
export PIX_SINK_LATEST   = 4.2

# The post-route stage keeps the sinks this far (ns) inside the window's
# ends. Routing again moved the partitions' pix_clk pins 0.08 to 0.24 ns
# later than the stage's estimate on the layouts of runs R13 and R14, so
# the stage adds PIX_PARTITION_LATE_ERROR (ns) to its latest partition sink.
# On run R15 the latest partition sink of the flat clock-insertion check
# came 0.218 ns after the stage's estimate without that addition.
# The specification's closure margin is 20 ps at each end of the window at
# sign-off; the stage's estimate of the ends was within 10 ps of the flat
# check on R16, so it keeps 35 ps at both ends.
export PIX_WINDOW_MARGIN        = 0.035
export PIX_PARTITION_LATE_ERROR = 0.22

# The routed post-route stage is measured again and trimmed with pads of
# this delay (ns, sg13g2_buf_2 in place at slow), centred on the window's
# middle less the shift (ns) by which sign-off's extraction reads the
# window later than the flow's (flow/top/window_trim.tcl). That shift
# follows the layout: the flat check on the sign-off extraction read the
# window's ends 0.075 and 0.081 ns after the stage's estimate on run R22's
# layout, and 0.007 and 0.009 ns after it on run R38's. The stage
# therefore centres the window on the flow's own extraction.
export PIX_PAD_DELAY     = 0.11
export PIX_SIGNOFF_SHIFT = 0

# Inputs whose nearest load lies farther than this (um) from the pin get a
# buffer beside the pin (antenna rules), after global placement and again
# in the post-route stage (flow/top/port_buffers.tcl).
export ECO_PORT_REACH = 100

# Register clock pins whose clock driver lies farther than this (um) away
# get a buffer: after the tree is built, one for each group of such pins
# (flow/top/clock_groups.tcl), and in the post-route stage one for each pin
# that is still that far away or has a slow edge (flow/top/eco_timing.tcl).
export ECO_CLOCK_PIN_REACH = 300

# Drivers whose load on the extracted wires exceeds their capacitance limit
# less this margin (%) are sized up. On run R15 two drivers went from 299 fF
# on the stage's extraction to 312 fF (limit 300 fF) after routing again.
# On R16 the worst net at sign-off (place9288, 295 fF of 300 fF) had 27%
# more wire capacitance than on the stage's extraction, and on the trial
# stage before R19 one net had 43% more (357 fF to 511 fF). The closure
# margin is 90% of the limit at sign-off, and R19 (sizing above 70%) left
# three drivers between 90% and 93%, so drivers above 55% are sized.
export ECO_CAP_SIZE_MARGIN = 45

# Margins (%) of the post-route design-rule repair, first on the extracted
# wires and then on the placement estimate (see flow/top/eco_timing.tcl).
# With 25% on the estimate alone, four pins on long nets from the
# partitions were still 2.6% over the slew limit after routing, two SRAM
# data pins 1.8% and two drivers 5% over the capacitance limit (run R13).
export ECO_SPEF_MARGIN = 10
export ECO_SLEW_MARGIN = 40
export ECO_CAP_MARGIN  = 40

# Partition outputs whose slowest load sees more than this slew (ns, slow
# corner, extracted wires) are buffered beside their pin. On R13, 33 outputs
# were above 1.5 ns and the worst at 2.57 ns against 2.51 ns.
export ECO_PARTITION_SLEW = 1.5

# SRAM inputs whose slew exceeds this (ns, slow corner, extracted wires) get
# a buffer beside them; the SRAMs' limit is 0.595 ns. On the layout of the
# first stage of R14, 13 data pins of the two table SRAMs were above 0.45 ns.
# On R16 a range-table data pin below 0.45 ns here reached 0.572 ns at
# sign-off (96% of the limit) after routing again; the closure margin is
# 90% (0.536 ns), so pins above 0.35 ns are buffered.
export ECO_MACRO_PIN_SLEW = 0.35

# Hold margin (ns) of the stage's repair on the extracted wires. The
# closure margin is +20 ps at the fast corner at sign-off; on R16 the stage
# read +52 ps where sign-off read +3.5 ps (see flow/top/eco_timing.tcl).
export ECO_HOLD_MARGIN = 0.10

# Setup margin (ns) of the post-route sizing, wide enough for the recovery
# miss that sign-off found and the flow's report did not show (run R12).
export ECO_SETUP_MARGIN = 0.6

# Port budgets count from the built tree, so the SDC is read again after CTS.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_SDC                = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/partition_antennas.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl

# Decap cells break Metal1 spacing when they fill gaps after routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
export FLOORPLAN_RULES = $(TOP_FLOW_DIR)/floorplan_rules.tcl

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's OpenRCX rules, for the per-corner parasitics of the routed top
export EXTRACT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
