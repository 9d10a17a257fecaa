# FLOORPLAN
set core_utilization 0.62
set core_aspect 1.5                 ;# height over width
set core_margin 30.24               ;# die edge to core, whole sites and rows
set west_strip 60.0                 ;# receiver registers and FIFOs
set pair_channel 60.0               ;# between the two macros of a pair
set pair_gap 10.0                   ;# least space between pairs; the spare height is shared out between them
set pair_gap_open 350.0             ;# um of each gap between pairs open to cells, from its west end
set pair_gap_density 62.0           ;# percent, cell area that the plan counts in the open part of the gaps
set macro_halo 2.0                  ;# rows cut around each macro
set macro_halo_x 4.0                ;# wider at the sides: the kit's NW.b1 wants 1.8 um of PWell between the rows' wells and the SRAM's
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_pattern {g_port\\?\[(\d)\\?\]\.u_store\.u_sram_(lo|hi)\.u_macro}  ;# brackets escaped in the database

# PINS
set pin_layer_west_east Metal3
set pin_layer_south_north Metal4
set pin_pitch 3.36                  ;# a whole number of Metal3 and Metal4 tracks

# GRID
set followpin_width 0.44
set tm1_width 3.0
set tm1_pitch 60.0
set tm2_width 4.5                   ;# under the 5 um of TM2.bR
set tm2_pitch 60.0
set sram_m5_width 2.0
set sram_m5_pitch 20.0

# PLACEMENT
set place_density 0.70
set channel_density 70              ;# percent, in the SRAM channels
set channel_logic_levels 1          ;# store logic gathered into the channels, back from the registers
set setup_margin 0.05
set signal_layers Metal2-Metal5
set capture_pattern {*u_store.capture_q*}
set reset_tree_loads 16             ;# reset nets with more loads are built as trees; the rx reset has 48
set reset_tree_fanout 7
set reset_tree_leaf sg13g2_buf_4
set reset_tree_buffer sg13g2_buf_16
set reset_tree_span 500.0            ;# um between repeaters from the reset driver to its tree

# SCAN
set plain_flop sg13g2_dfrbp_1
set scan_flop sg13g2_sdfrbp_1
set lockup_latch sg13g2_dllrq_1
set scan_chains 16
set scan_groups {WIN_CAPTURE *u_store.capture_q*}
set scan_order_step 0.04             ;# ns of clock arrival that the scan order takes as equal
set scan_order_tile 150.0           ;# um, the squares inside which the scan order runs by clock arrival
set scan_head_latch sg13g2_dlhq_1    ;# at each chain head, by the scan_in port, transparent while the clock is high
set scan_head_enable sg13g2_and2_1    ;# passes scan_in to the head latch while scan_en is 1
set scan_head_candidates 16          ;# flops nearest the port among whose leaf nets the head latch takes the latest
set scan_lockup_margin 0.10          ;# ns of later clock arrival from which a shift step takes a lockup latch
set scan_latch_fanout 8              ;# Liberty fanout limit of a leaf net that a latch may join
set scan_latch_reach 40.0            ;# um that legalizing may move a scan latch before it is taken out again
set sync_first_stage {*.stage_q*}         ;# first flop of sync_2ff and reset_sync

