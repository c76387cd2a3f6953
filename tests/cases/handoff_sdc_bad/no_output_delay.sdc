# ============================================================================
# no_output_delay.sdc  Partition constraints without output budgets
# ============================================================================

create_clock -name pix_clk -period 10.0 [get_ports pix_clk]
create_clock -name acq_clk -period 20.0 [get_ports acq_clk]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_input_delay 3.0 -clock pix_clk [get_ports {req_* bist_* scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay 3.0 -clock pix_clk [get_ports {scan_enable test_mode mbist_mode pix_rst_n}]
set_input_delay 6.0 -clock acq_clk [get_ports {wr_* scan_in[3] acq_rst_n}]

# Only the partial sums get an output budget
set_output_delay 6.0 -clock pix_clk [get_ports partial_*]
