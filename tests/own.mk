#==============================================================================
# own.mk : own checks, cell counts and supply tap currents
#==============================================================================

.PHONY: xcheck xcheck-bad scan-shift scan-shift-bad mbist-flat mbist-flat-bad \
        eco-cap-report eco-cap-report-bad eco-net-compare eco-net-compare-bad \
        eco-estimate-compare cell-count cell-count-bad \
        tap-currents tap-currents-bad m4d-top m4d-top-bad status-skew status-skew-bad \
        bench-pins-off

TESTS_BUILD ?= build/tests

IVERILOG = iverilog -g2012 -DFUNCTIONAL
VVP      = vvp -n
YOSYS    = yosys
PYTHON  ?= python3

#------------------------------------------------------------------------------
# Kit models
#------------------------------------------------------------------------------

KIT_STDCELL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist

SRAM_WRAPPER_MODELS = $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/verilog/$(macro).v)
SRAM_CORE_2P        = $(KIT_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SRAM_CORE_1P        = $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_LIBERTY        = $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)

# The kit's flops switch Q in zero time. Behind a clock tree of zero-delay
# buffers a later flop then samples the new Q of an earlier one in the same
# time step and a bit is lost, so the copy gives every flop 100 ps to Q.
CELL_MODELS = $(TESTS_BUILD)/models/sg13g2_stdcell_qdelay.v \
              $(KIT_STDCELL)/verilog/sg13g2_udp.v

$(TESTS_BUILD)/models/sg13g2_stdcell_qdelay.v: $(KIT_STDCELL)/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/^([[:space:]]*ihp_dff[a-z0-9_]*) \(/\1 #(0.1) (/' $< >$@.tmp
	grep -q 'ihp_dff_r #(0.1)' $@.tmp
	! grep -E '^[[:space:]]*ihp_dff[a-z0-9_]* \(' $@.tmp
	mv $@.tmp $@

#------------------------------------------------------------------------------
# Netlists from the flow
#------------------------------------------------------------------------------

PARTITION_RESULTS ?= build/dsc_partition/results/ihp-sg13g2/dsc_partition/base
TOP_RESULTS       ?= build/dsc_top/results/ihp-sg13g2/dsc_top/base

# A check whose netlist is missing fails, naming the file.
define require_netlists
	for netlist in $(1); do test -f $$netlist || { echo "missing netlist $$netlist"; exit 1; }; done
endef

XCHECK_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

#------------------------------------------------------------------------------
# Four-state check
#------------------------------------------------------------------------------

# Empty XCHECK_NETLIST runs the RTL. A top netlist takes the partition
# netlist of the same stage unless XCHECK_PARTITION_NETLIST names another.
XCHECK_NETLIST           ?=
XCHECK_PARTITION_NETLIST ?= $(if $(XCHECK_NETLIST),$(PARTITION_RESULTS)/$(notdir $(XCHECK_NETLIST)))

XCHECK_BUILD = $(TESTS_BUILD)/xcheck
XCHECK_BENCH = tests/xcheck/xcheck_tb.sv

# The RTL runs twice: as written, and as Yosys elaborates it with every
# process lowered to muxes and nothing optimised. An if with an unknown
# condition takes its else branch in the first, which can hide a missing
# reset, and spreads the unknown in the second, as gates will.
define xcheck_elaborate
	$(YOSYS) -q -l $(2)/elaborate.log -p " \
	  read_liberty -lib $(KIT_STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIBERTY); \
	  read_slang --threads 1 --ignore-assertions --top dsc_top $(1); \
	  hierarchy -top dsc_top; \
	  proc; \
	  bwmuxmap; \
	  opt_clean; \
	  write_verilog -noattr $(2)/dsc_top_elaborated.v"
endef

# Arguments: design files, output folder.
define xcheck_simulate
	mkdir -p $(2)
	$(IVERILOG) -s xcheck_tb -o $(2)/xcheck.vvp $(XCHECK_BENCH) $(1) \
	  $(CELL_MODELS) $(SRAM_WRAPPER_MODELS) $(SRAM_CORE_2P) $(SRAM_CORE_1P) >$(2)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(2)/compile.log; exit 1; }
	$(VVP) $(2)/xcheck.vvp >$(2)/xcheck.log 2>&1 || true
	grep '^XCHECK' $(2)/xcheck.log
