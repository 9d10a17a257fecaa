// Crossing phase, store pointer, crossing number and active latency.
module crossing_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bcr_q,
  input  logic [7:0]  latency_cfg,
  input  logic [11:0] orbit_cfg,
  output logic [1:0]  phase,
  output logic [1:0]  phase_next,
  output logic [7:0]  store_ptr,
  output logic [7:0]  store_ptr_next,
  output logic [11:0] centre_bcn,
  output logic        realign_flag,
  output logic [20:0] tag_hist_next,
  output logic [6:0]  tag_valid_next,
  output logic [7:0]  latency,
  output logic [7:0]  latency_next,
  output logic        pointer_step,
  output logic        window_clear,
  output logic        phase_locked,
  output logic        phase_set,
  output logic        ev_realign,
  output logic        ev_misaligned_bcr
);

  localparam logic [11:0] ORBIT_RESET   = 12'd3564;
  localparam logic [7:0]  LATENCY_RESET = 8'd100;
  localparam logic [20:0] TAG_RESET     = {3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};

  logic [1:0]  phase_q;
  logic        locked_q;
  logic        zero_pending_q;
  logic [7:0]  store_ptr_q;
  logic [11:0] number_q;
  logic [11:0] orbit_q;
  logic [20:0] tag_hist_q;
  logic [6:0]  tag_valid_q;
  logic [7:0]  latency_q;
  logic        window_clear_q;
  logic [8:0]  realign_count_q;
  logic [11:0] centre_q;
  logic        ev_realign_q;
  logic        ev_misaligned_q;

  // BCR DECISION
  logic bcr_first;
  logic bcr_accept;
  logic bcr_refuse;

  assign bcr_first  = bcr_q & ~locked_q;
  assign bcr_accept = bcr_q & (~locked_q | (phase_q == 2'd0));
  assign bcr_refuse = bcr_q & locked_q & (phase_q != 2'd0);

  // PHASE
  // The first BCR restarts the count at phase 1, so a crossing in phase 3
  // is lengthened rather than given a start without its phase 0.
  logic       crossing_start;
  logic       latency_edge;

  assign phase_next     = bcr_first ? 2'd1 : phase_q + 2'd1;
  assign crossing_start = (phase_q == 2'd3) & ~bcr_first;
  assign latency_edge   = (phase_q == 2'd2) & ~bcr_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q        <= 2'd3;
      locked_q       <= 1'b0;
      zero_pending_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      if (bcr_first)
        locked_q <= 1'b1;
      if (bcr_accept)
        zero_pending_q <= 1'b1;
      else if (crossing_start)
        zero_pending_q <= 1'b0;
    end
  end

  // CROSSING NUMBER
  logic [12:0] number_step;
  logic        number_wrap;
  logic [11:0] number_next;
  logic        realign;

  assign number_step = {1'b0, number_q} + 13'd1;
  assign number_wrap = number_step >= {1'b0, orbit_cfg};
  assign number_next = (zero_pending_q | number_wrap) ? 12'd0 : number_step[11:0];
  assign realign     = zero_pending_q & ~number_wrap;

  logic [8:0] realign_count_step;

  assign realign_count_step = (realign_count_q != 9'd0) ? realign_count_q - 9'd1 : 9'd0;

  // The crossing registers load only at a crossing start, so their clock is gated by it.
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (crossing_start),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_ptr_q     <= 8'd255;
      number_q        <= 12'd4095;
      orbit_q         <= ORBIT_RESET;
      tag_hist_q      <= TAG_RESET;
      tag_valid_q     <= '0;
      realign_count_q <= '0;
    end else if (crossing_start) begin
      store_ptr_q <= store_ptr_q + 8'd1;
      number_q    <= number_next;
      orbit_q     <= orbit_cfg;
      tag_hist_q  <= {tag_hist_q[17:0], number_next[2:0]};
      tag_valid_q <= {tag_valid_q[5:0], 1'b1};
      // A second realignment inside the window of the first keeps the longer of the two.
      if (realign && (({1'b0, latency_q} + 9'd2) > realign_count_step))
        realign_count_q <= {1'b0, latency_q} + 9'd2;
      else
        realign_count_q <= realign_count_step;
    end
  end

  // ACTIVE LATENCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_q      <= LATENCY_RESET;
      window_clear_q <= 1'b0;
    end else begin
      window_clear_q <= latency_edge & (latency_cfg != latency_q);
      if (latency_edge)
        latency_q <= latency_cfg;
    end
  end

  // CENTRE NUMBER
  logic [12:0] centre_diff;
  logic [11:0] centre_wrapped;

  assign centre_diff    = {1'b0, number_q} - {4'd0, latency_q} - 13'd2;
  assign centre_wrapped = centre_diff[11:0] + orbit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      centre_q <= '0;
    else if (phase_q == 2'd0)
      centre_q <= centre_diff[12] ? centre_wrapped : centre_diff[11:0];
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_realign_q    <= 1'b0;
      ev_misaligned_q <= 1'b0;
    end else begin
      ev_realign_q    <= crossing_start & realign;
      ev_misaligned_q <= bcr_refuse;
    end
  end

  // OUTPUTS
  assign phase             = phase_q;
  assign store_ptr_next    = crossing_start ? store_ptr_q + 8'd1 : store_ptr_q;
  assign latency_next      = latency_edge ? latency_cfg : latency_q;
  assign pointer_step      = crossing_start;
  assign store_ptr         = store_ptr_q;
  assign centre_bcn        = centre_q;
  assign realign_flag      = realign_count_q != 9'd0;
  assign tag_hist_next     = crossing_start ? {tag_hist_q[17:0], number_next[2:0]} : tag_hist_q;
  assign tag_valid_next    = crossing_start ? {tag_valid_q[5:0], 1'b1} : tag_valid_q;
  assign latency           = latency_q;
  assign window_clear      = window_clear_q;
  assign phase_locked      = locked_q;
  assign phase_set         = bcr_first;
  assign ev_realign        = ev_realign_q;
  assign ev_misaligned_bcr = ev_misaligned_q;

endmodule
