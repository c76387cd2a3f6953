#==============================================================================
# partition.sdc : dsc_partition clocks, ports and crossings
#==============================================================================

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name acq_clk -period $acq_period [get_ports acq_clk]

set_clock_uncertainty -setup [expr {0.03 * $pix_period}] [get_clocks pix_clk]
set_clock_uncertainty -setup [expr {0.03 * $acq_period}] [get_clocks acq_clk]
set_clock_uncertainty -hold  0.05                        [get_clocks {pix_clk acq_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# Test and BIST controls are static inputs, so each mode holds them at
# its own values and times only the paths that mode uses.
foreach {port value} $mode_values {
  set_case_analysis $value [get_ports $port]
}

#------------------------------------------------------------------------------
# Derates, drivers and loads
#------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The timing views are written without port drivers.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

#------------------------------------------------------------------------------
# pix_clk interface
#------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set pix_inputs [get_ports {req_* bist_write bist_read bist_addr* bist_checker bist_invert
                           scan_in[0] scan_in[1] scan_in[2]
                           scan_enable test_mode mbist_mode}]
set pix_outputs [get_ports {partial_* bist_fail* scan_out[0] scan_out[1] scan_out[2]}]

set pix_outside [at_mean_arrival pix_clk]
set_input_delay  {*}$pix_outside -max [expr {0.3 * $pix_period}] $pix_inputs
set_input_delay  {*}$pix_outside -min 0.0                        $pix_inputs
set_output_delay {*}$pix_outside -max [expr {0.6 * $pix_period}] $pix_outputs
set_output_delay {*}$pix_outside -min 0.0                        $pix_outputs

#------------------------------------------------------------------------------
# acq_clk interface
#------------------------------------------------------------------------------

set acq_inputs  [get_ports {wr_* scan_in[3]}]
set acq_outputs [get_ports {scan_out[3]}]

set acq_outside [at_mean_arrival acq_clk]
set_input_delay  {*}$acq_outside -max [expr {0.3 * $acq_period}] $acq_inputs
set_input_delay  {*}$acq_outside -min 0.0                        $acq_inputs
set_output_delay {*}$acq_outside -max [expr {0.6 * $acq_period}] $acq_outputs
set_output_delay {*}$acq_outside -min 0.0                        $acq_outputs

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------

# pix_rst_n and acq_rst_n are asserted asynchronously. Each is bounded to the
# input budget of its clock instead of being timed from a clock edge.
set_max_delay [expr {0.3 * $pix_period}] -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
set_max_delay [expr {0.3 * $acq_period}] -ignore_clock_latency -from [get_ports acq_rst_n]
set_false_path -hold -from [get_ports acq_rst_n]

#------------------------------------------------------------------------------
# acq_clk to pix_clk crossings
#------------------------------------------------------------------------------

set write_flags [get_cells {u_pack.g_bank*.write_flag*}]
set flag_first  [get_cells {u_pack.g_bank*.u_flag_sync.stage*}]
set write_words [get_cells {u_pack.g_bank*.write_addr* u_pack.g_bank*.write_data*}]
set pix_copies  [get_cells {u_pack.g_bank*.match_e2* u_pack.g_bank*.copy_e2*}]

# Each bank's write flag enters pix_clk through a two-flop synchroniser. One
# pixel period bounds its skew to the write word, which is held for 160 ns
# with beams of 256 samples and for as little as 100 ns after a beam that
# ends early (specification, section 4.3).
set_max_delay $pix_period -ignore_clock_latency -from $write_flags -to $flag_first
set_false_path -hold -from $write_flags -to $flag_first

# The address compare and the data copy are enabled by the synchronised flag,
# at least two pixel edges after the write word is loaded. One pixel period
# makes sure the word has settled at the compare and copy registers by then.
# A reload of bank 0 or 1 right after a short beam can still fall while they
# are enabled, which no constraint covers (specification, section 4.3).
set_max_delay $pix_period -ignore_clock_latency -from $write_words -to $pix_copies
set_false_path -hold -from $write_words -to $pix_copies
