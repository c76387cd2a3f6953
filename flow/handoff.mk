# ============================================================================
# handoff.mk  Hand-off views and reports of both levels
# ============================================================================

.PHONY: handoff handoff-collect handoff-views handoff-netlists handoff-sdc \
        handoff-reports handoff-partition-reports handoff-top-timing \
        handoff-top-clock handoff-flat-reports handoff-manifest handoff-verdicts handoff-excerpt \
        handoff-bad handoff-sdc-bad

HANDOFF       ?= build/handoff
HANDOFF_CORES ?= 2

HANDOFF_PARTITION_RESULTS ?= $(PARTITION_RESULTS)
HANDOFF_TOP_RESULTS       ?= $(TOP_RESULTS)
HANDOFF_SIGNOFF           ?= build/signoff
HANDOFF_PARTITION_ORFS    ?= $(PARTITION_ORFS)
HANDOFF_TOP_ORFS          ?= $(TOP_ORFS)

HANDOFF_LEVELS  = dsc_partition dsc_top
HANDOFF_MODES   = func shift bist
HANDOFF_CORNERS = slow typ fast

# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------
# The build targets rerun the flow's extraction and views, so the
# collection is a target of its own that only reads finished results.
handoff: partition-abstract top-all
	$(MAKE) --no-print-directory handoff-collect HANDOFF=$(HANDOFF)

# A flat check that fails still leaves its report, so the manifest is
# written first and the verdicts fail the target after it.
handoff-collect: handoff-views handoff-netlists handoff-sdc handoff-reports
	$(MAKE) --no-print-directory handoff-manifest HANDOFF=$(HANDOFF)
	$(MAKE) --no-print-directory handoff-verdicts HANDOFF=$(HANDOFF)

# ----------------------------------------------------------------------------
# Layout, abstract, timing and parasitic views
# ----------------------------------------------------------------------------
handoff-views:
	flow/common/collect_views.sh dsc_partition $(HANDOFF_PARTITION_RESULTS) $(HANDOFF)/dsc_partition
	flow/common/collect_views.sh dsc_top $(HANDOFF_TOP_RESULTS) $(HANDOFF)/dsc_top

# The flow's 6_final.v leaves out the antenna diodes that the SPEF routes
# through, so the netlists are the ones flat timing writes from 6_final.odb.
HANDOFF_FLAT     = FLAT_BUILD=$(HANDOFF)/reports/flat FLAT_NETLISTS=$(HANDOFF)/netlists \
                   FLAT_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) FLAT_SIGNOFF=$(HANDOFF_SIGNOFF) \
                   FLAT_PARTITION_RESULTS=$(HANDOFF_PARTITION_RESULTS)
HANDOFF_NETLISTS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/netlists/$(level).v)

handoff-netlists:
	$(MAKE) --no-print-directory $(HANDOFF_FLAT) $(HANDOFF_NETLISTS)
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level && cp $(HANDOFF)/netlists/$$level.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	done

# ----------------------------------------------------------------------------
# Constraints per mode
# ----------------------------------------------------------------------------
# The flow's make of one level, with logs and scratch files in the hand-off
# folder, so that the level's own folders are only read.
# Arguments: PARTITION or TOP, log folder.
handoff_orfs = $(HANDOFF_$(1)_ORFS) NUM_CORES=$(HANDOFF_CORES) LOG_DIR=$(2) \
               OBJECTS_DIR=$(HANDOFF)/scratch REPORTS_DIR=$(HANDOFF)/scratch

HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES), \
                $(HANDOFF)/dsc_partition/dsc_partition_$(mode).sdc $(HANDOFF)/dsc_top/dsc_top_$(mode).sdc)

handoff-sdc: $(HANDOFF_SDC)

$(HANDOFF)/dsc_partition/dsc_partition_%.sdc: $(HANDOFF_PARTITION_RESULTS)/6_final_slow.spef \
                                              flow/partition/%.sdc flow/partition/partition.sdc
	$(call handoff_orfs,PARTITION,$(HANDOFF)/logs/dsc_partition) run \
	  RUN_SCRIPT=flow/common/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* \
	  SDC_SOURCE=flow/partition/$*.sdc SDC_OUTPUT=$@

$(HANDOFF)/dsc_top/dsc_top_%.sdc: $(HANDOFF_TOP_RESULTS)/6_final_slow.spef \
                                  flow/top/%.sdc flow/top/common.sdc
	$(call handoff_orfs,TOP,$(HANDOFF)/logs/dsc_top) run \
	  RUN_SCRIPT=flow/common/mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* \
	  SDC_SOURCE=flow/top/$*.sdc SDC_OUTPUT=$@

# ----------------------------------------------------------------------------
# Timing and clock reports, every mode
# ----------------------------------------------------------------------------
HANDOFF_REPORTS = $(HANDOFF)/reports

handoff-reports: handoff-partition-reports handoff-top-timing handoff-top-clock handoff-flat-reports