endef

# Arguments: RTL files, output folder.
define xcheck_rtl
	$(call xcheck_simulate,$(1),$(2)/rtl)
	mkdir -p $(2)/rtl_elaborated
	$(call xcheck_elaborate,$(1),$(2)/rtl_elaborated)
	$(call xcheck_simulate,$(2)/rtl_elaborated/dsc_top_elaborated.v,$(2)/rtl_elaborated)
endef

ifeq ($(XCHECK_NETLIST),)

xcheck: $(CELL_MODELS)
	rm -rf $(XCHECK_BUILD)/rtl $(XCHECK_BUILD)/rtl_elaborated
	$(call xcheck_rtl,$(XCHECK_RTL_FILES),$(XCHECK_BUILD))
	grep -q '^XCHECK PASS' $(XCHECK_BUILD)/rtl/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK_BUILD)/rtl_elaborated/xcheck.log

else

XCHECK_NETLIST_BUILD = $(XCHECK_BUILD)/$(basename $(notdir $(XCHECK_NETLIST)))

xcheck: $(CELL_MODELS)
	$(call require_netlists,$(XCHECK_NETLIST) $(XCHECK_PARTITION_NETLIST))
	rm -rf $(XCHECK_NETLIST_BUILD)
	$(call xcheck_simulate,$(XCHECK_NETLIST) $(XCHECK_PARTITION_NETLIST),$(XCHECK_NETLIST_BUILD))
	grep -q '^XCHECK PASS' $(XCHECK_NETLIST_BUILD)/xcheck.log

endif

# The patched copy drops one reset, so both RTL runs must report an
# unknown output and neither may pass.
XCHECK_BAD_BUILD = $(TESTS_BUILD)/xcheck_bad
XCHECK_BAD_PATCH = tests/cases/xcheck_bad/drop_queue_reset.patch

xcheck-bad: $(CELL_MODELS)
	rm -rf $(XCHECK_BAD_BUILD)
	mkdir -p $(XCHECK_BAD_BUILD)
	cp --parents $(XCHECK_RTL_FILES) $(XCHECK_BAD_BUILD)
	patch -d $(XCHECK_BAD_BUILD) -p1 --ignore-whitespace --forward --no-backup-if-mismatch <$(XCHECK_BAD_PATCH)
	$(call xcheck_rtl,$(addprefix $(XCHECK_BAD_BUILD)/,$(XCHECK_RTL_FILES)),$(XCHECK_BAD_BUILD))
	! grep -q '^XCHECK PASS' $(XCHECK_BAD_BUILD)/rtl/xcheck.log
	! grep -q '^XCHECK PASS' $(XCHECK_BAD_BUILD)/rtl_elaborated/xcheck.log
	grep -q '^XCHECK FAIL m_pix_tvalid' $(XCHECK_BAD_BUILD)/rtl/xcheck.log
	grep -q '^XCHECK FAIL m_pix_tvalid' $(XCHECK_BAD_BUILD)/rtl_elaborated/xcheck.log
	@echo "xcheck-bad: failure seen as expected"

#------------------------------------------------------------------------------
# Scan shift
#------------------------------------------------------------------------------

SCAN_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
SCAN_TOP_NETLIST       ?= $(TOP_RESULTS)/6_final.v
SCAN_BENCH              = tests/scan/scan_tb.sv

# Trace every chain, then shift through all of them at once.
# Arguments: top module, netlists, output folder, Icarus defines.
define scan_shift
	rm -rf $(3)
	mkdir -p $(3)
	$(PYTHON) tests/scan/trace_chains.py --top $(1) --hex $(3)/chains.hex $(2) >$(3)/chains.log \
	  || { cat $(3)/chains.log; exit 1; }
	cat $(3)/chains.log
	$(IVERILOG) $(4) -s scan_tb -o $(3)/scan.vvp $(SCAN_BENCH) $(2) \
	  $(CELL_MODELS) $(SRAM_WRAPPER_MODELS) $(SRAM_CORE_2P) $(SRAM_CORE_1P) >$(3)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(3)/compile.log; exit 1; }
	$(VVP) $(3)/scan.vvp +chains=$(3)/chains.hex >$(3)/scan.log 2>&1 || true
	grep '^SCAN' $(3)/scan.log
endef

