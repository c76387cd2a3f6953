#==============================================================================
# noreset.mk : registers without reset kept one for one
#==============================================================================

.PHONY: noreset noreset-bad

NORESET_BAD   = tests/cases/noreset_bad
NORESET_BUILD = $(TESTS_BUILD)/noreset_bad
NORESET_LIB   = $(KIT_STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

noreset:
	$(call require_netlists,$(PARTITION_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v)
	$(PYTHON) tests/noreset/noreset_check.py $(PARTITION_RESULTS)/1_1_yosys_canonicalize.rtlil \
	  $(PARTITION_RESULTS)/1_2_yosys.v dsc_partition
	$(PYTHON) tests/noreset/noreset_check.py $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil \
	  $(TOP_RESULTS)/1_2_yosys.v dsc_top

# Synthesis merges the two copies, so the check must fail
noreset-bad:
	mkdir -p $(NORESET_BUILD)
	$(YOSYS) -q -p "read_verilog -sv $(NORESET_BAD)/copies.sv; hierarchy -top copies; proc; \
	  write_rtlil $(NORESET_BUILD)/copies.rtlil; synth -top copies; \
	  dfflibmap -liberty $(NORESET_LIB); abc -liberty $(NORESET_LIB); \
	  hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; \
	  write_verilog -noattr $(NORESET_BUILD)/copies.v"
	! $(PYTHON) tests/noreset/noreset_check.py $(NORESET_BUILD)/copies.rtlil $(NORESET_BUILD)/copies.v copies \
	  >$(NORESET_BUILD)/check.log 2>&1
	grep -q "FAIL noreset: 4 register bits without reset have no flop of their own" $(NORESET_BUILD)/check.log
	@echo "PASS noreset-bad"
