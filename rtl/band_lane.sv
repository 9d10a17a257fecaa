// Band lane matching one request against the window bus.
module band_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic         flush,

  input  logic         lookup_valid,
  input  logic         assign_valid,
  input  logic [6:0]   assign_band,
  input  logic [5:0]   assign_phi,
  input  logic [11:0]  assign_bcid,
  input  logic [9:0]   assign_first_strip,
  input  logic [1:0]   assign_rank,
  output logic         lane_free,

  input  logic [251:0] bus,
  input  logic [89:0]  thresholds,
  input  logic [11:0]  centre_bcn,
  input  logic         realign_flag,

  output logic         result_valid,
  output logic [107:0] result,
  output logic [1:0]   result_rank,
  output logic         ev_mismatch
);

  localparam int N_STRIPS     = 16;
  localparam int N_PORTS      = 6;
  localparam int N_CROSSINGS  = 3;
  localparam int N_CANDIDATES = 2 * N_CROSSINGS;
  localparam int HIT_BITS     = 14;
  localparam int N_THRESHOLDS = 15;

  logic lane_start;  // phase 0, pending moves to active at the next edge
  logic first_slot;  // phase 1, slot 0 is compared and the result is loaded

  assign lane_start = (phase == 2'd0);
  assign first_slot = (phase == 2'd1);

  // LANE CLOCK
  logic pending_valid_q;
  logic active_valid_q;
  logic finishing_valid_q;
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lookup_valid | pending_valid_q | active_valid_q | finishing_valid_q | flush),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // REQUEST VALID FLAGS
  // The first req_bcr after reset moves the phase, so the requests in flight are dropped then, as their
  // results are undefined. Kept, they could be finished twice in the lengthened crossing.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q   <= 1'b0;
      active_valid_q    <= 1'b0;
      finishing_valid_q <= 1'b0;
    end else if (flush) begin
      pending_valid_q   <= 1'b0;
      active_valid_q    <= 1'b0;
      finishing_valid_q <= 1'b0;
    end else begin
      if (assign_valid) begin
        pending_valid_q <= 1'b1;
      end else if (lane_start) begin
        pending_valid_q <= 1'b0;
      end
      if (lane_start) begin
        active_valid_q    <= pending_valid_q;
        finishing_valid_q <= active_valid_q;
      end
    end
  end

  assign lane_free = !pending_valid_q || lane_start;

  // PENDING REQUEST
  logic [6:0]  pending_band_q;
  logic [5:0]  pending_phi_q;
  logic [11:0] pending_bcid_q;
  logic [9:0]  pending_first_q;
  logic [1:0]  pending_rank_q;   // rank of the request in its group, kept to the result
  logic        pending_clk;

  clock_gate u_pending_gate (
    .clk         (lane_clk),
    .enable      (assign_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_band_q  <= '0;
      pending_phi_q   <= '0;
      pending_bcid_q  <= '0;
      pending_first_q <= '0;
      pending_rank_q  <= '0;
    end else begin
      pending_band_q  <= assign_band;
      pending_phi_q   <= assign_phi;
      pending_bcid_q  <= assign_bcid;
      pending_first_q <= assign_first_strip;
      pending_rank_q  <= assign_rank;
    end
  end

  // PORT PAIR
  // The lower port is FIRST / 128 limited to 4, and the first strip is kept relative to it.
  logic [2:0] pending_port;
  logic [4:0] pending_port_select;
  logic [8:0] pending_first_local;

  assign pending_port = (pending_first_q[9:7] > 3'd4) ? 3'd4 : pending_first_q[9:7];

  always_comb begin
    for (int port = 0; port < N_PORTS - 1; port++) begin
      pending_port_select[port] = (pending_port == 3'(port));
    end
  end

  assign pending_first_local = 9'(pending_first_q - {pending_port, 7'd0});

  // ACTIVE REQUEST
  logic [6:0]  active_band_q;
  logic [5:0]  active_phi_q;
  logic [11:0] active_bcid_q;
  logic [4:0]  active_port_select_q;  // one-hot lower port
  logic [8:0]  active_first_local_q;
  logic [1:0]  active_rank_q;
  logic        active_clk;

  clock_gate u_active_gate (
    .clk         (lane_clk),
    .enable      (lane_start & pending_valid_q),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_band_q        <= '0;
      active_phi_q         <= '0;
      active_bcid_q        <= '0;
      active_port_select_q <= '0;
      active_first_local_q <= '0;
      active_rank_q        <= '0;
    end else begin
      active_band_q        <= pending_band_q;
      active_phi_q         <= pending_phi_q;
      active_bcid_q        <= pending_bcid_q;
      active_port_select_q <= pending_port_select;
      active_first_local_q <= pending_first_local;
      active_rank_q        <= pending_rank_q;
    end
  end

  // FLAGS
  logic active_mismatch;
  logic active_mismatch_q;
  logic active_realigned_q;

  assign active_mismatch = (active_bcid_q != centre_bcn);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_mismatch_q  <= 1'b0;
      active_realigned_q <= 1'b0;
      ev_mismatch        <= 1'b0;
    end else begin
      if (first_slot && active_valid_q) begin
        active_mismatch_q  <= active_mismatch;
        active_realigned_q <= realign_flag;
      end
      ev_mismatch <= first_slot && active_valid_q && active_mismatch;
    end
  end

  // FINISHING HEADER
  logic [6:0]  finishing_band_q;
  logic [5:0]  finishing_phi_q;
  logic [11:0] finishing_bcid_q;
  logic        finishing_mismatch_q;
  logic        finishing_realigned_q;
  logic [1:0]  finishing_rank_q;
  logic        finishing_clk;

  clock_gate u_finishing_gate (
    .clk         (lane_clk),
    .enable      (lane_start & active_valid_q),
    .test_enable (scan_en),
    .gated_clk   (finishing_clk)
  );

  always_ff @(posedge finishing_clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing_band_q      <= '0;
      finishing_phi_q       <= '0;
      finishing_bcid_q      <= '0;
      finishing_mismatch_q  <= 1'b0;
      finishing_realigned_q <= 1'b0;
      finishing_rank_q      <= '0;
    end else begin
      finishing_band_q      <= active_band_q;
      finishing_phi_q       <= active_phi_q;
      finishing_bcid_q      <= active_bcid_q;
      finishing_mismatch_q  <= active_mismatch_q;
      finishing_rank_q      <= active_rank_q;
      finishing_realigned_q <= active_realigned_q;
    end
  end

  // LANE INPUT REGISTER
  // The bus is taken with no logic in front, because its wires cross most of the die.
  logic [251:0] bus_q;
  logic         bus_clk;

  clock_gate u_bus_gate (
    .clk         (lane_clk),
    .enable      (lane_start ? pending_valid_q : active_valid_q),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_q <= '0;
    end else begin
      bus_q <= bus;
    end
  end

  // CANDIDATE HITS
  // Candidate 2j takes port p and candidate 2j+1 port p+1 of crossing j.
  logic [N_CANDIDATES-1:0]       candidate_valid;
  logic [N_CANDIDATES-1:0][7:0]  candidate_local;
  logic [N_CANDIDATES-1:0][5:0]  candidate_charge;

  always_comb begin
    for (int crossing = 0; crossing < N_CROSSINGS; crossing++) begin
      for (int side = 0; side < 2; side++) begin
        logic [HIT_BITS-1:0] hit;
        hit = '0;
        for (int port = 0; port < N_PORTS - 1; port++) begin
          if (active_port_select_q[port]) begin
            hit = hit | bus_q[HIT_BITS * (N_PORTS * crossing + port + side) +: HIT_BITS];
          end
        end
        candidate_valid[2 * crossing + side]  = hit[13];
        candidate_local[2 * crossing + side]  = {1'(side), hit[12:6]};
        candidate_charge[2 * crossing + side] = hit[5:0];
      end
    end
  end

  // STRIP MATCH
  // The targets depend on registers alone, so they settle while the port select runs.
  logic [N_STRIPS-1:0][8:0]              strip_target;
  logic [N_CANDIDATES-1:0][N_STRIPS-1:0] candidate_match;

  always_comb begin
    for (int strip = 0; strip < N_STRIPS; strip++) begin
      strip_target[strip] = active_first_local_q + 9'(strip);
    end
  end

  always_comb begin
    for (int candidate = 0; candidate < N_CANDIDATES; candidate++) begin
      for (int strip = 0; strip < N_STRIPS; strip++) begin
        candidate_match[candidate][strip] =
          candidate_valid[candidate] && ({1'b0, candidate_local[candidate]} == strip_target[strip]);
      end
    end
  end

  // PEAK UPDATE
  // A strip lies in one port of the pair, so at most one candidate of a crossing can match it.
  // An OR of the two masked charges then stands in for a level of the max tree.
  function automatic logic [5:0] larger(input logic [5:0] first, input logic [5:0] second);
    return (first > second) ? first : second;
  endfunction

  logic [N_STRIPS-1:0][5:0] peak_q;
  logic [N_STRIPS-1:0]      mask_q;
  logic [N_STRIPS-1:0][5:0] peak_next;
  logic [N_STRIPS-1:0]      mask_next;

  always_comb begin
    for (int strip = 0; strip < N_STRIPS; strip++) begin
      logic [N_CROSSINGS-1:0][5:0] crossing_charge;
      logic [5:0]                  old_peak;
      logic                        any_match;

      any_match = 1'b0;
      for (int crossing = 0; crossing < N_CROSSINGS; crossing++) begin
        crossing_charge[crossing] = 6'd0;
        for (int side = 0; side < 2; side++) begin
          int candidate;
          candidate = 2 * crossing + side;
          if (candidate_match[candidate][strip]) begin
            crossing_charge[crossing] = crossing_charge[crossing] | candidate_charge[candidate];
          end
          any_match = any_match | candidate_match[candidate][strip];
        end
      end
      old_peak = first_slot ? 6'd0 : peak_q[strip];

      peak_next[strip] = larger(larger(crossing_charge[0], crossing_charge[1]),
                                larger(crossing_charge[2], old_peak));
      mask_next[strip] = any_match | (!first_slot & mask_q[strip]);
    end
  end

  logic peak_clk;

  clock_gate u_peak_gate (
    .clk         (lane_clk),
    .enable      (active_valid_q),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_q <= '0;
      mask_q <= '0;
    end else begin
      peak_q <= peak_next;
      mask_q <= mask_next;
    end
  end

  // CODES
  // Each lane keeps its own copy of the thresholds, refreshed while its clock runs, so the
  // compare starts next to the lane rather than at the configuration registers.
  logic [89:0] thresholds_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n)
      thresholds_q <= '0;
    else
      thresholds_q <= thresholds;
  end

  // A code counts the thresholds at or below the peak, so thresholds out of order still give
  // a defined value.
  logic [N_STRIPS-1:0][3:0] code;

  always_comb begin
    for (int strip = 0; strip < N_STRIPS; strip++) begin
      logic [3:0] count;
      count = 4'd0;
      for (int level = 0; level < N_THRESHOLDS; level++) begin
        count = count + 4'(thresholds_q[6 * level +: 6] <= peak_q[strip]);
      end
      code[strip] = mask_q[strip] ? count : 4'd0;
    end
  end

  // RESULT REGISTER
  // The reserved status bit is tied off outside the register.
  logic [106:0] result_q;
  logic [1:0]   result_rank_q;
  logic         result_clk;

  clock_gate u_result_gate (
    .clk         (lane_clk),
    .enable      (first_slot & finishing_valid_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q      <= '0;
      result_rank_q <= '0;
    end else begin
      result_q      <= {finishing_band_q, finishing_phi_q, finishing_bcid_q,
                        finishing_mismatch_q, finishing_realigned_q, mask_q, code};
      result_rank_q <= finishing_rank_q;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= first_slot && finishing_valid_q && !flush;
    end
  end

  assign result      = {result_q[106:80], 1'b0, result_q[79:0]};
  assign result_rank = result_rank_q;

endmodule