scan-shift: $(CELL_MODELS)
	$(call require_netlists,$(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST))
	$(call scan_shift,dsc_partition,$(SCAN_PARTITION_NETLIST),$(TESTS_BUILD)/scan/dsc_partition,-DSCAN_PARTITION)
	grep -q '^SCAN PASS' $(TESTS_BUILD)/scan/dsc_partition/scan.log
	$(call scan_shift,dsc_top,$(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST),$(TESTS_BUILD)/scan/dsc_top,)
	grep -q '^SCAN PASS' $(TESTS_BUILD)/scan/dsc_top/scan.log

# One scan flop loses its scan enable, so its chain must fail the shift.
SCAN_BAD_BUILD = $(TESTS_BUILD)/scan_bad
SCAN_BAD_EDIT  = tests/cases/scan_bad/drop_scan_enable.sed

scan-shift-bad: $(CELL_MODELS)
	$(call require_netlists,$(SCAN_PARTITION_NETLIST))
	rm -rf $(SCAN_BAD_BUILD)
	mkdir -p $(SCAN_BAD_BUILD)
	sed -f $(SCAN_BAD_EDIT) $(SCAN_PARTITION_NETLIST) >$(SCAN_BAD_BUILD)/dsc_partition_bad.v
	! cmp -s $(SCAN_PARTITION_NETLIST) $(SCAN_BAD_BUILD)/dsc_partition_bad.v
	$(call scan_shift,dsc_partition,$(SCAN_BAD_BUILD)/dsc_partition_bad.v,$(SCAN_BAD_BUILD)/run,-DSCAN_PARTITION)
	! grep -q '^SCAN PASS' $(SCAN_BAD_BUILD)/run/scan.log
	grep -q '^SCAN FAIL chain' $(SCAN_BAD_BUILD)/run/scan.log
	@echo "scan-shift-bad: failure seen as expected"

#------------------------------------------------------------------------------
# Memory BIST on the flat final netlist
#------------------------------------------------------------------------------

# The top netlist instantiates the partition four times, so one definition
# of dsc_partition serves all four copies.
MBIST_TOP_NETLIST       ?= $(TOP_RESULTS)/6_final.v
MBIST_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
MBIST_BENCH              = tests/mbist/mbist_tb.sv

# Arguments: two-port SRAM core model, output folder.
define mbist_run
	$(IVERILOG) -s mbist_tb -o $(2)/mbist.vvp $(MBIST_BENCH) $(MBIST_TOP_NETLIST) $(MBIST_PARTITION_NETLIST) \
	  $(CELL_MODELS) $(SRAM_WRAPPER_MODELS) $(1) $(SRAM_CORE_1P) >$(2)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(2)/compile.log; exit 1; }
	$(VVP) $(2)/mbist.vvp >$(2)/mbist.log 2>&1 || true
	grep '^MBIST' $(2)/mbist.log
endef

mbist-flat: $(CELL_MODELS)
	$(call require_netlists,$(MBIST_TOP_NETLIST) $(MBIST_PARTITION_NETLIST))
	rm -rf $(TESTS_BUILD)/mbist
	mkdir -p $(TESTS_BUILD)/mbist
	$(call mbist_run,$(SRAM_CORE_2P),$(TESTS_BUILD)/mbist)
	grep -q '^MBIST PASS' $(TESTS_BUILD)/mbist/mbist.log

# A copy of the two-port core model with one cell stuck at 1 must make
# the controller report a failure.
MBIST_BAD_BUILD = $(TESTS_BUILD)/mbist_bad
MBIST_BAD_EDIT  = tests/cases/mbist_bad/stuck_bit.sed

mbist-flat-bad: $(CELL_MODELS)
	$(call require_netlists,$(MBIST_TOP_NETLIST) $(MBIST_PARTITION_NETLIST))
	rm -rf $(MBIST_BAD_BUILD)
	mkdir -p $(MBIST_BAD_BUILD)
	sed -f $(MBIST_BAD_EDIT) $(SRAM_CORE_2P) >$(MBIST_BAD_BUILD)/sram_2p_stuck_bit.v
	test "$$(grep -c 'ADDR_MUX == P_ERROR_ADDR' $(MBIST_BAD_BUILD)/sram_2p_stuck_bit.v)" -eq 2
	$(call mbist_run,$(MBIST_BAD_BUILD)/sram_2p_stuck_bit.v,$(MBIST_BAD_BUILD))
	! grep -q '^MBIST PASS' $(MBIST_BAD_BUILD)/mbist.log
	grep -q '^MBIST FAIL mbist_fail is 1' $(MBIST_BAD_BUILD)/mbist.log
	@echo "mbist-flat-bad: failure seen as expected"

