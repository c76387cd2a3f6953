# ============================================================================
# eco.mk  Background level ECO on the released routed top
# ============================================================================

.PHONY: eco-background eco-background-synth

ECO_BACKGROUND_BUILD ?= build/eco/background
ECO_BACKGROUND_CORES ?= 4

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The released top's ORFS settings with the patched file list, for
# equivalence of the ECO netlist.
ECO_BACKGROUND_SYNTH      = $(ECO_BACKGROUND_BUILD)/synth
ECO_BACKGROUND_SYNTH_WORK = $(ECO_BACKGROUND_BUILD)/synth_flow
ECO_BACKGROUND_SYNTH_OUT  = $(ECO_BACKGROUND_SYNTH_WORK)/results/ihp-sg13g2/dsc_top/base/1_2_yosys.v

$(ECO_BACKGROUND_SYNTH)/1_2_yosys.v: $(ECO_BACKGROUND_BUILD)/sources.done $(TOP_CONFIG)
	rm -rf $(ECO_BACKGROUND_SYNTH_WORK)
	TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
	  WORK_HOME=$(ECO_BACKGROUND_SYNTH_WORK) NUM_CORES=$(ECO_BACKGROUND_CORES) \
	  VERILOG_FILES="$$(ls $(ECO_BACKGROUND_BUILD)/rtl/*.sv | sort | tr '\n' ' ')" \
	  $(ECO_BACKGROUND_SYNTH_OUT)
	mkdir -p $(ECO_BACKGROUND_SYNTH)
	cp $(ECO_BACKGROUND_SYNTH_OUT) $@

eco-background-synth: $(ECO_BACKGROUND_SYNTH)/1_2_yosys.v

# ----------------------------------------------------------------------------
# ECO stage on a copy of the released routed top
# ----------------------------------------------------------------------------
# The stage writes 6_1_fill.odb of its own work area, and the flow's finish
# makes 6_final.odb, 6_final.v and the merged 6_final.gds from it.
ECO_BACKGROUND_WORK    = $(ECO_BACKGROUND_BUILD)/dsc_top
ECO_BACKGROUND_RESULTS = $(ECO_BACKGROUND_WORK)/results/ihp-sg13g2/dsc_top/base
ECO_BACKGROUND_ORFS    = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                         DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_BACKGROUND_WORK) \
                         NUM_CORES=$(ECO_BACKGROUND_CORES)

ECO_BACKGROUND_SCRIPTS = eco/background/eco.tcl flow/top/eco_layout.tcl flow/top/eco_route.tcl \
                         flow/top/clock_arrivals.tcl flow/top/fastroute.tcl flow/common/scan_util.tcl

$(ECO_BACKGROUND_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_route.odb
	mkdir -p $(ECO_BACKGROUND_RESULTS)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(ECO_BACKGROUND_RESULTS)/

$(ECO_BACKGROUND_RESULTS)/6_1_fill.odb: $(ECO_BACKGROUND_RESULTS)/5_route.odb $(ECO_BACKGROUND_SCRIPTS) \
                                        $(ECO_BACKGROUND_SYNTH)/1_2_yosys.v $(TOP_CONFIG)
	$(ECO_BACKGROUND_ORFS) run RUN_SCRIPT=eco/background/eco.tcl RUN_LOG_NAME_STEM=6_0_background
	cp $(ECO_BACKGROUND_RESULTS)/5_route.sdc $(ECO_BACKGROUND_RESULTS)/6_1_fill.sdc

$(ECO_BACKGROUND_RESULTS)/6_final.gds: $(ECO_BACKGROUND_RESULTS)/6_1_fill.odb
	$(ECO_BACKGROUND_ORFS) do-6_final.sdc do-6_report do-gds

eco-background: $(ECO_BACKGROUND_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Extraction, slack and clock arrivals of the ECO layout
# ----------------------------------------------------------------------------
# The top's own scripts on the ECO's work area: per-corner parasitics as
# the final stage has them, slack per mode, clock and corner, and the
# pixel clock's arrivals by branch against the leaf window.
.PHONY: eco-background-report

$(ECO_BACKGROUND_RESULTS)/6_final_slow.spef: $(ECO_BACKGROUND_RESULTS)/6_final.gds flow/common/extract.tcl
	$(ECO_BACKGROUND_ORFS) run RUN_SCRIPT=flow/common/extract.tcl \
	  RUN_LOG_NAME_STEM=extract EXTRACT_STAGE=6_final

eco-background-report: $(ECO_BACKGROUND_RESULTS)/6_final_slow.spef
	$(ECO_BACKGROUND_ORFS) run RUN_SCRIPT=flow/top/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_report_6_final REPORT_STAGE=6_final
	$(ECO_BACKGROUND_ORFS) run RUN_SCRIPT=flow/top/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report_6_final CLOCK_STAGE=6_final

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------
# The base's own checks with the top's views taken from the ECO: its work
# area, its sign-off run (the flat checks find a level's sign-off views by
# the design's name, so a folder of links names the ECO's run dsc_top), and
# its power for the IR sums. The partition is the release's.
.PHONY: eco-background-checks

ECO_BACKGROUND_SIGNOFF = build/signoff/dsc_top_background
ECO_BACKGROUND_VIEWS   = $(ECO_BACKGROUND_BUILD)/signoff_views
ECO_BACKGROUND_TESTS   = $(ECO_BACKGROUND_BUILD)/tests

eco-background-checks:
	test -f $(ECO_BACKGROUND_SIGNOFF)/report.json || { echo "missing $(ECO_BACKGROUND_SIGNOFF)/report.json"; exit 1; }
	mkdir -p $(ECO_BACKGROUND_VIEWS)
	ln -sfn $(abspath $(ECO_BACKGROUND_SIGNOFF)) $(ECO_BACKGROUND_VIEWS)/dsc_top
	ln -sfn $(abspath build/signoff/dsc_partition) $(ECO_BACKGROUND_VIEWS)/dsc_partition
	$(MAKE) --no-print-directory flat-timing clock-insertion FLAT_SIGNOFF=$(ECO_BACKGROUND_VIEWS) \
	  FLAT_TOP_RESULTS=$(ECO_BACKGROUND_RESULTS) FLAT_BUILD=$(ECO_BACKGROUND_BUILD)/flat
	$(MAKE) --no-print-directory scan-shift mbist-flat TESTS_BUILD=$(ECO_BACKGROUND_TESTS) \
	  SCAN_TOP_NETLIST=$(ECO_BACKGROUND_RESULTS)/6_final.v MBIST_TOP_NETLIST=$(ECO_BACKGROUND_RESULTS)/6_final.v
	$(MAKE) --no-print-directory xcheck TESTS_BUILD=$(ECO_BACKGROUND_TESTS) \
	  XCHECK_NETLIST=$(ECO_BACKGROUND_RESULTS)/6_final.v XCHECK_PARTITION_NETLIST=$(PARTITION_RESULTS)/6_final.v
	$(MAKE) --no-print-directory ir-total IR_TOTAL_TOP=$(ECO_BACKGROUND_SIGNOFF)
	$(MAKE) --no-print-directory ir-untied IR_UNTIED_BUILD=$(ECO_BACKGROUND_TESTS)/ir_untied \
	  IR_UNTIED_TOP_ODB=$(ECO_BACKGROUND_RESULTS)/6_final.odb \
	  IR_UNTIED_TOP_POWER=$(ECO_BACKGROUND_SIGNOFF)/power/instances.tsv