# CLOCK TREE
set cts_fanout 7                    ;# one below the Liberty limit, to leave a slot for the SRAM gates
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hoist_gate_delay 0.25           ;# ns that a clock gate adds in front of a branch, slow corner, estimated wires
set hoist_margin 0.02               ;# ns that a gated branch keeps under its clock's latest register
set hoist_pad_reach 30.0            ;# um within which a buffer with one load only pads its branch
set tree_size_steps {0.06 sg13g2_buf_16 0.02 sg13g2_buf_8}  ;# pF of load from which a clock buffer takes a size
set gate_output_reach 40.0          ;# um from a clock gate beyond which its one buffer moves beside it
set sram_gate_pattern {*u_store.u_sram_gate.u_cell}
set capture_gate_pattern {*u_store.u_capture_gate.u_cell}
set schedule_corner slow
set skew_groups {
  SRAM_CLK    -0.55 {*u_store.u_sram_*.u_macro/A_CLK *u_store.u_sram_*.u_macro/B_CLK}
  WIN_CAPTURE  0.25 {*u_store.capture_q*/CLK}
}
set schedule_tolerance 0.05         ;# aim, inside the 100 ps that the groups allow
set schedule_raise_margin 0.10      ;# a raised gate lands this far under its offset, for its branch delay
# Aims against the planned offsets on estimated wires. The ECO trims each branch again on extracted
# wires, but it can only take delay out. The SRAM branches came out up to 0.12 ns late on extracted
# wires, so they are built early enough to leave the trim some delay.
set schedule_aim {SRAM_CLK -0.10 WIN_CAPTURE 0.0}
set early_window 0.25               ;# ns before the mean on estimated wires, about 0.22 ns extracted
set schedule_driver sg13g2_buf_4
set sram_clock_driver sg13g2_buf_8
set schedule_delays {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set hold_margin 0.10                ;# SRAM data inputs need it at the fast corner
set hold_cell_pattern {hold[0-9]*}  ;# name that hold repair gives its cells
set scan_hold_cell_pattern {scan_hold[0-9]*}  ;# the ECO's name for the cells of the scan-shift repair
set hold_area_limit 0.02
set rc_spread 0.11                  ;# max and min RC about the nominal values

# EXTRACTION
# Sign-off extracts with the kit's rules and the technology LEF's cut resistances, and scales the
# capacitance of that one extraction for each corner. The flow's extractions do the same, so that
# repair and the final report see the sign-off parasitics.
set extraction_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance {slow 1.12 fast 0.88 typ 1.0}

# WIRE RC
# Fitted to the extracted parasitics of a routed run (kohm and pF per um). The platform's values have
# about six times the resistance and up to half the capacitance, so long nets were judged wrongly.
set layer_rc {
  Metal2 4.4e-4 2.12e-4
  Metal3 4.4e-4 2.01e-4
  Metal4 4.4e-4 2.05e-4
  Metal5 4.4e-4 1.55e-4
}
set signal_wire_rc {4.4e-4 2.05e-4}
set clock_wire_rc {4.4e-4 1.65e-4}    ;# clock nets have wider spacing

# SCAN CLOCK BALANCE
set scan_sdc constraints/scan_shift.sdc
set scan_balance_cell sg13g2_dlygate4sd3_1
set scan_balance_cells 8                ;# at most, on each branch
set scan_balance_tolerance 0.08         ;# ns below the clk_core mean at the slow corner
set scan_balance_fine_cell sg13g2_buf_2
set scan_balance_fine_cells 6

# ROUTING
set route_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.1}
set route_slew_margin 20            ;# percent of the slew and load limits, kept in repair on global routes
set route_setup_margin 0.3          ;# ns
set diode_cell sg13g2_antennanp
set antenna_margin 30               ;# percent under the ratio
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
set eco_hold_margin 0.05            ;# ns, on extracted wires at both corners; the second round mends what routing takes
set eco_hold_buffer_percent 2       ;# of the cells; 1% left SRAM inputs 0.12 ns short at the fast corner
set eco_scan_hold_margin 0.05       ;# ns, in scan shift
set eco_mend_hold_margin 0.02       ;# ns, in the second round, both modes
set eco_mend_setup_margin 0.05      ;# ns, in the second round, at the slow corner
set eco_slew_margin 10              ;# percent of the slew and load limits
# The skew outside the groups is held by both ends. On the trees of runs x4a and x4b the mean came out
# near 2.42 ns with registers up to 0.43 ns after it, so the early end is padded from 0.15 ns before it.
set eco_early_window 0.15           ;# ns before the mean clk_core arrival, late edge at the slow corner
set eco_late_window 0.30            ;# ns after the mean, from which the buffers on the way are sized up
set eco_clock_delay sg13g2_buf_4
set eco_macro_slew_buffer sg13g2_buf_4
set eco_schedule_tolerance 0.03    ;# ns, each branch mean against its offset on extracted wires
set eco_mend_schedule_tolerance 0.05  ;# ns, in the second round, of the 0.1 ns that a group allows
set eco_insertion_aim 2.97         ;# ns, late arrival at the slow corner, under the 3.0 ns insertion limit
set eco_offset_reach 0.08          ;# ns that a branch's earliest sink may lie before its offset, of 0.1 allowed