#------------------------------------------------------------------------------
# Post-route stage: capacitance report reader
#------------------------------------------------------------------------------

ECO_CAP_TEST = tclsh tests/eco/cap_report.tcl flow/top/eco_timing.tcl

eco-cap-report:
	$(ECO_CAP_TEST) tests/cases/eco_cap_report/good.rpt | grep -q '^3 pins:'
	@echo "capacitance report read: 3 pins"

# A VIOLATED line that the reader cannot split must stop the stage.
eco-cap-report-bad:
	mkdir -p $(TESTS_BUILD)
	if $(ECO_CAP_TEST) tests/cases/eco_cap_report/wrapped.rpt >$(TESTS_BUILD)/eco_cap_report_bad.log 2>&1; then \
	  echo "capacitance report reader passed a line it cannot read"; exit 1; \
	fi
	grep -q 'FLW-84' $(TESTS_BUILD)/eco_cap_report_bad.log
	@echo "capacitance report reader failed on the wrapped line, as it must"

#------------------------------------------------------------------------------
# Post-route stage: nets it did not edit
#------------------------------------------------------------------------------

# The stage's own extraction of the filled route against the final one, on
# the same extraction script. Only nets with unchanged cells and pins count.
ECO_NET_BUILD  = $(TESTS_BUILD)/eco_net_compare
ECO_NET_LENGTH = openroad -no_splash -no_init -threads 1 -exit tests/eco/net_lengths.tcl

eco-net-compare:
	mkdir -p $(ECO_NET_BUILD)
	for stage in 5_3_fillcell 6_final; do \
	  NET_LENGTHS_ODB=$(TOP_RESULTS)/$$stage.odb NET_LENGTHS_OUT=$(ECO_NET_BUILD)/$$stage.tsv \
	    $(ECO_NET_LENGTH) >$(ECO_NET_BUILD)/$$stage.log 2>&1 || exit 1; \
	done
	$(PYTHON) tests/eco/net_compare.py $(TOP_RESULTS)/5_3_fillcell_slow.spef \
	  $(TOP_RESULTS)/6_final_slow.spef --top 25 \
	  --lengths $(ECO_NET_BUILD)/5_3_fillcell.tsv $(ECO_NET_BUILD)/6_final.tsv \
	  >$(ECO_NET_BUILD)/compare.txt || { cat $(ECO_NET_BUILD)/compare.txt; exit 1; }
	cat $(ECO_NET_BUILD)/compare.txt

# The flow's global-route estimate, which the repairs before routing read,
# against the sign-off extraction of the final layout, by routed length.
# The estimate has no corner scaling, so sign-off's slow copy reads 12% higher
# from that alone.
ECO_SIGNOFF_SPEF ?= build/signoff/dsc_top/parasitics/slow_1p08V_125C.spef

eco-estimate-compare: eco-net-compare
	$(TOP_ORFS) run RUN_SCRIPT=tests/eco/estimate_spef.tcl RUN_LOG_NAME_STEM=estimate_spef \
	  ESTIMATE_SPEF=$(abspath $(ECO_NET_BUILD))/estimate_slow.spef >$(ECO_NET_BUILD)/estimate.log 2>&1 \
	  || { tail -20 $(ECO_NET_BUILD)/estimate.log; exit 1; }
	$(PYTHON) tests/eco/net_compare.py $(ECO_NET_BUILD)/estimate_slow.spef $(ECO_SIGNOFF_SPEF) \
	  --top 25 --ratio-lengths $(ECO_NET_BUILD)/6_final.tsv >$(ECO_NET_BUILD)/estimate.txt \
	  || { cat $(ECO_NET_BUILD)/estimate.txt; exit 1; }
	cat $(ECO_NET_BUILD)/estimate.txt

