// Eight crossing lines of four hits, filled by tag and written out in turn.
module hit_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_enable,
  input  logic        hit_valid,
  input  logic [15:0] hit_word,
  input  logic [1:0]  phase_next,
  input  logic        pointer_step,
  input  logic [2:0]  store_ptr_next,
  input  logic [20:0] tag_hist_next,
  input  logic [6:0]  tag_valid_next,
  output logic [63:0] line_data,
  output logic        line_empty,
  output logic        hit_placed,
  output logic        ev_fifth_drop,
  output logic        ev_late_drop
);

  logic [7:0][3:0]       slot_valid;
  logic [7:0][3:0][12:0] slot_data; // strip, charge

  // LOCAL TIMING COPIES
  // The line select, clear and tag match follow local copies of the phase, pointer and tag history,
  // loaded from the timer's next values, so the broadcast from the timer is a register-to-register
  // path. The reset values are the timer's, and the copies share its reset, so each copy equals
  // the timer's register in every cycle. The pointer, tag history and tag valid copies change only
  // in the timer's pointer step, once a crossing, so they sit behind a clock gate that opens only
  // then: in any other cycle the timer's next value is the value that the copy already holds. The
  // phase changes in every cycle and stays on the free clock.
  logic [1:0]  phase;
  logic [2:0]  store_ptr;
  logic [20:0] tag_hist;
  logic [6:0]  tag_valid;
  logic        copy_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 2'd3;
    else
      phase <= phase_next;
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (pointer_step),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_ptr <= 3'd7;
      tag_hist  <= {3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
      tag_valid <= '0;
    end else begin
      store_ptr <= store_ptr_next;
      tag_hist  <= tag_hist_next;
      tag_valid <= tag_valid_next;
    end
  end

  // TAG RESOLUTION
  logic [6:0] tag_match;
  logic [2:0] line_offset;
  logic       late;

  for (genvar k = 0; k < 7; k++) begin : g_match
    assign tag_match[k] = tag_valid[k] & (tag_hist[3*k +: 3] == hit_word[2:0]);
  end

  always_comb begin
    line_offset = 3'd0;
    for (int k = 6; k >= 0; k--) begin
      if (tag_match[k])
        line_offset = 3'(k);
    end
  end

  assign late = tag_match == 7'd0;

  // SLOT CHOICE
  logic [2:0] target_line;
  logic [3:0] target_valid;
  logic [1:0] free_slot;
  logic       line_full;
  logic       accept;
  logic       place;

  assign target_line  = store_ptr - line_offset;
  assign target_valid = slot_valid[target_line];
  assign line_full    = target_valid[3];
  assign accept       = hit_valid & port_enable;
  assign place        = accept & ~late & ~line_full;

  always_comb begin
    if (!target_valid[0])
      free_slot = 2'd0;
    else if (!target_valid[1])
      free_slot = 2'd1;
    else if (!target_valid[2])
      free_slot = 2'd2;
    else
      free_slot = 2'd3;
  end

  // LINE STORAGE
  logic [2:0] out_line;

  assign out_line = store_ptr + 3'd1;

  for (genvar l = 0; l < 8; l++) begin : g_line
    logic             line_write;
    logic             line_clear;
    logic             line_clk;
    logic [3:0]       valid_q;
    logic [3:0][12:0] data_q;

    assign line_write = place & (target_line == 3'(l));
    assign line_clear = (phase == 2'd0) & (out_line == 3'(l)) & (valid_q != 4'd0);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (line_write | line_clear),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
        data_q  <= '0;
      end else if (line_clear) begin
        valid_q <= '0;
      end else begin
        for (int s = 0; s < 4; s++) begin
          if (free_slot == 2'(s)) begin
            valid_q[s] <= 1'b1;
            data_q[s]  <= hit_word[15:3];
          end
        end
      end
    end

    assign slot_valid[l] = valid_q;
    assign slot_data[l]  = data_q;
  end

  // LINE OUTPUT
  logic [3:0]       out_valid;
  logic [3:0][12:0] out_data;

  assign out_valid = slot_valid[out_line];
  assign out_data  = slot_data[out_line];

  for (genvar s = 0; s < 4; s++) begin : g_out
    assign line_data[16*s +: 16] = out_valid[s] ?
        {1'b1, out_data[s][12:6], out_data[s][5:0], ^{1'b1, out_data[s][12:6]}, ^out_data[s][5:0]} : 16'h0000;
  end

  assign line_empty = out_valid == 4'd0;

  // EVENTS
  logic ev_fifth_q;
  logic ev_late_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_fifth_q <= 1'b0;
      ev_late_q  <= 1'b0;
    end else begin
      ev_fifth_q <= accept & ~late & line_full;
      ev_late_q  <= accept & late;
    end
  end

  assign hit_placed    = place;
  assign ev_fifth_drop = ev_fifth_q;
  assign ev_late_drop  = ev_late_q;

endmodule
