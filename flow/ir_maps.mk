# ============================================================================
# ir_maps.mk  IR drop maps of both levels, before and after the tap repair
# ============================================================================

.PHONY: ir-pretap ir-maps ir-maps-bad

PYTHON  ?= python3
SIGNOFF ?= signoff

IR_MAPS    ?= build/ir
IR_RUN     ?=
IR_MAP      = $(PYTHON) flow/common/ir_map.py
IR_GEOMETRY = openroad -no_splash -no_init -threads 1 -exit flow/common/ir_geometry.tcl

IR_MAPS_PARTITION_ODB ?= build/dsc_partition/results/ihp-sg13g2/dsc_partition/base/6_final.odb
IR_MAPS_TOP_ODB       ?= build/dsc_top/results/ihp-sg13g2/dsc_top/base/6_final.odb
IR_PRETAP_FILLED_ODB  ?= build/dsc_top/results/ihp-sg13g2/dsc_top/base/5_3_fillcell.odb
IR_MAPS_PARTITION_RUN ?= build/signoff/dsc_partition
IR_MAPS_TOP_RUN       ?= build/signoff/dsc_top
IR_MAPS_PRETAP_RUN    ?= build/signoff/dsc_top_pretap

# ----------------------------------------------------------------------------
# Top drop before the tap repair
# ----------------------------------------------------------------------------
# The sign-off command's own power and ir checks on the filled route, which
# the post-route stage reads before it adds the tap bars. The route stage
# leaves the supply pins of fill cells and of its own buffers on no net, so
# the checks read a copy with those pins joined (dsc_top_pretap.toml names
# it). The partitions are charged their own sign-off run's power, so that
# run must have ended.
IR_PRETAP_JOBS ?= 4
IR_PRETAP_ODB   = build/ir/dsc_top_pretap.odb

$(IR_PRETAP_ODB): $(IR_PRETAP_FILLED_ODB) flow/common/supply_connect.tcl
	mkdir -p $(@D)
	SUPPLY_CONNECT_IN=$< SUPPLY_CONNECT_OUT=$(@D)/part_$(@F) \
	  openroad -no_splash -no_init -threads 1 -exit flow/common/supply_connect.tcl
	mv $(@D)/part_$(@F) $@

ir-pretap: $(IR_PRETAP_ODB)
	$(SIGNOFF) run signoff/dsc_top_pretap.toml -j $(IR_PRETAP_JOBS) --only power,ir --out $(IR_MAPS_PRETAP_RUN)

# ----------------------------------------------------------------------------
# Geometry of each database
# ----------------------------------------------------------------------------
$(IR_MAPS)/dsc_partition.geometry.json: $(IR_MAPS_PARTITION_ODB) flow/common/ir_geometry.tcl
$(IR_MAPS)/dsc_top.geometry.json: $(IR_MAPS_TOP_ODB) flow/common/ir_geometry.tcl
$(IR_MAPS)/dsc_top_pretap.geometry.json: $(IR_PRETAP_ODB) flow/common/ir_geometry.tcl

$(IR_MAPS)/%.geometry.json:
	mkdir -p $(@D)
	IR_GEOMETRY_ODB=$(firstword $^) IR_GEOMETRY_OUT=$@.part $(IR_GEOMETRY)
	mv $@.part $@

# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------
# Each rail of the top shares one scale before and after the repair. The
# partition's drop is far below its limit, so its maps get a fixed scale
# that shows where the drop lies.
IR_MAPS_PARTITION_VMAX_MV ?= 0.5
IR_MAPS_PARTITION_BIN_UM  ?= 8
IR_MAPS_TOP_BIN_UM        ?= 16

IR_MAP_PARTITION = $(IR_MAP) --geometry $(IR_MAPS)/dsc_partition.geometry.json --run '$(IR_RUN)' \
                   --limit-pct 0.5 --vmax-mv $(IR_MAPS_PARTITION_VMAX_MV) --bin-um $(IR_MAPS_PARTITION_BIN_UM)
IR_MAP_TOP       = $(IR_MAP) --geometry $(IR_MAPS)/dsc_top.geometry.json --run '$(IR_RUN)' \
                   --limit-pct 1.1 --bin-um $(IR_MAPS_TOP_BIN_UM) --stage 'after the tap repair'
IR_MAP_PRETAP    = $(IR_MAP) --geometry $(IR_MAPS)/dsc_top_pretap.geometry.json --run '$(IR_RUN)' \
                   --limit-pct 1.1 --bin-um $(IR_MAPS_TOP_BIN_UM) --stage 'before the tap repair'

