# ============================================================================
# post_cts.tcl  Far clock pins, branch padding, port budgets and repair
# ============================================================================

source flow/top/clock_groups.tcl
source flow/top/clock_pad.tcl

# The port budgets count from the mean leaf arrival, which exists only once
# the tree is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
