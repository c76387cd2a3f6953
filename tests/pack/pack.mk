#==============================================================================
# pack.mk : bank write register reload spacing
#==============================================================================

.PHONY: short-beam short-beam-bad

SHORT_BEAM_BUILD = $(TESTS_BUILD)/short_beam
SHORT_BEAM_BENCH = tests/pack/short_beam_tb.sv
SHORT_BEAM_CASES = tests/cases/short_beam
SHORT_BEAM_VVP   = $(SHORT_BEAM_BUILD)/short_beam.vvp

$(SHORT_BEAM_VVP): $(SHORT_BEAM_BENCH) $(XCHECK_RTL_FILES) $(CELL_MODELS)
	mkdir -p $(@D)
	$(IVERILOG) -s short_beam_tb -o $@ $(SHORT_BEAM_BENCH) $(XCHECK_RTL_FILES) \
	  $(CELL_MODELS) $(SRAM_WRAPPER_MODELS) $(SRAM_CORE_2P) $(SRAM_CORE_1P) >$(@D)/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(@D)/compile.log; exit 1; }

# Arguments: case, plusargs, log name.
define short_beam_run
	$(VVP) $(SHORT_BEAM_VVP) +case=$(SHORT_BEAM_CASES)/$(1).txt $(2) >$(SHORT_BEAM_BUILD)/$(3).log 2>&1 || true
	grep '^SHORT_BEAM' $(SHORT_BEAM_BUILD)/$(3).log
endef

# Beams of 256 samples reload every bank after exactly 8 cycles with the
# flag clear, and beams that run long after at least 8. A beam that ends
# early can reload bank k after 5 + k cycles, bank 0 with its flag still set.
short-beam: $(SHORT_BEAM_VVP)
	$(call short_beam_run,well_formed,+min_spacing=8 +expect_min=8:8:8:8 +flagged=none,well_formed)
	grep -q '^SHORT_BEAM PASS' $(SHORT_BEAM_BUILD)/well_formed.log
	$(call short_beam_run,short,+min_spacing=5 +expect_min=5:6:7:8 +flagged=some,short)
	grep -q '^SHORT_BEAM PASS' $(SHORT_BEAM_BUILD)/short.log
	$(call short_beam_run,long,+min_spacing=8 +expect_min=8:8:8:8 +flagged=none,long)
	grep -q '^SHORT_BEAM PASS' $(SHORT_BEAM_BUILD)/long.log

# The short beams held to the 8 cycles of full beams must fail.
short-beam-bad: $(SHORT_BEAM_VVP)
	$(call short_beam_run,short,+min_spacing=8 +flagged=none,short_bad)
	! grep -q '^SHORT_BEAM PASS' $(SHORT_BEAM_BUILD)/short_bad.log
	grep -q '^SHORT_BEAM FAIL u_part0 bank 0 reloaded 5 cycles after' $(SHORT_BEAM_BUILD)/short_bad.log
	@echo "short-beam-bad: failure seen as expected"
