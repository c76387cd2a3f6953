# ============================================================================
# top.mk  ORFS build of the dsc_top level
# ============================================================================

TOP_CONFIG  = flow/top/config.mk
TOP_WORK    = build/dsc_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/dsc_top/base
TOP_CORES  ?= 8

# The flow's own make runs one stage at a time (-j1), also under make -j.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES)

.PHONY: top-eco-net-names top-netlist top-synth top-floorplan top-place top-check-floorplan top-trial-route \
        top-image top-cts top-clock-report top-grt top-route top-finish top-all \
        top-extract top-abstract top-report top-eco top-image-final \
        top-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The netlist alone needs no partition views, so checks can run on it early
top-netlist:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

# From synthesis on, the flow reads the partition's final views.
top-synth: partition-abstract
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-grt: top-cts
	$(TOP_ORFS) grt

top-route: top-grt
	$(TOP_ORFS) route

# Post-route ECO on extracted parasitics: hold and design rules, as a stage
# of its own between the filled route and the final stage. Only the nets it
# touches are routed again. The trim stage below reads its database.
TOP_ECO_SCRIPTS = flow/top/eco_timing.tcl flow/top/eco_layout.tcl flow/top/eco_route.tcl flow/top/port_buffers.tcl \
                  flow/top/clock_arrivals.tcl flow/top/supply_bars.tcl

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_ECO_SCRIPTS) $(TOP_CONFIG)
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  EXTRACT_STAGE=5_3_fillcell
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco

# The pixel clock's leaf window measured again on the routed stage and
# trimmed (flow/top/window_trim.tcl). Its database replaces 5_route.odb.
TOP_TRIM_SCRIPTS = flow/top/window_trim.tcl flow/top/eco_layout.tcl flow/top/eco_route.tcl \
                   flow/top/clock_arrivals.tcl

$(TOP_RESULTS)/5_5_trim.odb: $(TOP_RESULTS)/5_4_eco.odb $(TOP_TRIM_SCRIPTS) $(TOP_CONFIG)
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/extract.tcl RUN_LOG_NAME_STEM=5_5_trim_extract \
	  EXTRACT_STAGE=5_4_eco
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/window_trim.tcl RUN_LOG_NAME_STEM=5_5_trim
	cp $@ $(TOP_RESULTS)/5_route.odb

top-eco: top-route
	$(MAKE) --no-print-directory -f Makefile $(TOP_RESULTS)/5_5_trim.odb

# Called only when the post-route stage or the partition's GDS is newer than
# the top's GDS, as for the partition
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(PARTITION_RESULTS)/6_final.gds
	$(TOP_ORFS) finish

top-finish: top-eco
	$(MAKE) --no-print-directory -f Makefile $(TOP_RESULTS)/6_final.gds

# Net names of the first routed build, see the script
top-eco-net-names:
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/eco_net_names.tcl RUN_LOG_NAME_STEM=eco_net_names

# Parasitics of the routed top per corner, as for the partition
$(TOP_RESULTS)/6_final_slow.spef: $(TOP_RESULTS)/6_final.odb flow/common/extract.tcl
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/extract.tcl \
	  RUN_LOG_NAME_STEM=extract EXTRACT_STAGE=6_final

top-extract: top-finish
	$(MAKE) --no-print-directory -f Makefile $(TOP_RESULTS)/6_final_slow.spef

# LEF and Liberty of the top for chip integration, one session a corner.
# Argument: the flow's make of the work area.
top_abstract = for corner in fast typ slow; do \
                 $(1) run RUN_SCRIPT=flow/top/abstract.tcl \
                   RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner || exit 1; \
               done

$(TOP_RESULTS)/dsc_top_slow.lib: $(TOP_RESULTS)/6_final_slow.spef \
                                 flow/top/abstract.tcl flow/top/abstract.sdc \
                                 flow/top/clock_tree_paths.tcl
	$(call top_abstract,$(TOP_ORFS))

top-abstract: top-extract
	$(MAKE) --no-print-directory -f Makefile $(TOP_RESULTS)/dsc_top_slow.lib

# Slack per mode, clock and corner of a stage (6_final on extraction)
TOP_REPORT_STAGE ?= 6_final

top-report: top-extract
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_report_$(TOP_REPORT_STAGE) REPORT_STAGE=$(TOP_REPORT_STAGE)

top-all: top-abstract top-report top-image-final

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
# The shared check covers utilisation, macros, pins, supply, layers and
# chains. The outline check adds the partition row, channels and taps.
top-check-floorplan: top-place
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/check_outline.tcl \
	  RUN_LOG_NAME_STEM=check_outline

top-trial-route: top-place
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/trial_route.tcl \
	  RUN_LOG_NAME_STEM=trial_route

# Pixel clock arrivals by branch, at 4_cts or a later stage (5_1_grt)
TOP_CLOCK_STAGE ?= 4_cts

top-clock-report: top-cts
	$(TOP_ORFS) run RUN_SCRIPT=flow/top/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report_$(TOP_CLOCK_STAGE) CLOCK_STAGE=$(TOP_CLOCK_STAGE)

top-image: top-place
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/save_image.tcl \
	  RUN_LOG_NAME_STEM=save_image \
	  IMAGE_ODB=$(TOP_RESULTS)/3_place.odb \
	  IMAGE_FILE=$(TOP_WORK)/dsc_top_place.png

TOP_IMAGE ?= $(TOP_WORK)/dsc_top.png

top-image-final: top-finish
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/save_image.tcl \
	  RUN_LOG_NAME_STEM=save_image_final \
	  IMAGE_ODB=$(TOP_RESULTS)/6_final.odb \
	  IMAGE_FILE=$(TOP_IMAGE)

top-clean:
	rm -rf $(TOP_WORK)
