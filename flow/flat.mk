# ============================================================================
# flat.mk  Flat timing and pixel-clock insertion across both levels
# ============================================================================

.PHONY: flat-timing flat-timing-bad clock-insertion clock-insertion-bad

FLAT_BUILD             ?= build/flat
FLAT_TOP_RESULTS       ?= build/dsc_top/results/ihp-sg13g2/dsc_top/base
FLAT_PARTITION_RESULTS ?= build/dsc_partition/results/ihp-sg13g2/dsc_partition/base
FLAT_SIGNOFF           ?= build/signoff

# Left empty, each level is read from its sign-off extraction while that is
# current, and from the flow's final netlist and SPEF otherwise. A netlist
# named here needs its SPEF as well, or none to run without parasitics.
FLAT_TOP_NETLIST       ?=
FLAT_TOP_SPEF          ?=
FLAT_PARTITION_NETLIST ?=
FLAT_PARTITION_SPEF    ?=

# Ideal clocks serve only databases without a clock tree
FLAT_CLOCKS        ?= propagated
FLAT_CLOCK_TARGETS ?= flow/flat/clock_targets.tcl

FLAT_MODES   = func shift bist
FLAT_CORNERS = slow fast

FLAT_STA = sta -no_splash -threads 1 -exit

FLAT_ENV = FLAT_TOP_RESULTS=$(FLAT_TOP_RESULTS) \
           FLAT_PARTITION_RESULTS=$(FLAT_PARTITION_RESULTS) \
           FLAT_SIGNOFF=$(FLAT_SIGNOFF) \
           FLAT_NETLISTS=$(FLAT_NETLISTS) \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
           FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
           FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
           FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
           FLAT_CLOCKS=$(FLAT_CLOCKS) \
           FLAT_CLOCK_TARGETS=$(FLAT_CLOCK_TARGETS)

# ----------------------------------------------------------------------------
# Netlists from the routed databases
# ----------------------------------------------------------------------------
# The flow's 6_final.v leaves out the antenna diodes that its SPEF routes
# through, so each level is written again from 6_final.odb. A level named on
# the command line needs none.
FLAT_NETLISTS = $(FLAT_BUILD)/netlists

$(FLAT_NETLISTS)/dsc_top.v: $(FLAT_TOP_RESULTS)/6_final.odb
	FLAT_ODB=$< FLAT_NETLIST=$@ openroad -no_splash -no_init -threads 1 -exit flow/flat/write_netlist.tcl

$(FLAT_NETLISTS)/dsc_partition.v: $(FLAT_PARTITION_RESULTS)/6_final.odb
	FLAT_ODB=$< FLAT_NETLIST=$@ openroad -no_splash -no_init -threads 1 -exit flow/flat/write_netlist.tcl

FLAT_FLOW_NETLISTS = $(if $(FLAT_TOP_NETLIST),,$(FLAT_NETLISTS)/dsc_top.v) \
                     $(if $(FLAT_PARTITION_NETLIST),,$(FLAT_NETLISTS)/dsc_partition.v)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One timer session, whose report, log, verdict and exit status share a stem.
# The status is kept so that every session runs before the verdicts are read.
# Arguments: script, stem, settings.
define flat_session
	mkdir -p $(dir $(2))
	rm -f $(2).rpt $(2).verdict $(2).status
	$(FLAT_ENV) $(3) FLAT_REPORT=$(2).rpt FLAT_VERDICT=$(2).verdict \
	  $(FLAT_STA) $(1) >$(2).log 2>&1; echo $$? >$(2).status
endef

# Prints each verdict and fails unless every session passed.
# Arguments: stems.
define flat_verdicts
	@status=0; \
	for stem in $(1); do \
	  if test -s $$stem.verdict; then cat $$stem.verdict; \
	  else echo "$$stem: no verdict"; grep -m1 '^Error' $$stem.log; fi; \
	  test "$$(cat $$stem.status 2>/dev/null)" = 0 || status=1; \
	done; \
	exit $$status
endef

# A bad case must fail, and for the reason given.
# Arguments: stem, pattern of the failure line in the report.
define flat_expect_failure
	test "$$(cat $(1).status)" != 0
	grep -E -q '$(2)' $(1).rpt
	@echo "$(notdir $(1)): failure seen as expected"
endef