# A net cut off before its *END must stop the comparison.
eco-net-compare-bad:
	mkdir -p $(ECO_NET_BUILD)
	if $(PYTHON) tests/eco/net_compare.py tests/cases/eco_net_compare/good.spef \
	     tests/cases/eco_net_compare/cut.spef >$(ECO_NET_BUILD)/bad.log 2>&1; then \
	  echo "net comparison passed a SPEF cut inside a net"; exit 1; \
	fi
	grep -q '^NET COMPARE FAIL: .*cut.spef: net n2 has no \*END' $(ECO_NET_BUILD)/bad.log
	$(PYTHON) tests/eco/net_compare.py tests/cases/eco_net_compare/good.spef \
	  tests/cases/eco_net_compare/good.spef | grep -q '^nets with the same connections  *2$$'
	@echo "eco-net-compare-bad: failure seen as expected"

# Cell counts by class
#------------------------------------------------------------------------------

CELL_COUNT_BUILD  = $(TESTS_BUILD)/cells
CELL_COUNT        = openroad -no_splash -no_init -threads 1 -exit tests/cells/cell_count.tcl
CELL_STAGE_LABELS = synth floorplan place cts grt route
CELL_STAGE_FILES  = 1_synth 2_floorplan 3_place 4_cts 5_1_grt 5_3_fillcell

# Label and database of every stage before the final one.
# Arguments: results folder.
cell_stages = $(foreach index,1 2 3 4 5 6,$(word $(index),$(CELL_STAGE_LABELS)) \
                $(1)/$(word $(index),$(CELL_STAGE_FILES)).odb)

# Arguments: final database, stages, label of the final stage, report stem.
define cell_count
	mkdir -p $(dir $(4))
	CELL_ODB=$(1) CELL_STAGES="$(2)" CELL_FINAL_LABEL=$(3) CELL_REPORT=$(4).txt \
	  $(CELL_COUNT) >$(4).log 2>&1 || { grep -m3 -E '^\[?(ERROR|Error)' $(4).log; exit 1; }
	cat $(4).txt
endef

# The top's cells that no earlier stage holds come from the post-route stage,
# since the final stage adds only fill.
cell-count:
	$(call cell_count,$(PARTITION_RESULTS)/6_final.odb,$(call cell_stages,$(PARTITION_RESULTS)),final,$(CELL_COUNT_BUILD)/dsc_partition)
	$(call cell_count,$(TOP_RESULTS)/6_final.odb,$(call cell_stages,$(TOP_RESULTS)),eco,$(CELL_COUNT_BUILD)/dsc_top)

# One added buffer whose name fits no class must stop the count.
CELL_BAD_BUILD = $(TESTS_BUILD)/cell_count_bad
CELL_BAD_ODB   = $(CELL_BAD_BUILD)/dsc_partition_spare.odb

cell-count-bad:
	rm -rf $(CELL_BAD_BUILD)
	mkdir -p $(CELL_BAD_BUILD)
	CELL_BAD_SOURCE=$(PARTITION_RESULTS)/6_final.odb CELL_BAD_ODB=$(CELL_BAD_ODB) \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/cell_count_bad/add_spare_cell.tcl \
	  >$(CELL_BAD_BUILD)/add_spare_cell.log 2>&1
	! CELL_ODB=$(CELL_BAD_ODB) CELL_STAGES= CELL_FINAL_LABEL=final CELL_REPORT=$(CELL_BAD_BUILD)/count.txt \
	  $(CELL_COUNT) >$(CELL_BAD_BUILD)/count.log 2>&1
	grep -q '^FAIL 1 cells in no class' $(CELL_BAD_BUILD)/count.txt
	grep -q '^  spare_buffer (sg13g2_buf_1)' $(CELL_BAD_BUILD)/count.txt
	@echo "cell-count-bad: failure seen as expected"

#------------------------------------------------------------------------------
# Supply current per tap
#------------------------------------------------------------------------------

TAP_SIGNOFF  ?= build/signoff/dsc_top
TAP_CURRENTS  = $(PYTHON) tests/ir/tap_currents.py

# Read from the top's sign-off IR run at the virus power, with the taps of
# the top's LEF.
tap-currents:
	for net in VDD VSS; do \
	  $(TAP_CURRENTS) $(TOP_RESULTS)/dsc_top.lef $(TAP_SIGNOFF)/ir/$$net.current.csv \
	    --net $$net --report $(TAP_SIGNOFF)/report.json || exit 1; \
	done

