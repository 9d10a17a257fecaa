// Digital core of the Siberut strip-chamber trigger data serializer.
module tds_core #(
  parameter int N_LANES = 5
) (
  // WEST: receivers
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        hit0_valid,
  input  logic [15:0] hit0_word,
  input  logic        hit1_valid,
  input  logic [15:0] hit1_word,
  input  logic        hit2_valid,
  input  logic [15:0] hit2_word,
  input  logic        hit3_valid,
  input  logic [15:0] hit3_word,
  input  logic        hit4_valid,
  input  logic [15:0] hit4_word,
  input  logic        hit5_valid,
  input  logic [15:0] hit5_word,

  // SOUTH: band requests
  input  logic        req_valid,
  input  logic [6:0]  req_band,
  input  logic [5:0]  req_phi,
  input  logic [11:0] req_bcid,
  input  logic        req_bcr,

  // EAST: core clock and links
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic [29:0] link0_word,
  output logic [29:0] link1_word,
  output logic [29:0] link2_word,
  output logic [29:0] link3_word,

  // NORTH: configuration
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // NORTH: test
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int N_PORTS = 6;

  // CLOCK ROOTS
  logic core_clk;
  logic rx_clk_root;
  logic pclk_root;

  clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .sel_test (test_mode),
    .clk_out  (core_clk)
  );

  clock_mux u_rx_clock_mux (
    .clk_func (rx_clk),
    .clk_test (scan_clk),
    .sel_test (test_mode),
    .clk_out  (rx_clk_root)
  );

  clock_mux u_apb_clock_mux (
    .clk_func (pclk),
    .clk_test (scan_clk),
    .sel_test (test_mode),
    .clk_out  (pclk_root)
  );

  // RESETS
  logic core_reset_n;
  logic rx_reset_n;
  logic apb_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_rx_reset_sync (
    .clk       (rx_clk_root),
    .rst_in_n  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk_root),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // CROSSING TIMING
  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic [7:0]  store_ptr;
  logic [7:0]  store_ptr_next;
  logic [11:0] centre_bcn;
  logic        realign_flag;
  logic [20:0] tag_hist_next;
  logic [6:0]  tag_valid_next;
  logic [7:0]  latency;
  logic [7:0]  latency_next;
  logic        pointer_step;
  logic        window_clear;
  logic        phase_locked;
  logic        phase_set;
  logic        bcr_q;
  logic        ev_realign;
  logic        ev_misaligned_bcr;

  logic [5:0]  port_enable;
  logic        parity_inject;
  logic [7:0]  latency_cfg;
  logic [11:0] orbit_cfg;
  logic [89:0] thresholds;

  crossing_timer u_timer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .bcr_q             (bcr_q),
    .latency_cfg       (latency_cfg),
    .orbit_cfg         (orbit_cfg),
    .phase             (phase),
    .phase_next        (phase_next),
    .store_ptr         (store_ptr),
    .store_ptr_next    (store_ptr_next),
    .centre_bcn        (centre_bcn),
    .realign_flag      (realign_flag),
    .tag_hist_next     (tag_hist_next),
    .tag_valid_next    (tag_valid_next),
    .latency           (latency),
    .latency_next      (latency_next),
    .pointer_step      (pointer_step),
    .window_clear      (window_clear),
    .phase_locked      (phase_locked),
    .phase_set         (phase_set),
    .ev_realign        (ev_realign),
    .ev_misaligned_bcr (ev_misaligned_bcr)
  );

  // HIT PATH
  logic [N_PORTS-1:0]       hit_valid;
  logic [N_PORTS-1:0][15:0] hit_word;

  assign hit_valid = {hit5_valid, hit4_valid, hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit_word  = {hit5_word, hit4_word, hit3_word, hit2_word, hit1_word, hit0_word};

  logic [N_PORTS-1:0]       pop_valid;
  logic [N_PORTS-1:0][15:0] pop_word;
  logic [N_PORTS-1:0][15:0] fifo_drop_count;
  logic [N_PORTS-1:0][63:0] line_data;
  logic [N_PORTS-1:0]       line_empty;
  logic [N_PORTS-1:0]       hit_placed;
  logic [N_PORTS-1:0]       ev_fifth_drop;
  logic [N_PORTS-1:0]       ev_late_drop;
  logic [N_PORTS-1:0][63:0] capture_data;
  logic [N_PORTS-1:0]       store_asleep;

  for (genvar p = 0; p < N_PORTS; p++) begin : g_port
    hit_receiver u_rx (
      .rx_clk     (rx_clk_root),
      .rx_rst_n   (rx_reset_n),
      .hit_valid  (hit_valid[p]),
      .hit_word   (hit_word[p]),
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .pop_valid  (pop_valid[p]),
      .pop_word   (pop_word[p]),
      .drop_count (fifo_drop_count[p])
    );

    hit_aligner u_align (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .port_enable   (port_enable[p]),
      .hit_valid     (pop_valid[p]),
      .hit_word      (pop_word[p]),
      .phase_next    (phase_next),
      .pointer_step  (pointer_step),
      .store_ptr_next (store_ptr_next[2:0]),
      .tag_hist_next (tag_hist_next),
      .tag_valid_next (tag_valid_next),
      .line_data     (line_data[p]),
      .line_empty    (line_empty[p]),
      .hit_placed    (hit_placed[p]),
      .ev_fifth_drop (ev_fifth_drop[p]),
      .ev_late_drop  (ev_late_drop[p])
    );

    hit_store u_store (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .phase_next     (phase_next),
      .store_ptr_next (store_ptr_next),
      .latency_next   (latency_next),
      .parity_inject (parity_inject),
      .line_data    (line_data[p]),
      .line_empty   (line_empty[p]),
      .hit_placed   (hit_placed[p]),
      .capture_data (capture_data[p]),
      .asleep       (store_asleep[p])
    );
  end

  // WINDOW
  logic [251:0]       window_bus;
  logic [N_PORTS-1:0] ev_parity;

  window u_window (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .window_clear (window_clear),
    .capture_data (capture_data),
    .store_asleep (store_asleep),
    .bus          (window_bus),
    .ev_parity    (ev_parity)
  );

  // REQUEST PATH
  logic               table_write;
  logic [6:0]         table_write_addr;
  logic [10:0]        table_write_data;
  logic [6:0]         table_read_addr;
  logic [10:0]        table_read_data;
  logic [N_LANES-1:0] lane_free;
  logic               lookup_valid;
  logic [N_LANES-1:0] assign_valid;
  logic [1:0]         assign_rank;
  logic [6:0]         assign_band;
  logic [5:0]         assign_phi;
  logic [11:0]        assign_bcid;
  logic [9:0]         assign_first_strip;
  logic               ev_req_drop;
  logic               ev_band_disabled;

  request_dispatch #(
    .N_LANES (N_LANES)
  ) u_dispatch (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .phase              (phase),
    .flush              (phase_set),
    .req_valid          (req_valid),
    .req_band           (req_band),
    .req_phi            (req_phi),
    .req_bcid           (req_bcid),
    .req_bcr            (req_bcr),
    .bcr_q              (bcr_q),
    .table_write        (table_write),
    .table_write_addr   (table_write_addr),
    .table_write_data   (table_write_data),
    .table_read_addr    (table_read_addr),
    .table_read_data    (table_read_data),
    .lane_free          (lane_free),
    .lookup_valid       (lookup_valid),
    .assign_valid       (assign_valid),
    .assign_rank        (assign_rank),
    .assign_band        (assign_band),
    .assign_phi         (assign_phi),
    .assign_bcid        (assign_bcid),
    .assign_first_strip (assign_first_strip),
    .ev_req_drop        (ev_req_drop),
    .ev_band_disabled   (ev_band_disabled)
  );

  logic [N_LANES-1:0]        result_valid;
  logic [N_LANES-1:0][107:0] result;
  logic [N_LANES-1:0][1:0]   result_rank;
  logic [N_LANES-1:0]        ev_mismatch;

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    band_lane u_lane (
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .phase              (phase),
      .flush              (phase_set),
      .lookup_valid       (lookup_valid),
      .assign_valid       (assign_valid[l]),
      .assign_band        (assign_band),
      .assign_phi         (assign_phi),
      .assign_bcid        (assign_bcid),
      .assign_first_strip (assign_first_strip),
      .assign_rank        (assign_rank),
      .lane_free          (lane_free[l]),
      .bus                (window_bus),
      .thresholds         (thresholds),
      .centre_bcn         (centre_bcn),
      .realign_flag       (realign_flag),
      .result_valid       (result_valid[l]),
      .result             (result[l]),
      .result_rank        (result_rank[l]),
      .ev_mismatch        (ev_mismatch[l])
    );
  end

  // LINKS
  logic [3:0][29:0] link_word;
  logic             ev_overflow;

  link_framer #(
    .N_LANES (N_LANES)
  ) u_framer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .flush        (phase_set),
    .result_valid (result_valid),
    .result       (result),
    .result_rank  (result_rank),
    .link_word    (link_word),
    .ev_overflow  (ev_overflow)
  );

  assign link0_word = link_word[0];
  assign link1_word = link_word[1];
  assign link2_word = link_word[2];
  assign link3_word = link_word[3];

  // CONFIGURATION
  apb_config #(
    .N_LANES (N_LANES)
  ) u_config (
    .pclk              (pclk_root),
    .presetn           (apb_reset_n),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_addr          (apb_addr),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .port_enable       (port_enable),
    .parity_inject     (parity_inject),
    .latency_cfg       (latency_cfg),
    .orbit_cfg         (orbit_cfg),
    .thresholds        (thresholds),
    .table_write       (table_write),
    .table_write_addr  (table_write_addr),
    .table_write_data  (table_write_data),
    .table_read_addr   (table_read_addr),
    .table_read_data   (table_read_data),
    .phase_locked      (phase_locked),
    .store_asleep      (store_asleep),
    .fifo_drop_count   (fifo_drop_count),
    .ev_fifth_drop     (ev_fifth_drop),
    .ev_late_drop      (ev_late_drop),
    .ev_parity         (ev_parity),
    .ev_req_drop       (ev_req_drop),
    .ev_band_disabled  (ev_band_disabled),
    .ev_mismatch       (ev_mismatch),
    .ev_realign        (ev_realign),
    .ev_misaligned_bcr (ev_misaligned_bcr),
    .ev_overflow       (ev_overflow)
  );

  // SCAN
  // Chains are stitched in the layout, so the outputs stay low in the RTL.
  assign scan_out = '0;

endmodule