handoff-partition-reports:
	rm -f $(HANDOFF_REPORTS)/dsc_partition/*.log
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_orfs,PARTITION,$(HANDOFF_REPORTS)/dsc_partition) run \
	    RUN_SCRIPT=flow/partition/stage_report.tcl RUN_LOG_NAME_STEM=$$mode \
	    REPORT_STAGE=6_final PARTITION_SDC=flow/partition/$$mode.sdc || exit 1; \
	done

handoff-top-timing:
	rm -f $(HANDOFF_REPORTS)/dsc_top/timing.log
	$(call handoff_orfs,TOP,$(HANDOFF_REPORTS)/dsc_top) run \
	  RUN_SCRIPT=flow/top/timing_report.tcl RUN_LOG_NAME_STEM=timing REPORT_STAGE=6_final

handoff-top-clock:
	rm -f $(HANDOFF_REPORTS)/dsc_top/clock.log
	$(call handoff_orfs,TOP,$(HANDOFF_REPORTS)/dsc_top) run \
	  RUN_SCRIPT=flow/top/clock_report.tcl RUN_LOG_NAME_STEM=clock CLOCK_STAGE=6_final \
	  CLOCK_MODES="$(HANDOFF_MODES)"

HANDOFF_VERDICTS = $(foreach kind,timing clock,$(addprefix $(HANDOFF_REPORTS)/flat/$(kind)/,$(FLAT_TIMING_RUNS)))

handoff-flat-reports: handoff-netlists
	$(MAKE) --no-print-directory $(HANDOFF_FLAT) $(FLAT_TIMING_JOBS) $(CLOCK_INSERTION_JOBS)

handoff-verdicts:
	$(call flat_verdicts,$(HANDOFF_VERDICTS))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS), \
                  $(level)/$(level).gds $(level)/$(level).lef $(level)/$(level).v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).lib $(level)/$(level)_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(level)/$(level)_$(mode).sdc)) \
                $(foreach mode,$(HANDOFF_MODES),reports/dsc_partition/$(mode).log) \
                reports/dsc_top/timing.log reports/dsc_top/clock.log \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(FLAT_CORNERS), \
                  reports/flat/timing/$(mode)-$(corner).rpt reports/flat/clock/$(mode)-$(corner).rpt))

# Every view and report must be there and hold something, or no manifest
# is written.
handoff-manifest:
	@status=0; \
	for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "missing or empty $(HANDOFF)/$$file"; status=1; }; \
	done; \
	exit $$status
	rm -f $(HANDOFF)/manifest.txt
	{ echo "# Hand-off of dsc_partition ($(HANDOFF_PARTITION_RESULTS)) and dsc_top ($(HANDOFF_TOP_RESULTS))"; \
	  echo "# written by make handoff-manifest at commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  for stem in $(HANDOFF_VERDICTS); do echo "# $$(cat $$stem.verdict 2>/dev/null || echo "$$stem: no verdict")"; done; \
	  printf '%-46s %12s  %s\n' file bytes sha1; \
	  cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	    printf '%-46s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha1sum $$file | cut -d' ' -f1); \
	  done; } > $(HANDOFF)/manifest.tmp
	mv $(HANDOFF)/manifest.tmp $(HANDOFF)/manifest.txt
	@echo "wrote $(HANDOFF)/manifest.txt, $(words $(HANDOFF_FILES)) files"

# A few lines of every report for a run record. HANDOFF_RUN names the runs
# whose layouts were collected.
HANDOFF_RUN ?= the layouts in $(HANDOFF_TOP_RESULTS) and $(HANDOFF_PARTITION_RESULTS)

handoff-excerpt:
	flow/common/handoff_excerpt.sh $(HANDOFF) "$(HANDOFF_RUN)" > $(HANDOFF)/excerpt.tmp
	mv $(HANDOFF)/excerpt.tmp $(HANDOFF)/excerpt.txt

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------
# The partition's results are linked file by file with the views named in
# the case left out, and the collection must stop on the first of them.
HANDOFF_BAD_CASE = tests/cases/handoff_missing/left_out.txt
HANDOFF_BAD      = $(HANDOFF)/bad

handoff-bad:
	rm -rf $(HANDOFF_BAD)/views
	mkdir -p $(HANDOFF_BAD)/views/results
	for file in $(abspath $(PARTITION_RESULTS))/*; do ln -s $$file $(HANDOFF_BAD)/views/results/; done
	for view in $$(grep -v '^#' $(HANDOFF_BAD_CASE)); do rm -f $(HANDOFF_BAD)/views/results/$$view; done
	if $(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_BAD)/views/out \
	     HANDOFF_PARTITION_RESULTS=$(HANDOFF_BAD)/views/results > $(HANDOFF_BAD)/views/views.log 2>&1; then \
	  echo "views collected with $$(grep -v '^#' $(HANDOFF_BAD_CASE)) missing"; exit 1; \
	fi
	for view in $$(grep -v '^#' $(HANDOFF_BAD_CASE)); do \
	  grep -q "^missing view $(HANDOFF_BAD)/views/results/$$view$$" $(HANDOFF_BAD)/views/views.log || exit 1; \
	done
	test ! -e $(HANDOFF_BAD)/views/out/dsc_partition
	@echo "view collection failed on the missing views, as it must"

# An SDC that leaves most partition outputs without a budget must stop the
# SDC writer on its completeness check.
HANDOFF_SDC_BAD_CASE = tests/cases/handoff_sdc_bad/no_output_delay.sdc

handoff-sdc-bad:
	rm -rf $(HANDOFF_BAD)/sdc
	if $(call handoff_orfs,PARTITION,$(HANDOFF_BAD)/sdc) run \
	     RUN_SCRIPT=flow/common/mode_sdc.tcl RUN_LOG_NAME_STEM=no_output_delay \
	     SDC_SOURCE=$(HANDOFF_SDC_BAD_CASE) SDC_OUTPUT=$(HANDOFF_BAD)/sdc/no_output_delay.sdc \
	     > /dev/null 2>&1; then \
	  echo "SDC written from $(HANDOFF_SDC_BAD_CASE)"; exit 1; \
	fi
	grep -q 'FLW-0099.*output bist_fail\[0\] has no output delay' $(HANDOFF_BAD)/sdc/no_output_delay.log
	test ! -e $(HANDOFF_BAD)/sdc/no_output_delay.sdc
	@echo "SDC writer stopped on the missing output budgets, as it must"
