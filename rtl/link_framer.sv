// Result queue and frame output on the four links.
module link_framer #(
  parameter int N_LANES = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                phase,
  input  logic                      flush,
  input  logic [N_LANES-1:0]        result_valid,
  input  logic [N_LANES-1:0][107:0] result,
  input  logic [N_LANES-1:0][1:0]   result_rank,
  output logic [3:0][29:0]          link_word,
  output logic                      ev_overflow
);

  localparam int N_LINKS    = 4;
  localparam int DEPTH      = 8;
  localparam int ENTRY_BITS = 115;  // status 2, header 25, mask and codes 80, CRC 8

  logic frame_start;  // phase 3, frames are popped at the next edge

  assign frame_start = (phase == 2'd3);

  // FRAME CRC
  // Each CRC bit is the XOR of a fixed set of frame bits. The taps are worked out from the
  // serial form at elaboration, because synthesis builds the serial loop into XOR chains that
  // are too slow for the push.
  function automatic logic [7:0][111:0] crc_taps();
    logic [7:0][111:0] taps;
    taps = '0;
    for (int column = 0; column < 112; column++) begin
      logic [7:0] crc;
      crc = 8'd0;
      for (int bit_index = 111; bit_index >= 0; bit_index--) begin
        logic feedback;
        feedback = crc[7] ^ (bit_index == column);
        crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
      for (int row = 0; row < 8; row++) begin
        taps[row][column] = crc[row];
      end
    end
    return taps;
  endfunction

  localparam logic [7:0][111:0] CRC_TAPS = crc_taps();

  function automatic logic [7:0] frame_crc(input logic [111:0] frame);
    logic [7:0] crc;
    for (int row = 0; row < 8; row++) begin
      crc[row] = ^(frame & CRC_TAPS[row]);
    end
    return crc;
  endfunction

  // LANE ENTRIES
  logic [N_LANES-1:0][ENTRY_BITS-1:0] lane_entry;

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      logic [111:0] frame;
      frame = {2'b01, result[lane][82:81], 1'b0, result[lane][107:83], result[lane][79:0], 2'b00};
      lane_entry[lane] = {result[lane][82:81], result[lane][107:83], result[lane][79:0],
                          frame_crc(frame)};
    end
  end

  // The reserved status bit of a result is not stored, since the frame sends a constant there.
  logic unused_reserved;

  always_comb begin
    unused_reserved = 1'b0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      unused_reserved = unused_reserved ^ result[lane][80];
    end
  end

  // FRAMER CLOCK
  logic [DEPTH-1:0]   fill_level_q;  // thermometer, bit i set while more than i results wait
  logic [2:0]         fill_head_q;
  logic [2:0]         fill_tail_q;
  logic [N_LINKS-1:0] frame_active_q;
  logic [1:0]         word_count_q;    // next word of the frames being sent
  logic               sending_q;
  logic               framer_clk;

  clock_gate u_framer_gate (
    .clk         (clk),
    .enable      ((|result_valid) | fill_level_q[0] | (|frame_active_q) | flush),
    .test_enable (scan_en),
    .gated_clk   (framer_clk)
  );

  // PUSH
  // The results of a request group arrive in one cycle and are queued by rank: a result's
  // place is the number of results before it in rank order, and lanes of equal rank (only
  // possible while the first req_bcr sets the phase) follow lane order. A result takes a
  // slot only if the slot is free before the edge, so a pop in the same cycle never makes
  // room for it.
  logic [N_LANES-1:0][2:0] push_prefix;
  logic [N_LANES-1:0]      push_accept;
  logic [2:0]              push_accept_count;
  logic [N_LANES:0]        push_count_select;
  logic                    push_overflow;

  always_comb begin
    logic [2:0] count;
    count = 3'd0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      logic [2:0] ahead;
      ahead = 3'd0;
      for (int other = 0; other < N_LANES; other++) begin
        if (other != lane && result_valid[other] &&
            ((result_rank[other] < result_rank[lane]) ||
             ((result_rank[other] == result_rank[lane]) && (other < lane)))) begin
          ahead = ahead + 3'd1;
        end
      end
      push_prefix[lane] = ahead;
      push_accept[lane] = result_valid[lane] && !fill_level_q[DEPTH - 1 - int'(ahead)];
      count             = count + 3'(result_valid[lane]);
    end
    for (int pushes = 0; pushes <= N_LANES; pushes++) begin
      push_count_select[pushes] = (count == 3'(pushes));
    end
  end

  always_comb begin
    push_accept_count = 3'd0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      push_accept_count = push_accept_count + 3'(push_accept[lane]);
    end
  end

  assign push_overflow = (result_valid != push_accept);

  // POP
  logic [N_LINKS-1:0] pop_valid;
  logic [2:0]         pop_count;

  always_comb begin
    pop_count = 3'd0;
    for (int link = 0; link < N_LINKS; link++) begin
      pop_valid[link] = frame_start && fill_level_q[link];
      pop_count       = pop_count + 3'(pop_valid[link]);
    end
  end

  // FILL LEVEL
  // The next level is prepared for every push count, so the lane results only drive the final
  // select. A thermometer code is used in place of one-hot, so that no register resets to 1.
  logic [N_LANES:0][DEPTH-1:0] level_after_push;
  logic [DEPTH-1:0]            level_next;

  always_comb begin
    for (int pushes = 0; pushes <= N_LANES; pushes++) begin
      logic [DEPTH-1:0] filled;
      filled                   = (fill_level_q << pushes) | DEPTH'((1 << pushes) - 1);
      level_after_push[pushes] = filled >> pop_count;
    end
    level_next = '0;
    for (int pushes = 0; pushes <= N_LANES; pushes++) begin
      if (push_count_select[pushes]) begin
        level_next = level_next | level_after_push[pushes];
      end
    end
  end

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_level_q <= '0;
      fill_head_q  <= '0;
      fill_tail_q  <= '0;
      ev_overflow  <= 1'b0;
    end else if (flush) begin
      fill_level_q <= '0;
      fill_head_q  <= '0;
      fill_tail_q  <= '0;
      ev_overflow  <= 1'b0;
    end else begin
      fill_level_q <= level_next;
      fill_head_q  <= fill_head_q + pop_count;
      fill_tail_q  <= fill_tail_q + push_accept_count;
      ev_overflow  <= push_overflow;
    end
  end

  // QUEUE ENTRIES
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_q;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_next;
  logic [DEPTH-1:0]                 entry_write;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_write[entry] = 1'b0;
      entry_next[entry]  = '0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (push_accept[lane] && (3'(fill_tail_q + push_prefix[lane]) == 3'(entry))) begin
          entry_write[entry] = 1'b1;
          entry_next[entry]  = entry_next[entry] | lane_entry[lane];
        end
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [ENTRY_BITS-1:0] slot_q;
    logic                  entry_clk;

    clock_gate u_entry_gate (
      .clk         (framer_clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_q <= '0;
      end else begin
        slot_q <= entry_next[e];
      end
    end

    assign entry_q[e] = slot_q;
  end

  // LINK OUTPUTS
  // An idle link loads zeros once after its last frame and then keeps its clock stopped.
  for (genvar n = 0; n < N_LINKS; n++) begin : g_link
    logic [ENTRY_BITS-1:0] popped_entry;
    logic [29:0]           first_word;
    logic [87:0]           frame_hold_q;  // mask, codes and CRC
    logic [89:0]           frame_tail;
    logic [29:0]           word_next;
    logic [29:0]           link_q;
    logic                  link_load;
    logic                  hold_clk;
    logic                  link_clk;

    assign popped_entry = entry_q[3'(fill_head_q + 3'(n))];
    assign first_word   = {2'b01, popped_entry[114:113], 1'b0, popped_entry[112:88]};

    clock_gate u_hold_gate (
      .clk         (framer_clk),
      .enable      (pop_valid[n]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_hold_q <= '0;
      end else begin
        frame_hold_q <= popped_entry[87:0];
      end
    end

    assign frame_tail = {frame_hold_q[87:8], 2'b00, frame_hold_q[7:0]};

    // Words follow their own count from the pop, so a crossing that the first req_bcr lengthens
    // sends each word once and then idle words until the next frame.
    always_comb begin
      if (frame_start)
        word_next = pop_valid[n] ? first_word : 30'd0;
      else if (!sending_q)
        word_next = 30'd0;
      else if (word_count_q == 2'd1)
        word_next = frame_tail[89:60];
      else if (word_count_q == 2'd2)
        word_next = frame_tail[59:30];
      else
        word_next = frame_tail[29:0];
    end

    assign link_load = frame_active_q[n] | pop_valid[n];

    clock_gate u_link_gate (
      .clk         (framer_clk),
      .enable      (link_load),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk or negedge rst_n) begin
      if (!rst_n) begin
        link_q <= '0;
      end else begin
        link_q <= word_next;
      end
    end

    assign link_word[n] = link_q;
  end

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active_q <= '0;
    end else if (frame_start) begin
      frame_active_q <= pop_valid;
    end
  end

  // WORD COUNT
  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count_q <= '0;
      sending_q    <= 1'b0;
    end else if (frame_start) begin
      word_count_q <= 2'd1;
      sending_q    <= 1'b1;
    end else if (sending_q) begin
      word_count_q <= word_count_q + 2'd1;
      sending_q    <= word_count_q != 2'd3;
    end
  end

endmodule
