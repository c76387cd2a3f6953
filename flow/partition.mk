#==============================================================================
# partition.mk : dsc_partition build stages through ORFS
#==============================================================================

PARTITION_CONFIG  = flow/partition/config.mk
PARTITION_WORK    = build/dsc_partition
PARTITION_RESULTS = $(PARTITION_WORK)/results/ihp-sg13g2/dsc_partition/base
PARTITION_CORES  ?= 8

# The flow's own make runs one stage at a time (-j1), also under make -j.
PARTITION_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(PARTITION_CONFIG) \
                 WORK_HOME=$(PARTITION_WORK) \
                 NUM_CORES=$(PARTITION_CORES)

.PHONY: partition-synth partition-floorplan partition-place partition-cts \
        partition-grt partition-route partition-final partition-extract \
        partition-abstract partition-report \
        partition-image partition-image-final partition-signoff partition-all \
        partition-check-floorplan partition-check-floorplan-bad check-floorplan

check-floorplan: partition-check-floorplan partition-check-floorplan-bad

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

partition-synth:
	$(PARTITION_ORFS) synth

partition-floorplan: partition-synth
	$(PARTITION_ORFS) floorplan

partition-place: partition-floorplan
	$(PARTITION_ORFS) place

partition-cts: partition-place
	$(PARTITION_ORFS) cts

# Global routing is a stage of its own, so that congestion and timing can be
# judged before detailed routing starts.
partition-grt: partition-cts
	$(PARTITION_ORFS) grt

partition-route: partition-grt
	$(PARTITION_ORFS) route

# The flow's GDS merge has a phony prerequisite, so its finish step writes
# the GDS again on every call, with new timestamps and so a new checksum. It
# is called only when the routed partition is newer than its GDS.
$(PARTITION_RESULTS)/6_final.gds: $(PARTITION_RESULTS)/5_route.odb
	$(PARTITION_ORFS) finish

partition-final: partition-route
	$(MAKE) --no-print-directory -f Makefile $(PARTITION_RESULTS)/6_final.gds

# Extraction and views are files of their own, made again only when the
# routed partition or their scripts change. A later make handoff then reads
# the files that the sign-off run read, and the top is not rebuilt.
$(PARTITION_RESULTS)/6_final_slow.spef: $(PARTITION_RESULTS)/6_final.odb flow/common/extract.tcl
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/extract.tcl \
	  RUN_LOG_NAME_STEM=extract EXTRACT_STAGE=6_final

partition-extract: partition-final
	$(MAKE) --no-print-directory -f Makefile $(PARTITION_RESULTS)/6_final_slow.spef

partition-all: partition-abstract partition-report partition-image-final

#------------------------------------------------------------------------------
# Floorplan and scan check
#------------------------------------------------------------------------------

partition-check-floorplan: partition-place
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan

# A bank turned to R0 in the south row must fail the orientation rule.
partition-check-floorplan-bad: partition-place
	$(PARTITION_ORFS) run RUN_SCRIPT=tests/cases/floorplan_bad/flip_bank.tcl \
	  RUN_LOG_NAME_STEM=floorplan_bad
	if $(PARTITION_ORFS) run RUN_SCRIPT=flow/common/check_floorplan.tcl \
	     RUN_LOG_NAME_STEM=check_floorplan_bad \
	     CHECK_ODB=$(PARTITION_RESULTS)/floorplan_bad.odb \
	     > $(PARTITION_WORK)/check_floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a bad database"; exit 1; \
	fi
	grep -q "^FAIL *macro orientation" $(PARTITION_WORK)/check_floorplan_bad.log
	@echo "floorplan check failed on the bad database, as it must"

#------------------------------------------------------------------------------
# Layout picture
#------------------------------------------------------------------------------

partition-image: partition-place
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/save_image.tcl \
	  RUN_LOG_NAME_STEM=save_image \
	  IMAGE_ODB=$(PARTITION_RESULTS)/3_place.odb \
	  IMAGE_FILE=$(PARTITION_WORK)/dsc_partition_place.png

PARTITION_IMAGE ?= $(PARTITION_WORK)/dsc_partition.png

partition-image-final: partition-final
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/common/save_image.tcl \
	  RUN_LOG_NAME_STEM=save_image_final \
	  IMAGE_ODB=$(PARTITION_RESULTS)/6_final.odb \
	  IMAGE_FILE=$(PARTITION_IMAGE)

#------------------------------------------------------------------------------
# Abstract views
#------------------------------------------------------------------------------

# One session per corner, fast first, so that no view carries another
# corner's clock-to-output. The slow session also writes the LEF.
PARTITION_ABSTRACT = for corner in fast typ slow; do \
	  $(PARTITION_ORFS) run RUN_SCRIPT=flow/partition/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner \
	    ABSTRACT_SOURCE=$(1) || exit 1; \
	done

# Views from the extracted layout. The slow view is written last.
$(PARTITION_RESULTS)/dsc_partition_slow.lib: $(PARTITION_RESULTS)/6_final_slow.spef \
                                             flow/partition/abstract.tcl flow/partition/abstract.sdc \
                                             flow/partition/period.sdc
	$(call PARTITION_ABSTRACT,6_final)

partition-abstract: partition-extract
	$(MAKE) --no-print-directory -f Makefile $(PARTITION_RESULTS)/dsc_partition_slow.lib

#------------------------------------------------------------------------------
# Stage reports
#------------------------------------------------------------------------------

# Slack per clock and corner, clock insertion from the pins, hold cells
PARTITION_REPORT = $(PARTITION_ORFS) run RUN_SCRIPT=flow/partition/stage_report.tcl \
	  RUN_LOG_NAME_STEM=report_$(1) REPORT_STAGE=$(1)

partition-report: partition-extract
	$(call PARTITION_REPORT,4_cts)
	$(call PARTITION_REPORT,5_1_grt)
	$(call PARTITION_REPORT,6_final)

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

partition-signoff: partition-abstract
	$(SIGNOFF) run signoff/dsc_partition.toml -j $(JOBS) $(SIGNOFF_FLAGS) \
	  --out build/signoff/dsc_partition
