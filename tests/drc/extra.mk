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

#------------------------------------------------------------------------------
# Joined tables of several passes
#------------------------------------------------------------------------------

# A run whose rules need different jobs, threads, modes or memory runs in
# passes, each with its own table. join_tables.py joins them in order: a
# later result stands over an earlier one, a row that a pass only lists
# leaves the earlier result standing, and the verdict is PASS only when
# every rule is clean. The run records keep their passes' tables in
# runs/extra_rules/ and the joined tables beside the records.
EXTRA_JOIN = $(EXTRA_PYTHON) tests/drc/join_tables.py
EXTRA_JOIN_CASES = tests/cases/extra_rules_join
EXTRA_JOIN_BAD_BUILD = $(TESTS_BUILD)/extra_rules_join_bad

.PHONY: extra-rules-join-bad extra-rules-tables

# Clean rows joined must pass; a confirmed marker and a rule left without
# a result must fail the verdict (exit 1), a row that cannot be read and a
# rule outside the set must stop the join (exit 2).
extra-rules-join-bad:
	rm -rf $(EXTRA_JOIN_BAD_BUILD)
	mkdir -p $(EXTRA_JOIN_BAD_BUILD)
	$(EXTRA_JOIN) $(EXTRA_JOIN_BAD_BUILD)/clean.txt $(EXTRA_JOIN_CASES)/header.txt \
	  $(EXTRA_JOIN_CASES)/first.txt $(EXTRA_JOIN_CASES)/second_clean.txt
	grep -q '^B\.b .* clean; earlier stopped at 2\.7 GB of memory after 20 s$$' $(EXTRA_JOIN_BAD_BUILD)/clean.txt
	for case in marker:1 missing:1 garbled:2 stranger:2; do \
	  name=$${case%%:*}; expected=$${case##*:}; \
	  $(EXTRA_JOIN) $(EXTRA_JOIN_BAD_BUILD)/$$name.txt $(EXTRA_JOIN_CASES)/header.txt \
	    $(EXTRA_JOIN_CASES)/first.txt $(EXTRA_JOIN_CASES)/second_$$name.txt \
	    >$(EXTRA_JOIN_BAD_BUILD)/$$name.log; status=$$?; \
	  test $$status -eq $$expected || { echo "extra-rules-join-bad: $$name exit $$status, expected $$expected"; exit 1; }; \
	  grep -q '^EXTRA RULES FAIL' $(EXTRA_JOIN_BAD_BUILD)/$$name.log || { echo "extra-rules-join-bad: $$name without a verdict"; exit 1; }; \
	done
	@echo "extra-rules-join-bad: each bad set failed, as it must"

# The joined tables of run R33 (generated, committed): the ECO top from
# R31's table and the passes after it, the base top from its passes, each
# list in the order in which a rule's attempts ended. The verdict of each
# is printed; a FAIL verdict (exit 1) is the run's result and is written to
# the table, so only a table that cannot be read (exit 2) stops the target.
EXTRA_PASSES = runs/extra_rules
EXTRA_ECO_PASSES  = $(addprefix $(EXTRA_PASSES)/,r31_eco_heavyA.txt r31_eco_heavyB.txt r33_eco1.txt \
                      r33_eco_deeptest.txt r33_eco_flat.txt r33_eco2.txt r33_eco_luc1.txt \
                      r33_eco_lua.txt r33_eco_psdd.txt)
EXTRA_BASE_PASSES = $(addprefix $(EXTRA_PASSES)/,r31_base_light1.txt r31_base_tiletest.txt \
                      r33_base1.txt r33_base2.txt r33_base3.txt r33_base_luc1.txt r33_base_psdd.txt)

extra-rules-tables:
	$(EXTRA_JOIN) runs/extra_rules_r33_eco.txt $(EXTRA_PASSES)/r33_eco_header.txt \
	  runs/extra_rules_r31.txt $(EXTRA_ECO_PASSES) || test $$? -eq 1
	$(EXTRA_JOIN) --order runs/extra_rules_r31.txt runs/extra_rules_r33_base.txt \
	  $(EXTRA_PASSES)/r33_base_header.txt $(EXTRA_BASE_PASSES) || test $$? -eq 1
