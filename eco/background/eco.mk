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
	ECO_SYNTH_NETLIST=$(abspath $(ECO_BACKGROUND_SYNTH)/1_2_yosys.v) \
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
.PHONY: eco-background-checks eco-background-views

ECO_BACKGROUND_SIGNOFF = build/signoff/dsc_top_background
ECO_BACKGROUND_VIEWS   = $(ECO_BACKGROUND_BUILD)/signoff_views
ECO_BACKGROUND_TESTS   = $(ECO_BACKGROUND_BUILD)/tests

eco-background-views:
	test -f $(ECO_BACKGROUND_SIGNOFF)/report.json || { echo "missing $(ECO_BACKGROUND_SIGNOFF)/report.json"; exit 1; }
	mkdir -p $(ECO_BACKGROUND_VIEWS)
	ln -sfn $(abspath $(ECO_BACKGROUND_SIGNOFF)) $(ECO_BACKGROUND_VIEWS)/dsc_top
	ln -sfn $(abspath build/signoff/dsc_partition) $(ECO_BACKGROUND_VIEWS)/dsc_partition

eco-background-checks: eco-background-views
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

# ----------------------------------------------------------------------------
# Views of the ECO top
# ----------------------------------------------------------------------------
# LEF and Liberty for chip integration, one session a corner, from the
# ECO's own extraction, as the base top has them.
.PHONY: eco-background-all signoff-background signoff-background-checks release-signoff-background \
        handoff-background

$(ECO_BACKGROUND_RESULTS)/dsc_top_slow.lib: $(ECO_BACKGROUND_RESULTS)/6_final_slow.spef \
                                            flow/top/abstract.tcl flow/top/abstract.sdc
	$(call top_abstract,$(ECO_BACKGROUND_ORFS))

# The base top is finished first: its routed database is the ECO's start,
# and a clean build has no such file when make reads the rules.
eco-background-all: top-all
	$(MAKE) --no-print-directory $(ECO_BACKGROUND_RESULTS)/dsc_top_slow.lib
	$(MAKE) --no-print-directory eco-background-report

# ----------------------------------------------------------------------------
# Sign-off of the ECO top
# ----------------------------------------------------------------------------
# After the base top's run, never beside it (two top runs side by side ran
# out of memory in run R22). The partition is the release's, charged at its
# own run's power as for the base top.
signoff-background: eco-background-all signoff-top
	$(SIGNOFF) run signoff/dsc_top_background.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(ECO_BACKGROUND_SIGNOFF)

# The own checks of the ECO layout follow those of the base.
signoff-background-checks: signoff-background signoff-own-checks
	$(MAKE) --no-print-directory eco-background-checks

release-signoff-background:
	$(SIGNOFF) run signoff/dsc_top_background.toml -j $(JOBS) --release --out $(ECO_BACKGROUND_SIGNOFF).release

# ----------------------------------------------------------------------------
# Hand-off of the ECO top
# ----------------------------------------------------------------------------
# The base's collection with the top's work area, sign-off views and
# reports taken from the ECO, in a folder of its own beside the base's. The
# partition's views are the release's and are collected again, so that the
# folder holds a whole set.
handoff-background: eco-background-all eco-background-views
	$(MAKE) --no-print-directory handoff-collect HANDOFF=$(HANDOFF)/background \
	  HANDOFF_TOP_RESULTS=$(ECO_BACKGROUND_RESULTS) HANDOFF_TOP_ORFS="$(ECO_BACKGROUND_ORFS)" \
	  HANDOFF_SIGNOFF=$(ECO_BACKGROUND_VIEWS)

# ----------------------------------------------------------------------------
# Picture of the ECO's area
# ----------------------------------------------------------------------------
# The routed layout over the new cells' box, each new cell marked by class
# (eco_image.tcl, eco_image.py). ECO_BACKGROUND_IMAGE_TITLE names the run.
.PHONY: eco-background-image

ECO_BACKGROUND_IMAGE       ?= $(ECO_BACKGROUND_WORK)/eco_background.png
ECO_BACKGROUND_IMAGE_TITLE ?= Background ECO: new cells on the routed top

eco-background-image: $(ECO_BACKGROUND_RESULTS)/6_final.gds eco/background/eco_image.tcl eco/background/eco_image.py
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(ECO_BACKGROUND_RESULTS)/6_final.odb \
	  ECO_REPORT=$(ECO_BACKGROUND_WORK)/reports/ihp-sg13g2/dsc_top/base/background_eco.rpt \
	  IMAGE_FILE=$(ECO_BACKGROUND_WORK)/eco_layout.png IMAGE_CELLS=$(ECO_BACKGROUND_WORK)/eco_cells.csv \
	  openroad -no_splash -no_init -threads 1 -exit eco/background/eco_image.tcl
	$(PYTHON) eco/background/eco_image.py --layout $(ECO_BACKGROUND_WORK)/eco_layout.png \
	  --cells $(ECO_BACKGROUND_WORK)/eco_cells.csv --title "$(ECO_BACKGROUND_IMAGE_TITLE)" \
	  --out $(ECO_BACKGROUND_IMAGE)
