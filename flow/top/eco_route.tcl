# ============================================================================
# eco_route.tcl  Routing of the top after its timing ECO
# ============================================================================

# Reads the database that flow/top/eco_timing.tcl leaves, with its new
# cells placed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_edit.odb 5_route.sdc
set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# ----------------------------------------------------------------------------
# Routing, fill and supply
# ----------------------------------------------------------------------------
# The detailed router does not route a partly routed top incrementally here:
# with the untouched wires kept it read some of its own wires as diagonal
# (DRT-1010, at the access points of off-grid macro and port pins), and with
# those taken out it began from 166,000 violations against 6,756 in the
# flow's own first pass. An incremental global route of the 1,351 nets that
# the design-rule repair touched did not end in 25 minutes. Every signal
# wire is therefore taken out, and the top is routed again, globally with
# the flow's settings and then in detail.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::info FLW 64 "$rerouted signal wires taken out"

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  -congestion_iterations 30 -verbose

proc route_all {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# Antenna repair rounds, each with a margin on the ratio. In the clean
# rebuild of run R19 one net (u_acq_in.wr_data[15], Metal3 into a buf_4 at
# ratio 265 against 200) kept its violation through three rounds without a
# margin, and the stage went on without an error.
set_propagated_clock [all_clocks]
route_all
set rounds 0
while {[check_antennas] && $rounds < 6} {
  repair_antennas -ratio_margin 20
  route_all
  incr rounds
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  utl::error FLW 88 "antenna violations left after $rounds repair rounds"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  utl::error FLW 62 "the ECO left unrouted nets"
}
orfs_write_db $results/5_4_eco.odb