ir-maps: $(IR_MAPS)/dsc_partition.geometry.json $(IR_MAPS)/dsc_top.geometry.json \
         $(IR_MAPS)/dsc_top_pretap.geometry.json
	@test -n "$(IR_RUN)" || { echo "ir-maps: name the run for the titles, for example IR_RUN=R26"; exit 1; }
	@for pair in "$(IR_MAPS_PARTITION_RUN) $(IR_MAPS_PARTITION_ODB)" "$(IR_MAPS_TOP_RUN) $(IR_MAPS_TOP_ODB)" \
	             "$(IR_MAPS_PRETAP_RUN) $(IR_PRETAP_ODB)"; do \
	  set -- $$pair; \
	  test $$1/report.json -nt $$2 || { echo "ir-maps: $$1/report.json is missing or older than $$2"; exit 1; }; \
	done
	$(IR_MAP_PARTITION) --net VDD $(IR_MAPS_PARTITION_RUN)/ir/VDD.voltage.csv $(IR_MAPS)/ir_partition_vdd.png
	$(IR_MAP_PARTITION) --net VSS --ground $(IR_MAPS_PARTITION_RUN)/ir/VSS.voltage.csv $(IR_MAPS)/ir_partition_vss.png
	$(IR_MAP_TOP) --net VDD --scale-with $(IR_MAPS_PRETAP_RUN)/ir/VDD.voltage.csv \
	  $(IR_MAPS_TOP_RUN)/ir/VDD.voltage.csv $(IR_MAPS)/ir_top_vdd.png
	$(IR_MAP_PRETAP) --net VDD --scale-with $(IR_MAPS_TOP_RUN)/ir/VDD.voltage.csv \
	  $(IR_MAPS_PRETAP_RUN)/ir/VDD.voltage.csv $(IR_MAPS)/ir_top_vdd_pretap.png
	$(IR_MAP_TOP) --net VSS --ground --scale-with $(IR_MAPS_PRETAP_RUN)/ir/VSS.voltage.csv \
	  $(IR_MAPS_TOP_RUN)/ir/VSS.voltage.csv $(IR_MAPS)/ir_top_vss.png
	$(IR_MAP_PRETAP) --net VSS --ground --scale-with $(IR_MAPS_TOP_RUN)/ir/VSS.voltage.csv \
	  $(IR_MAPS_PRETAP_RUN)/ir/VSS.voltage.csv $(IR_MAPS)/ir_top_vss_pretap.png

# ----------------------------------------------------------------------------
# Maps of truncated voltage files
# ----------------------------------------------------------------------------
# The top's VSS file cut inside a line, and the partition's cut inside its
# last number, which still reads as a whole row. Neither may give a map.
IR_MAPS_BAD = $(TESTS_BUILD)/ir_maps_bad

ir-maps-bad: $(IR_MAPS)/dsc_partition.geometry.json $(IR_MAPS)/dsc_top.geometry.json
	rm -rf $(IR_MAPS_BAD)
	mkdir -p $(IR_MAPS_BAD)
	if $(IR_MAP_TOP) --net VSS --ground --vmax-mv 12 tests/cases/ir_total_bad/VSS.voltage.csv \
	     $(IR_MAPS_BAD)/cut_line.png >$(IR_MAPS_BAD)/cut_line.log 2>&1; then \
	  echo "ir-map drew a voltage file cut inside a line"; exit 1; \
	fi
	grep -q 'VSS.voltage.csv:4: unparsed line' $(IR_MAPS_BAD)/cut_line.log
	head -c -3 $(IR_MAPS_PARTITION_RUN)/ir/VSS.voltage.csv >$(IR_MAPS_BAD)/VSS.voltage.csv
	if $(IR_MAP_PARTITION) --net VSS --ground $(IR_MAPS_BAD)/VSS.voltage.csv \
	     $(IR_MAPS_BAD)/cut_end.png >$(IR_MAPS_BAD)/cut_end.log 2>&1; then \
	  echo "ir-map drew a voltage file cut inside its last number"; exit 1; \
	fi
	grep -q 'VSS.voltage.csv:[0-9]*: last line cut short' $(IR_MAPS_BAD)/cut_end.log
	test ! -e $(IR_MAPS_BAD)/cut_line.png && test ! -e $(IR_MAPS_BAD)/cut_end.png
	@echo "ir-maps-bad: failure seen as expected"
