# ============================================================================
# Makefile: Foehnwall-DSC build, test and sign-off entry points
# ============================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

.PHONY: all ci ci-function ci-flow vectors check-vectors model-test bench bench-partition \
        bench-top coverage-mutants early-partition early-top signoff signoff-partition \
        signoff-top signoff-own-checks own-checks ir-maps ir-total ir-total-bad handoff clean

all: ci

# ----------------------------------------------------------------------------
# Reference model and vectors
# ----------------------------------------------------------------------------
vectors:
	$(PYTHON) model/generate_vectors.py

check-vectors:
	$(PYTHON) model/generate_vectors.py --check

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# ----------------------------------------------------------------------------
# Testbench on RTL
# ----------------------------------------------------------------------------
bench: bench-top bench-partition

bench-top:
	$(SIGNOFF) run signoff/dsc_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/dsc_top.bench

bench-partition:
	$(SIGNOFF) run signoff/dsc_partition.toml -j $(JOBS) --only lock,design,bench --out build/signoff/dsc_partition.bench

coverage-mutants:
	$(SIGNOFF) run signoff/dsc_top.toml -j $(JOBS) --only coverage,mutants --out build/signoff/dsc_top.mutants
	$(SIGNOFF) run signoff/dsc_partition.toml -j $(JOBS) --only coverage,mutants --out build/signoff/dsc_partition.mutants

# ----------------------------------------------------------------------------
# Physical flow (per level)
# ----------------------------------------------------------------------------
-include flow/partition.mk
-include flow/top.mk

# ----------------------------------------------------------------------------
# Own checks: four-state, scan shift, flat memory BIST
# ----------------------------------------------------------------------------
include tests/own.mk
-include flow/flat.mk

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------
PARTITION_PLACED = build/dsc_partition/results/ihp-sg13g2/dsc_partition/base/3_place.odb
TOP_SYNTH        = build/dsc_top/results/ihp-sg13g2/dsc_top/base/1_2_yosys.v

early-partition: partition-place
	$(SIGNOFF) run signoff/dsc_partition.toml -j $(JOBS) --early $(PARTITION_PLACED) --out build/signoff/dsc_partition.early

early-top: top-netlist
	$(SIGNOFF) run signoff/dsc_top.toml -j $(JOBS) --early $(TOP_SYNTH) --out build/signoff/dsc_top.early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: ci-function ci-flow

ci-function: check-vectors model-test xcheck xcheck-bad eco-cap-report eco-cap-report-bad \
             bench coverage-mutants

ci-flow: partition-place early-partition check-floorplan top-netlist early-top

# ----------------------------------------------------------------------------
# Sign-off of every level from a clean checkout
# ----------------------------------------------------------------------------
# Run as 'make -k signoff' to see every failure in one pass. With -j3 the
# partition's sign-off runs beside the top's flow, and the own checks after
# both sign-off runs, so that they read the sign-off extractions. The flow's
# thread counts (PARTITION_CORES, TOP_CORES) stay pinned at 8, since only
# then does a build repeat exactly. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
PARTITION_FINAL = build/dsc_partition/results/ihp-sg13g2/dsc_partition/base
TOP_FINAL       = build/dsc_top/results/ihp-sg13g2/dsc_top/base
SIGNOFF_FLAGS  ?=

signoff: signoff-partition signoff-top signoff-own-checks

signoff-partition: partition-signoff

signoff-top: partition-abstract top-all
	$(SIGNOFF) run signoff/dsc_top.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/dsc_top

signoff-own-checks: signoff-partition signoff-top
	$(MAKE) --no-print-directory own-checks

own-checks: flat-timing clock-insertion scan-shift mbist-flat ir-total
	$(MAKE) xcheck XCHECK_NETLIST=$(TOP_FINAL)/6_final.v XCHECK_PARTITION_NETLIST=$(PARTITION_FINAL)/6_final.v

# ----------------------------------------------------------------------------
# IR drop maps from the sign-off runs (red is each level's limit)
# ----------------------------------------------------------------------------
IR_MAPS ?= build/ir

ir-maps:
	mkdir -p $(IR_MAPS)
	$(PYTHON) flow/common/ir_map.py build/signoff/dsc_partition/ir/VDD.voltage.csv $(IR_MAPS)/ir_partition_vdd.png --limit-pct 0.5
	$(PYTHON) flow/common/ir_map.py build/signoff/dsc_partition/ir/VSS.voltage.csv $(IR_MAPS)/ir_partition_vss.png --limit-pct 0.5 --ground
	$(PYTHON) flow/common/ir_map.py build/signoff/dsc_top/ir/VDD.voltage.csv $(IR_MAPS)/ir_top_vdd.png --limit-pct 1.1
	$(PYTHON) flow/common/ir_map.py build/signoff/dsc_top/ir/VSS.voltage.csv $(IR_MAPS)/ir_top_vss.png --limit-pct 1.1 --ground

# ----------------------------------------------------------------------------
# IR drop of both levels at 1.25 times the virus power
# ----------------------------------------------------------------------------
# A partition cell sees the top's drop at the partition pins plus its own
# level's drop, so the two sign-off runs are added and scaled to the power.
IR_TOTAL           = $(PYTHON) flow/common/ir_total.py --instances 'u_part[0-9]' --factor 1.25 --limit-pct 2.0
IR_TOTAL_PARTITION = build/signoff/dsc_partition
IR_TOTAL_TOP       = build/signoff/dsc_top

ir-total:
	$(IR_TOTAL) --partition-run $(IR_TOTAL_PARTITION) --top-run $(IR_TOTAL_TOP)

# The top run again, with its VSS voltage file cut short inside a line.
IR_TOTAL_BAD = $(TESTS_BUILD)/ir_total_bad

ir-total-bad:
	rm -rf $(IR_TOTAL_BAD)
	mkdir -p $(IR_TOTAL_BAD)/dsc_top/ir
	ln -s $(abspath $(IR_TOTAL_TOP))/report.json $(IR_TOTAL_BAD)/dsc_top/report.json
	ln -s $(abspath $(IR_TOTAL_TOP))/ir/* $(IR_TOTAL_BAD)/dsc_top/ir/
	rm $(IR_TOTAL_BAD)/dsc_top/ir/VSS.voltage.csv
	cp tests/cases/ir_total_bad/VSS.voltage.csv $(IR_TOTAL_BAD)/dsc_top/ir/
	if $(IR_TOTAL) --partition-run $(IR_TOTAL_PARTITION) --top-run $(IR_TOTAL_BAD)/dsc_top \
	     >$(IR_TOTAL_BAD)/ir_total.log 2>&1; then \
	  echo "ir-total passed a truncated voltage file"; exit 1; \
	fi
	grep -q 'VSS.voltage.csv:4: unparsed line' $(IR_TOTAL_BAD)/ir_total.log
	grep -q '^IR TOTAL FAIL' $(IR_TOTAL_BAD)/ir_total.log
	@echo "ir-total-bad: failure seen as expected"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# 'make handoff' builds both levels and collects their views and reports in
# $(HANDOFF). 'make handoff-collect' only reads finished results.
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------
clean:
	rm -rf build/dsc_partition build/dsc_top build/signoff