# ----------------------------------------------------------------------------
# Flat timing, every mode and corner
# ----------------------------------------------------------------------------
FLAT_TIMING_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
FLAT_TIMING_JOBS = $(addprefix flat-timing-,$(FLAT_TIMING_RUNS))

.PHONY: $(FLAT_TIMING_JOBS)

$(FLAT_TIMING_JOBS): flat-timing-%: $(FLAT_FLOW_NETLISTS)
	$(call flat_session,flow/flat/flat_timing.tcl,$(FLAT_BUILD)/timing/$*, \
	  FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_SDC=flow/top/$(word 1,$(subst -, ,$*)).sdc)

flat-timing: $(FLAT_TIMING_JOBS)
	$(call flat_verdicts,$(addprefix $(FLAT_BUILD)/timing/,$(FLAT_TIMING_RUNS)))

# ----------------------------------------------------------------------------
# Clock insertion and skew, every mode and corner
# ----------------------------------------------------------------------------
CLOCK_INSERTION_JOBS = $(addprefix clock-insertion-,$(FLAT_TIMING_RUNS))

.PHONY: $(CLOCK_INSERTION_JOBS)

$(CLOCK_INSERTION_JOBS): clock-insertion-%: $(FLAT_FLOW_NETLISTS)
	$(call flat_session,flow/flat/clock_insertion.tcl,$(FLAT_BUILD)/clock/$*, \
	  FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_SDC=flow/top/$(word 1,$(subst -, ,$*)).sdc)

clock-insertion: $(CLOCK_INSERTION_JOBS)
	$(call flat_verdicts,$(addprefix $(FLAT_BUILD)/clock/,$(FLAT_TIMING_RUNS)))

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
FLAT_BAD_CASES = tests/cases/flat_bad
FLAT_BAD_BUILD = $(FLAT_BUILD)/bad

# Nine nanoseconds of setup uncertainty on pix_clk must give negative setup
# slack, and a partition level with no results must stop on the missing file.
FLAT_BAD_SETUP   = ^FAIL  setup pix_clk -[0-9.]+ ns$$
FLAT_BAD_MISSING = ^FAIL  missing .*partition netlist $(FLAT_BAD_BUILD)/empty/dsc_partition.v

flat-timing-bad: $(FLAT_FLOW_NETLISTS)
	$(call flat_session,flow/flat/flat_timing.tcl,$(FLAT_BAD_BUILD)/tight_setup, \
	  FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=$(FLAT_BAD_CASES)/func_tight_setup.sdc)
	$(call flat_expect_failure,$(FLAT_BAD_BUILD)/tight_setup,$(FLAT_BAD_SETUP))
	mkdir -p $(FLAT_BAD_BUILD)/empty
	$(call flat_session,flow/flat/flat_timing.tcl,$(FLAT_BAD_BUILD)/missing_partition, \
	  FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=flow/top/func.sdc \
	  FLAT_PARTITION_RESULTS=$(FLAT_BAD_BUILD)/empty FLAT_SIGNOFF=$(FLAT_BAD_BUILD)/empty \
	  FLAT_NETLISTS=$(FLAT_BAD_BUILD)/empty FLAT_PARTITION_NETLIST= FLAT_PARTITION_SPEF=)
	$(call flat_expect_failure,$(FLAT_BAD_BUILD)/missing_partition,$(FLAT_BAD_MISSING))

# A tightened insertion bound, and a bank write clock listed as a pixel sink
FLAT_BAD_INSERTION = ^insertion max, derated +[0-9.]+ +<= +0[.]500 +FAIL$$
FLAT_BAD_SINK      = ^FAIL  SRAM clock pin u_part0/u_bank0[.]u_macro/A_CLK is missing or not on pix_clk$$

clock-insertion-bad: $(FLAT_FLOW_NETLISTS)
	$(call flat_session,flow/flat/clock_insertion.tcl,$(FLAT_BAD_BUILD)/tight_clock, \
	  FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=flow/top/func.sdc \
	  FLAT_CLOCK_TARGETS=$(FLAT_BAD_CASES)/clock_targets_tight.tcl)
	$(call flat_expect_failure,$(FLAT_BAD_BUILD)/tight_clock,$(FLAT_BAD_INSERTION))
	$(call flat_expect_failure,$(FLAT_BAD_BUILD)/tight_clock,$(FLAT_BAD_SINK))
