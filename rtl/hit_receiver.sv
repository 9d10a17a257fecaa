// Receiver input register and eight-entry Gray-pointer FIFO into the core clock.
module hit_receiver (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        hit_valid,
  input  logic [15:0] hit_word,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        pop_valid,
  output logic [15:0] pop_word,
  output logic [15:0] drop_count
);

  // FIFO RESET HANDSHAKE
  // A side's own reset sets its stop flag at once, a pointer is zeroed only while
  // both sides hold, and a stop flag falls only after both pointers are zeroed,
  // so neither side sees the other's pointer jump and a stopped clock keeps the
  // FIFO closed. Pointers, words and the hold flags that gate them take no
  // asynchronous reset, because its assertion could move them while the other
  // side samples them. Each side stops taking words as soon as a stop flag leaves
  // its synchronizer, not a cycle later with its hold flag: a pointer that moved
  // before a reset comes out of its synchronizer with that reset's stop flag.

  // RX STATE
  logic        write_stop_q;
  logic [2:0]  write_release_q;
  logic        write_cleared_q;
  logic        write_hold_q;
  logic        write_stop_local;
  logic        write_block;
  logic        read_stop_seen;
  logic        read_hold_seen;
  logic        read_clear_seen;
  logic [3:0]  read_gray_seen;
  logic        input_valid_q;
  logic [15:0] input_word_q;
  logic [3:0]  write_binary_q;
  logic [3:0]  write_gray_q;
  logic [15:0] drop_binary_q;
  logic [15:0] drop_gray_q;
  logic [7:0][15:0] entry_word;

  // CORE STATE
  logic        read_stop_q;
  logic [2:0]  read_release_q;
  logic        read_cleared_q;
  logic        read_hold_q;
  logic        read_stop_local;
  logic        read_block;
  logic        write_stop_seen;
  logic        write_hold_seen;
  logic        write_clear_seen;
  logic [3:0]  write_gray_seen;
  logic [15:0] drop_gray_seen;
  logic [3:0]  read_binary_q;
  logic [3:0]  read_gray_q;
  logic        pop_valid_q;
  logic [15:0] pop_word_q;
  logic [15:0] drop_count_q;

  // RX STOP FLAG
  logic write_clear;

  assign write_clear = write_hold_q & read_hold_seen;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_stop_q    <= 1'b1;
      write_release_q <= '0;
      write_cleared_q <= 1'b0;
    end else begin
      if (!write_release_q[2])
        write_release_q <= write_release_q + 3'd1;
      if (write_release_q[2] & write_cleared_q & read_clear_seen)
        write_stop_q <= 1'b0;
      write_cleared_q <= write_clear;
    end
  end

  sync_2ff u_write_stop_local (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (write_stop_q),
    .q     (write_stop_local)
  );

  sync_2ff u_read_stop_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (read_stop_q),
    .q     (read_stop_seen)
  );

  sync_2ff u_read_hold_sync (
    .clk   (rx_clk),
    .rst_n (1'b1),
    .d     (read_hold_q),
    .q     (read_hold_seen)
  );

  sync_2ff u_read_clear_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (read_cleared_q),
    .q     (read_clear_seen)
  );

  always_ff @(posedge rx_clk) begin
    write_hold_q <= write_stop_local | read_stop_seen;
  end

  assign write_block = write_hold_q | write_stop_local | read_stop_seen;

  // INPUT REGISTER
  logic input_clk;

  clock_gate u_input_gate (
    .clk         (rx_clk),
    .enable      (hit_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge rx_clk) begin
    input_valid_q <= hit_valid;
  end

  always_ff @(posedge input_clk) begin
    input_word_q <= hit_word;
  end

  // WRITE POINTER AND DROP COUNT
  for (genvar b = 0; b < 4; b++) begin : g_read_pointer_sync
    sync_2ff u_sync (
      .clk   (rx_clk),
      .rst_n (1'b1),
      .d     (read_gray_q[b]),
      .q     (read_gray_seen[b])
    );
  end

  logic        write_full;
  logic        write_take;
  logic        write_drop;
  logic [3:0]  write_binary_next;
  logic [15:0] drop_binary_next;

  assign write_full        = write_gray_q == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign write_take        = input_valid_q & ~write_block & ~write_full;
  assign write_drop        = input_valid_q & ~write_block & write_full;
  assign write_binary_next = write_binary_q + 4'd1;
  assign drop_binary_next  = drop_binary_q + 16'd1;

  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk         (rx_clk),
    .enable      (write_clear | write_take | write_drop),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (write_clear) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
      drop_binary_q  <= '0;
      drop_gray_q    <= '0;
    end else begin
      if (write_take) begin
        write_binary_q <= write_binary_next;
        write_gray_q   <= write_binary_next ^ (write_binary_next >> 1);
      end
      if (write_drop) begin
        drop_binary_q <= drop_binary_next;
        drop_gray_q   <= drop_binary_next ^ (drop_binary_next >> 1);
      end
    end
  end

  // FIFO ENTRIES
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (write_take & (write_binary_q[2:0] == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [15:0] word_q;

    always_ff @(posedge entry_clk) begin
      word_q <= input_word_q;
    end

    assign entry_word[e] = word_q;
  end

  // CORE STOP FLAG
  logic read_clear;

  assign read_clear = read_hold_q & write_hold_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stop_q    <= 1'b1;
      read_release_q <= '0;
      read_cleared_q <= 1'b0;
    end else begin
      if (!read_release_q[2])
        read_release_q <= read_release_q + 3'd1;
      if (read_release_q[2] & read_cleared_q & write_clear_seen)
        read_stop_q <= 1'b0;
      read_cleared_q <= read_clear;
    end
  end

  sync_2ff u_read_stop_local (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (read_stop_q),
    .q     (read_stop_local)
  );

  sync_2ff u_write_stop_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (write_stop_q),
    .q     (write_stop_seen)
  );

  sync_2ff u_write_hold_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (write_hold_q),
    .q     (write_hold_seen)
  );

  sync_2ff u_write_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_cleared_q),
    .q     (write_clear_seen)
  );

  always_ff @(posedge clk) begin
    read_hold_q <= read_stop_local | write_stop_seen;
  end

  assign read_block = read_hold_q | read_stop_local | write_stop_seen;

  // READ POINTER
  for (genvar b = 0; b < 4; b++) begin : g_write_pointer_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (write_gray_q[b]),
      .q     (write_gray_seen[b])
    );
  end

  logic       read_take;
  logic [3:0] read_binary_next;

  assign read_take        = ~read_block & (read_gray_q != write_gray_seen);
  assign read_binary_next = read_binary_q + 4'd1;

  // The read pointer loads only when it is cleared or takes a word, so its clock is gated by those.
  logic read_pointer_clk;

  clock_gate u_read_pointer_gate (
    .clk         (clk),
    .enable      (read_clear | read_take),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (read_clear) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
    end else if (read_take) begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // POP REGISTER
  logic pop_clk;

  clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (read_take),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pop_valid_q <= 1'b0;
    else
      pop_valid_q <= read_take;
  end

  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n)
      pop_word_q <= '0;
    else
      pop_word_q <= entry_word[read_binary_q[2:0]];
  end

  // DROP COUNT
  // The count is only read over APB, so its synchronizer samples once in four cycles, which also
  // gives each stage four cycles to settle.
  logic [1:0] drop_tick_q;
  logic       drop_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drop_tick_q <= '0;
    else
      drop_tick_q <= drop_tick_q + 2'd1;
  end

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_tick_q == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  for (genvar b = 0; b < 16; b++) begin : g_drop_sync
    sync_2ff u_sync (
      .clk   (drop_clk),
      .rst_n (rst_n),
      .d     (drop_gray_q[b]),
      .q     (drop_gray_seen[b])
    );
  end

  logic [15:0] drop_binary_seen;

  for (genvar b = 0; b < 16; b++) begin : g_drop_binary
    assign drop_binary_seen[b] = ^drop_gray_seen[15:b];
  end

  // The count reads zero while the core holds, because the receiver clears it then.
  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n)
      drop_count_q <= '0;
    else if (read_hold_q)
      drop_count_q <= '0;
    else
      drop_count_q <= drop_binary_seen;
  end

  // OUTPUTS
  assign pop_valid  = pop_valid_q;
  assign pop_word   = pop_word_q;
  assign drop_count = drop_count_q;

endmodule
