source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# test_mode high selects scan_clk at every root mux and holds the asynchronous resets off.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan path of every flop, opens every clock gate and stops the SRAMs.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SCAN PORTS (scan_clk, north)
set scan_budget [at_mean_arrival scan_clk]
set_input_delay {*}$scan_budget -max 8.0 [get_ports {scan_in*}]
set_input_delay {*}$scan_budget -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$scan_budget -max 8.0 [get_ports {scan_out*}]
set_output_delay {*}$scan_budget -min 0.0 [get_ports {scan_out*}]

# FUNCTIONAL PORTS
# In shift the functional inputs reach only data pins that scan_en closes, and the outputs follow shift
# data. They get the scan ports' budget so that every port is constrained.
set data_inputs [get_ports {hit* req_* apb_sel apb_enable apb_write apb_addr* apb_wdata* rx_rst_n core_rst_n presetn}]
set_input_delay {*}$scan_budget -max 8.0 $data_inputs
set_input_delay {*}$scan_budget -min 0.0 $data_inputs
set data_outputs [get_ports {link* apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$scan_budget -max 8.0 $data_outputs
set_output_delay {*}$scan_budget -min 0.0 $data_outputs