# A tap that no grid resistor leaves must fail.
TAP_BAD_CASES = tests/cases/tap_currents_bad

tap-currents-bad:
	mkdir -p $(TESTS_BUILD)
	! $(TAP_CURRENTS) $(TAP_BAD_CASES)/two_taps.lef $(TAP_BAD_CASES)/south_tap_only.csv \
	  --net VDD --report $(TAP_BAD_CASES)/power.json >$(TESTS_BUILD)/tap_currents_bad.log
	grep -q '^FAIL tap at 72.00 um (north) meets no grid resistor$$' $(TESTS_BUILD)/tap_currents_bad.log
	@echo "tap-currents-bad: failure seen as expected"

#------------------------------------------------------------------------------
# Minimum Metal4 area on the merged top
#------------------------------------------------------------------------------

# The top's GDS holds the partition's full layout, where the sign-off
# command's checked copy keeps only a black box (run R18).
M4D_BUILD = $(TESTS_BUILD)/m4d
M4D_TOP   = $(TOP_RESULTS)/6_final.gds

# Runs the deck on a top GDS and holds the marker count to the expected one.
# Arguments: GDS, report stem, expected markers.
define m4d_check
	mkdir -p $(M4D_BUILD)
	klayout -b -r tests/drc/m4d.drc -rd thr=3 -rd input=$(abspath $(1)) -rd topcell=dsc_top \
	  -rd report=$(abspath $(M4D_BUILD))/$(2).lyrdb >$(M4D_BUILD)/$(2).log 2>&1
	$(PYTHON_EXE) tests/drc/m4d_count.py $(M4D_BUILD)/$(2).lyrdb $(3)
endef

m4d-top: $(M4D_TOP)
	$(call m4d_check,$<,top,0)

# One 0.09 um2 Metal4 square added to the top must give one marker.
m4d-top-bad: $(M4D_TOP)
	mkdir -p $(M4D_BUILD)
	$(PYTHON_EXE) tests/cases/m4d_bad/add_small_metal4.py $< $(M4D_BUILD)/bad.gds dsc_top
	$(call m4d_check,$(M4D_BUILD)/bad.gds,bad,1)
	@echo "m4d-top-bad: the added square was found, as it must be"

#------------------------------------------------------------------------------
# Status bits into the ring domain
#------------------------------------------------------------------------------

# STATUS_SKEW_ROOT names another tree's RTL, which the bench of this tree
# then runs.
STATUS_SKEW_ROOT  ?= .
STATUS_SKEW_BUILD ?= $(TESTS_BUILD)/status_skew
STATUS_SKEW_BENCH  = $(STATUS_SKEW_BUILD)/obj/status_skew
STATUS_SKEW_FAULT  = +bank_fault=u_part2.u_bank1.u_macro:517:9:1

# Each bit of the status synchroniser is made late in a run of its own,
# a failing BIST with three pixel resets. The running and idle bits are
# also made late in the pixel reset run.
STATUS_SKEW_RUNS = mbist_fault:0 mbist_fault:1 mbist_fault:2 mbist_fault:3 mbist_fault:4 \
                   reset_pix:3 reset_pix:4

STATUS_SKEW_MODELS = tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                     $(KIT_SRAM)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                     $(SRAM_CORE_2P) \
                     $(KIT_STDCELL)/verilog/sg13g2_stdcell.v \
                     $(KIT_STDCELL)/verilog/sg13g2_udp.v

VERILATOR       = verilator
VERILATOR_BENCH = $(VERILATOR) --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
                  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
                  -DFUNCTIONAL -DUNIT_DELAY= --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

status-skew:
	rm -rf $(STATUS_SKEW_BUILD)
	mkdir -p $(STATUS_SKEW_BUILD)
	$(VERILATOR_BENCH) --Mdir $(STATUS_SKEW_BUILD)/obj -o status_skew --top-module dsc_tb -I. \
	  $(STATUS_SKEW_MODELS) $(addprefix $(STATUS_SKEW_ROOT)/,$(XCHECK_RTL_FILES)) \
	  tb/dsc_tb.sv tests/status/status_skew.sv >$(STATUS_SKEW_BUILD)/build.log 2>&1 \
	  || { tail -20 $(STATUS_SKEW_BUILD)/build.log; exit 1; }
	STATUS_SKEW_ARGS="$(STATUS_SKEW_FAULT) $(STATUS_SKEW_ARGS)" \
	  sh tests/status/run_skew.sh $(STATUS_SKEW_BENCH) $(STATUS_SKEW_BUILD) $(STATUS_SKEW_RUNS) \
	  | tee $(STATUS_SKEW_BUILD)/summary.txt
	! grep -q -v '^STATUS_SKEW PASS' $(STATUS_SKEW_BUILD)/summary.txt
	test "$$(grep -c '^STATUS_SKEW PASS' $(STATUS_SKEW_BUILD)/summary.txt)" -eq $(words $(STATUS_SKEW_RUNS))

