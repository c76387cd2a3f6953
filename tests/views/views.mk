#==============================================================================
# views.mk : corner order of each level's timing views
#==============================================================================

.PHONY: view-corners view-corners-bad view-latency

VIEW_CORNERS = $(PYTHON) tests/views/corner_order.py

# Every clock arc's delay (clock-to-output, clock tree paths) must rise from
# the fast view to the typical to the slow. Views written with several
# corners loaded carry the slow corner's delays into the fast view, which
# hides hold misses at the level above. VIEW_SETS lists result folders and
# view stems as FOLDER:STEM; every set is read even after a failure.
VIEW_SETS ?= $(PARTITION_RESULTS):dsc_partition $(TOP_RESULTS):dsc_top

view-corners:
	@status=0; for set in $(VIEW_SETS); do \
	  dir=$${set%%:*}; stem=$${set##*:}; echo "$$dir/$$stem:"; \
	  $(VIEW_CORNERS) $$dir/$${stem}_fast.lib $$dir/$${stem}_typ.lib $$dir/$${stem}_slow.lib || status=1; \
	done; exit $$status

# A good trio must pass; a fast view with the slow clock-to-output, one
# without an output's arc, one without clock arcs and a missing view must
# each fail.
VIEW_CORNERS_BAD_BUILD = $(TESTS_BUILD)/view_corners_bad

view-corners-bad:
	rm -rf $(VIEW_CORNERS_BAD_BUILD)
	$(PYTHON) tests/cases/view_corners/make_views.py $(VIEW_CORNERS_BAD_BUILD)
	cd $(VIEW_CORNERS_BAD_BUILD) && $(PYTHON) $(abspath tests/views/corner_order.py) good_fast.lib good_typ.lib good_slow.lib
	for fast in same_as_slow_fast missing_arc_fast no_clock_arcs_fast absent_fast; do \
	  cd $(abspath $(VIEW_CORNERS_BAD_BUILD)) && ! $(PYTHON) $(abspath tests/views/corner_order.py) \
	    $$fast.lib good_typ.lib good_slow.lib >$$fast.log || { echo "view-corners-bad: $$fast passed"; exit 1; }; \
	  grep -q '^VIEW CORNERS FAIL' $$fast.log || { echo "view-corners-bad: $$fast without a verdict"; exit 1; }; \
	done
	@echo "view-corners-bad: each bad view failed, as it must"

# Clock latency of the routed top, one corner a session, beside the views'
# clock tree paths (run R33). Reports only, no verdict.
LATENCY_BUILD = $(TESTS_BUILD)/clock_latency

view-latency:
	mkdir -p $(LATENCY_BUILD)
	for corner in fast typ slow; do \
	  $(TOP_ORFS) run RUN_SCRIPT=tests/views/clock_latency.tcl RUN_LOG_NAME_STEM=latency_$$corner \
	    LATENCY_CORNER=$$corner >$(LATENCY_BUILD)/$$corner.log 2>&1 || exit 1; \
	  grep -q '^SINK ' $(LATENCY_BUILD)/$$corner.log || { echo "view-latency: no clock pin in $$corner"; exit 1; }; \
	done
	@echo "view-latency: reports in $(LATENCY_BUILD)"
