# FLOORPLAN
set core_utilization 0.62
set core_aspect 1.5                 ;# height over width
set core_margin 30.24               ;# die edge to core, whole sites and rows
set west_strip 60.0                 ;# receiver registers and FIFOs
set pair_channel 60.0               ;# between the two macros of a pair
set pair_gap 10.0                   ;# least space between pairs
set macro_halo 2.0                  ;# rows cut around each macro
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
set setup_margin 0.05
set signal_layers Metal2-Metal5
set capture_pattern {*u_store.capture_q*}

# SCAN
set plain_flop sg13g2_dfrbp_1
set scan_flop sg13g2_sdfrbp_1
set lockup_latch sg13g2_dllrq_1
set scan_chains 16
set scan_groups {WIN_CAPTURE *u_store.capture_q* FRAMER_FILL *u_framer.fill_*}
set sync_first_stage {*.stage_q*}         ;# first flop of sync_2ff and reset_sync
