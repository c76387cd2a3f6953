# ============================================================================
# common.sdc  Clocks, interfaces and crossings of dsc_top
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# PIX_PERIOD in the environment sets another pixel period for a trial. The
# functional modes run on it, and every bound of one pixel period follows it
# in every mode.
set pix_func_period 10.0
if {[info exists ::env(PIX_PERIOD)]} {
  set pix_func_period $::env(PIX_PERIOD)
}

# mode     pix_clk           acq_clk  ring_clk  (ns)
set clock_periods [dict create \
  func     [list $pix_func_period  20.0     40.0] \
  bist     [list $pix_func_period  20.0     40.0] \
  shift    [list 40.0              40.0     40.0]]
lassign [dict get $clock_periods $timing_mode] pix_period acq_period ring_period

create_clock -name pix_clk  -period $pix_period  [get_ports pix_clk]
create_clock -name acq_clk  -period $acq_period  [get_ports acq_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

foreach clock {pix_clk acq_clk ring_clk} {
  set period [get_property [get_clocks $clock] period]
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold  0.05                    [get_clocks $clock]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
# The timing views are written without port drivers.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the port registers, which
# stands for the leaf arrival of the logic on the other side.
source /opt/signoff/sdc.tcl
set pix_reference  [at_mean_arrival pix_clk]
set acq_reference  [at_mean_arrival acq_clk]
set ring_reference [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Acquisition stream (west, acq_clk)
# ----------------------------------------------------------------------------
set acq_inputs [get_ports {s_acq_tdata[*] s_acq_tuser[*] s_acq_tlast s_acq_tvalid}]
set_input_delay  {*}$acq_reference -max 9.0 $acq_inputs
set_input_delay  {*}$acq_reference -min 0.0 $acq_inputs
set_output_delay {*}$acq_reference -max 9.0 [get_ports s_acq_tready]
set_output_delay {*}$acq_reference -min 0.0 [get_ports s_acq_tready]

# ----------------------------------------------------------------------------
# Pixel stream and BIST result (east and south, pix_clk)
# ----------------------------------------------------------------------------
set pix_outputs [get_ports {m_pix_tdata[*] m_pix_tuser m_pix_tlast m_pix_tvalid}]
set_input_delay  {*}$pix_reference -max 5.0 [get_ports m_pix_tready]
set_input_delay  {*}$pix_reference -min 0.0 [get_ports m_pix_tready]
set_output_delay {*}$pix_reference -max 5.0 $pix_outputs
set_output_delay {*}$pix_reference -min 0.0 $pix_outputs

set bist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$pix_reference -max 5.0 $bist_outputs
set_output_delay {*}$pix_reference -min 0.0 $bist_outputs

# ----------------------------------------------------------------------------
# Register ring (south, ring_clk)
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_data[*] ring_in_strobe}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_strobe}]
set_input_delay  {*}$ring_reference -max 16.0 $ring_inputs
set_input_delay  {*}$ring_reference -min 0.0  $ring_inputs
set_output_delay {*}$ring_reference -max 16.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0  $ring_outputs

# ----------------------------------------------------------------------------
# Scan chains (south)
# ----------------------------------------------------------------------------
# Partition p owns bits 4p to 4p+3 (the last on acq_clk), the top owns bits
# 16 to 23 (22 on acq_clk, 23 on ring_clk). Each port gets 30% of its chain
# clock's period outside the block.
set acq_chains  {3 7 11 15 22}
set ring_chains {23}
for {set bit 0} {$bit < 24} {incr bit} {
  if {$bit in $acq_chains} {
    set chain_clock acq_clk
    set reference $acq_reference
  } elseif {$bit in $ring_chains} {
    set chain_clock ring_clk
    set reference $ring_reference
  } else {
    set chain_clock pix_clk
    set reference $pix_reference
  }
  set outside [expr {0.3 * [get_property [get_clocks $chain_clock] period]}]
  set_input_delay  {*}$reference -max $outside [get_ports "scan_in\[$bit\]"]
  set_input_delay  {*}$reference -min 0.0      [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$reference -max $outside [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$reference -min 0.0      [get_ports "scan_out\[$bit\]"]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The resets are asserted asynchronously. A bound of one pixel period covers
# the reset synchronisers and, in test mode, the bypass to every register.
set reset_ports [get_ports {pix_rst_n acq_rst_n ring_rst_n}]
set_max_delay $pix_func_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Ring to pixel configuration handshake
# ----------------------------------------------------------------------------
# The request toggle enters a two-flop synchroniser. A bound of one pixel
# period keeps it to one stage of delay.
set req_first_stage [get_cells u_config_cdc.u_req_sync.stage*]
set_max_delay $pix_func_period -ignore_clock_latency -from [get_clocks ring_clk] -to $req_first_stage
set_false_path -hold -from [get_clocks ring_clk] -to $req_first_stage

# The payload is held from launch until the acknowledge returns and is read
# two pixel cycles after the request toggle, so one pixel period is safe.
set payload [get_cells {u_config_cdc.transfer_tag* u_config_cdc.transfer_kind* u_config_cdc.transfer_addr* u_config_cdc.transfer_data*}]
set_max_delay $pix_func_period -ignore_clock_latency -from $payload -to [get_clocks pix_clk]
set_false_path -hold -from $payload -to [get_clocks pix_clk]

# The acknowledge toggle returns through a two-flop synchroniser.
set ack_first_stage [get_cells u_config_cdc.u_ack_sync.stage*]
set_max_delay $pix_func_period -ignore_clock_latency -from [get_clocks pix_clk] -to $ack_first_stage
set_false_path -hold -from [get_clocks pix_clk] -to $ack_first_stage

# The verdict is stable once the acknowledge has passed its synchroniser,
# and the ring side samples it only then.
set verdict [get_cells u_config_cdc.result_done*]
set_max_delay $pix_func_period -ignore_clock_latency -from $verdict -to [get_clocks ring_clk]
set_false_path -hold -from $verdict -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Status into the ring domain
# ----------------------------------------------------------------------------
# Pixel reset, idle, commit and BIST status levels enter a two-flop
# synchroniser, bounded by one pixel period.
set pix_status_first_stage [get_cells u_config_cdc.u_pix_status_sync.stage*]
set_max_delay $pix_func_period -ignore_clock_latency -from [get_clocks pix_clk] -to $pix_status_first_stage
set_false_path -hold -from [get_clocks pix_clk] -to $pix_status_first_stage

# The acquisition error level enters its own two-flop synchroniser, bounded
# by one acquisition period.
set acq_status_first_stage [get_cells u_config_cdc.u_acq_status_sync.stage*]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks acq_clk] -to $acq_status_first_stage
set_false_path -hold -from [get_clocks acq_clk] -to $acq_status_first_stage
