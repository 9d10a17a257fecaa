source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 6.237 [get_ports clk_core]
create_clock -name rx_clk -period 6.237 [get_ports rx_clk]
create_clock -name pclk -period 25.0 [get_ports pclk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# test_mode low selects the functional clock at every root mux and lets the resets through.
set_case_analysis 0 [get_ports test_mode]
# scan_en low closes the scan path of every flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# RECEIVER PORTS (rx_clk, west)
set rx_budget [at_mean_arrival rx_clk]
set_input_delay {*}$rx_budget -max 2.5 [get_ports {hit*}]
set_input_delay {*}$rx_budget -min 0.0 [get_ports {hit*}]

# REQUEST PORTS (clk_core, south)
set core_budget [at_mean_arrival clk_core]
set_input_delay {*}$core_budget -max 3.1 [get_ports {req_*}]
set_input_delay {*}$core_budget -min 0.0 [get_ports {req_*}]

# LINK PORTS (clk_core, east)
set_output_delay {*}$core_budget -max 2.5 [get_ports {link*}]
set_output_delay {*}$core_budget -min 0.0 [get_ports {link*}]

# APB PORTS (pclk, north)
set apb_budget [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$apb_budget -max 11.0 $apb_inputs
set_input_delay {*}$apb_budget -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb_budget -max 11.0 $apb_outputs
set_output_delay {*}$apb_budget -min 0.0 $apb_outputs

# RECEIVER FIFOS (rx_clk and clk_core)
# The write pointer and the drop count leave rx_clk as Gray codes and are read through two-flop
# synchronizers in clk_core. The bound keeps the bits of one code within a core cycle of each other,
# so a sample is off by one count at most, and hold does not apply.
set rx_gray [get_cells {*u_rx.write_gray_q* *u_rx.drop_gray_q*}]
set core_gray_sync [get_cells {*u_rx.g_write_pointer_sync*stage_q* *u_rx.g_drop_sync*stage_q*}]
set_max_delay 6.0 -ignore_clock_latency -from $rx_gray -to $core_gray_sync
set_false_path -hold -from $rx_gray -to $core_gray_sync
# The read pointer returns into rx_clk in the same way.
set core_gray [get_cells {*u_rx.read_gray_q*}]
set rx_gray_sync [get_cells {*u_rx.g_read_pointer_sync*stage_q*}]
set_max_delay 6.0 -ignore_clock_latency -from $core_gray -to $rx_gray_sync
set_false_path -hold -from $core_gray -to $rx_gray_sync
# A FIFO entry is read in clk_core only after the write pointer that covers it has passed its
# synchronizer, two core cycles after the entry settles.
set rx_entries [get_cells {*u_rx.g_entry*word_q*}]
set core_pop [get_cells {*u_rx.pop_word_q*}]
set_max_delay 6.0 -ignore_clock_latency -from $rx_entries -to $core_pop
set_false_path -hold -from $rx_entries -to $core_pop
# The stop, hold and cleared flags of the FIFO reset handshake reach the other side through two-flop
# synchronizers. Each flag is one bit and stays put until the other side has answered.
set rx_flags [get_cells {*u_rx.write_stop_q* *u_rx.write_hold_q* *u_rx.write_cleared_q*}]
set core_flag_sync [get_cells {*u_rx.u_write_stop_sync.stage_q* *u_rx.u_write_hold_sync.stage_q* *u_rx.u_write_clear_sync.stage_q*}]
set_max_delay 6.0 -ignore_clock_latency -from $rx_flags -to $core_flag_sync
set_false_path -hold -from $rx_flags -to $core_flag_sync
# The core flags return into rx_clk in the same way.
set core_flags [get_cells {*u_rx.read_stop_q* *u_rx.read_hold_q* *u_rx.read_cleared_q*}]
set rx_flag_sync [get_cells {*u_rx.u_read_stop_sync.stage_q* *u_rx.u_read_hold_sync.stage_q* *u_rx.u_read_clear_sync.stage_q*}]
set_max_delay 6.0 -ignore_clock_latency -from $core_flags -to $rx_flag_sync
set_false_path -hold -from $core_flags -to $rx_flag_sync

# APB HANDSHAKE (pclk and clk_core)
# The request toggle is sampled by a two-flop synchronizer in clk_core, and the payload is held from
# the toggle until the acknowledge returns, so it is captured at least two core cycles after it
# settles. The bound keeps payload skew under one core cycle, and hold does not apply.
set apb_request [get_cells {u_config.request_*}]
set core_request [get_cells {u_config.u_request_sync.stage_q* u_config.capture_*}]
set_max_delay 6.0 -ignore_clock_latency -from $apb_request -to $core_request
set_false_path -hold -from $apb_request -to $core_request
# The acknowledge toggle returns through a two-flop synchronizer in pclk, and the response is held
# until the next request, so PRDATA and PSLVERR sample it two pclk cycles after it settles.
set core_response [get_cells {u_config.acknowledge* u_config.response_*}]
set apb_response [get_cells {u_config.u_ack_sync.stage_q* u_config.apb_rdata* u_config.apb_slverr*}]
set_max_delay 6.0 -ignore_clock_latency -from $core_response -to $apb_response
set_false_path -hold -from $core_response -to $apb_response

# The core reset state reaches the APB side through a two-flop reset synchronizer, so that accesses end
# with PSLVERR while the core is in reset. It clears both stages and the request toggle at once, so a
# stopped pclk keeps no stale state. Its release needs no timing against pclk: the synchronizer takes
# it in two stages, and the toggle holds 0 meanwhile, since no transfer starts before the synchronizer
# shows the core up.
set core_reset_state [get_cells {u_core_reset_sync.release_q*}]
set apb_reset_seen [get_cells {u_config.u_core_reset_sync.stage_q* u_config.u_core_reset_sync.sync_q* u_config.request_toggle*}]
set_max_delay 6.0 -ignore_clock_latency -from $core_reset_state -to $apb_reset_seen
set_false_path -hold -from $core_reset_state -to $apb_reset_seen

# ASYNCHRONOUS RESETS
# Each reset is asserted asynchronously and released through the reset synchronizers of the domains
# that it clears (rx_rst_n and core_rst_n both clear the receiver FIFOs). The bound keeps the assertion
# within one core cycle of every register, and hold does not apply to an asynchronous input.
set_input_delay {*}$rx_budget 0.0 [get_ports rx_rst_n]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
# core_rst_n: as rx_rst_n, for the core registers and the core side of every crossing
set_input_delay {*}$core_budget 0.0 [get_ports core_rst_n]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# presetn: as rx_rst_n, for the APB side of the configuration handshake
set_input_delay {*}$apb_budget 0.0 [get_ports presetn]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# SCAN CHAIN CROSSINGS
# Two scan chains pass from one clock domain to the next through a lockup latch. The link carries data
# only in scan shift, where scan_clk drives both ends, so here it is bounded like any other crossing and
# hold does not apply. The latches exist only once the chains are stitched.
set scan_crossings [get_cells -quiet {scan_lockup_cross_*}]
if {[llength $scan_crossings]} {
  set_max_delay 6.0 -ignore_clock_latency -from $scan_crossings
  set_false_path -hold -from $scan_crossings
}

# TEST PORTS
# Scan ports carry data only in scan shift, which scan_en selects. Each chain starts and ends in its
# own clock domain, so here the scan ports are bounded like asynchronous ports, and hold does not
# apply because scan_en holds the scan data pins closed.
set_input_delay {*}$core_budget 0.0 [get_ports {scan_in*}]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {scan_in*}]
set_false_path -hold -from [get_ports {scan_in*}]
# scan_out: as scan_in, for the last flop of each chain
set_output_delay {*}$core_budget 0.0 [get_ports {scan_out*}]
set_max_delay 6.0 -ignore_clock_latency -to [get_ports {scan_out*}]
set_false_path -hold -to [get_ports {scan_out*}]