# The copy crosses the BIST result as two independent bits and reads IDLE
# without the running flag, as release 1.3 did. Every run must finish, and
# the late fail, idle and running bits must each be caught.
STATUS_SKEW_BAD_BUILD = $(TESTS_BUILD)/status_skew_bad
STATUS_SKEW_BAD_PATCH = tests/cases/status_skew_bad/release_1_3_status.patch
STATUS_SKEW_BAD_LINES = $(STATUS_SKEW_BAD_BUILD)/run/summary.txt

status-skew-bad:
	rm -rf $(STATUS_SKEW_BAD_BUILD)
	mkdir -p $(STATUS_SKEW_BAD_BUILD)/rtl
	cp --parents $(XCHECK_RTL_FILES) $(STATUS_SKEW_BAD_BUILD)/rtl
	patch -d $(STATUS_SKEW_BAD_BUILD)/rtl -p1 --forward --no-backup-if-mismatch <$(STATUS_SKEW_BAD_PATCH)
	! $(MAKE) --no-print-directory status-skew STATUS_SKEW_ROOT=$(STATUS_SKEW_BAD_BUILD)/rtl \
	  STATUS_SKEW_BUILD=$(STATUS_SKEW_BAD_BUILD)/run
	test "$$(grep -c '^STATUS_SKEW' $(STATUS_SKEW_BAD_LINES))" -eq $(words $(STATUS_SKEW_RUNS))
	! grep -q 'no result\|exit status' $(STATUS_SKEW_BAD_LINES)
	grep -q '^STATUS_SKEW FAIL test mbist_fault bit 0: .*, [1-9][0-9]* MBIST_DONE without MBIST_FAIL' $(STATUS_SKEW_BAD_LINES)
	grep -q '^STATUS_SKEW FAIL test mbist_fault bit 3: .*, [1-9][0-9]* IDLE with PIX_RESET' $(STATUS_SKEW_BAD_LINES)
	grep -q '^STATUS_SKEW FAIL test mbist_fault bit 4: .*, [1-9][0-9]* IDLE with PIX_RESET' $(STATUS_SKEW_BAD_LINES)
	@echo "status-skew-bad: failure seen as expected"

# The bench on another tree's RTL (BENCH_ROOT) with the SRAM pin check
# printed but not counted, so that the checks behind it are seen on their own
BENCH_ROOT       ?= .
BENCH_PINS_BUILD ?= $(TESTS_BUILD)/bench_pins_off

bench-pins-off:
	rm -rf $(BENCH_PINS_BUILD)
	mkdir -p $(BENCH_PINS_BUILD)/runs
	$(VERILATOR_BENCH) --Mdir $(BENCH_PINS_BUILD)/obj -o bench --top-module dsc_tb -I. \
	  $(STATUS_SKEW_MODELS) $(addprefix $(BENCH_ROOT)/,$(XCHECK_RTL_FILES)) \
	  tb/dsc_tb.sv >$(BENCH_PINS_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BENCH_PINS_BUILD)/build.log; exit 1; }
	BENCH_ARGS=+sram_pin_check=off sh tests/status/run_bench.sh $(BENCH_PINS_BUILD)/obj/bench \
	  $(BENCH_PINS_BUILD)/runs | tee $(BENCH_PINS_BUILD)/summary.txt
	! grep -q -v '^BENCH_RUN PASS' $(BENCH_PINS_BUILD)/summary.txt

#------------------------------------------------------------------------------
# Bank write register reload spacing
#------------------------------------------------------------------------------

include tests/pack/pack.mk

#------------------------------------------------------------------------------
# Corner order of the timing views
#------------------------------------------------------------------------------

include tests/views/views.mk
