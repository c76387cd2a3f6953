#==============================================================================
# extra.mk : the kit's extra DRC rules, one KLayout run each
#==============================================================================

.PHONY: extra-rules extra-rules-bad

TESTS_BUILD ?= build/tests
EXTRA_PYTHON = $(or $(PYTHON_EXE),python3)
EXTRA_RULES  = $(EXTRA_PYTHON) tests/drc/extra_rules.py

#------------------------------------------------------------------------------
# Whole set on one layout
#------------------------------------------------------------------------------

# The rules with the fewest shapes to read run first. The set ends within
# EXTRA_BUDGET seconds (0 for none), and a rule that its time-out or the
# budget cuts off counts as not ended, as does a job stopped at
# EXTRA_MEMORY GB.
# EXTRA_RULE_MODES and EXTRA_RULE_TIMEOUTS take items RULE=MODE and
# RULE=SECONDS. The table is $(EXTRA_BUILD)/extra_rules.txt.
EXTRA_GDS           ?= build/dsc_top/results/ihp-sg13g2/dsc_top/base/6_final.gds
EXTRA_TOP           ?= dsc_top
EXTRA_BUILD         ?= $(TESTS_BUILD)/extra_rules
EXTRA_MODE          ?= tiled
EXTRA_JOBS          ?= 1
EXTRA_THREADS       ?= 8
EXTRA_BUDGET        ?= 14400
EXTRA_TIMEOUT       ?= 1800
EXTRA_MEMORY        ?= 30
EXTRA_RULE_MODES    ?=
EXTRA_RULE_TIMEOUTS ?=
EXTRA_FLAGS         ?=

extra-rules:
	test -f $(EXTRA_GDS) || { echo "missing layout $(EXTRA_GDS)"; exit 1; }
	rm -rf $(EXTRA_BUILD)
	mkdir -p $(EXTRA_BUILD)
	$(EXTRA_RULES) $(EXTRA_GDS) $(EXTRA_TOP) $(EXTRA_BUILD) --mode $(EXTRA_MODE) \
	  --jobs $(EXTRA_JOBS) --threads $(EXTRA_THREADS) --memory-limit $(EXTRA_MEMORY) \
	  --budget $(EXTRA_BUDGET) --timeout $(EXTRA_TIMEOUT) \
	  $(addprefix --rule-mode ,$(EXTRA_RULE_MODES)) $(addprefix --rule-timeout ,$(EXTRA_RULE_TIMEOUTS)) \
	  $(EXTRA_FLAGS) >$(EXTRA_BUILD)/run.log 2>&1 \
	  || { cat $(EXTRA_BUILD)/extra_rules.txt 2>/dev/null || tail -5 $(EXTRA_BUILD)/run.log; exit 1; }
	cat $(EXTRA_BUILD)/extra_rules.txt

#------------------------------------------------------------------------------
# Bad case
#------------------------------------------------------------------------------

# A 0.09 um2 Metal2 square must give one M2.d marker in tiles and again in
# flat mode while M3.d stays clean, and a rule stopped by its time-out must
# fail the set too.
EXTRA_BAD_BUILD = $(TESTS_BUILD)/extra_rules_bad
EXTRA_BAD_GDS   = $(EXTRA_BAD_BUILD)/small_metal2.gds
EXTRA_BAD_TABLE = extra_rules.txt

extra-rules-bad:
	rm -rf $(EXTRA_BAD_BUILD)
	mkdir -p $(EXTRA_BAD_BUILD)
	$(EXTRA_PYTHON) tests/cases/extra_rules_bad/small_metal2.py $(EXTRA_BAD_GDS)
	! $(EXTRA_RULES) $(EXTRA_BAD_GDS) extra_rules_bad $(EXTRA_BAD_BUILD)/markers --threads 1 \
	  --rules M2.d,M3.d >$(EXTRA_BAD_BUILD)/markers.log 2>&1
	grep -q '^M2\.d .* 1 marker in flat mode; tiled: 1 marker$$' $(EXTRA_BAD_BUILD)/markers/$(EXTRA_BAD_TABLE)
	grep -q '^M3\.d .* clean$$' $(EXTRA_BAD_BUILD)/markers/$(EXTRA_BAD_TABLE)
	grep -q '^EXTRA RULES FAIL: 1 clean, 1 with markers, 0 timed out, 0 errors' \
	  $(EXTRA_BAD_BUILD)/markers/$(EXTRA_BAD_TABLE)
	! $(EXTRA_RULES) $(EXTRA_BAD_GDS) extra_rules_bad $(EXTRA_BAD_BUILD)/timeout --threads 1 \
	  --rules M3.d --timeout 0.1 >$(EXTRA_BAD_BUILD)/timeout.log 2>&1
	grep -q '^M3\.d .* did not end within 0.1 s$$' $(EXTRA_BAD_BUILD)/timeout/$(EXTRA_BAD_TABLE)
	grep -q '^EXTRA RULES FAIL: 0 clean, 0 with markers, 1 timed out, 0 errors' \
	  $(EXTRA_BAD_BUILD)/timeout/$(EXTRA_BAD_TABLE)
	@echo "extra-rules-bad: the marker and the time-out both failed the set, as they must"
