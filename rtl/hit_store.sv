// Per-port line store in two SRAMs, with read capture and idle sleep.
module hit_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase_next,
  input  logic [7:0]  store_ptr_next,
  input  logic [7:0]  latency_next,
  input  logic        parity_inject,
  input  logic [63:0] line_data,
  input  logic        line_empty,
  input  logic        hit_placed,
  output logic [63:0] capture_data,
  output logic        asleep
);

  logic        asleep_q;
  logic [8:0]  empty_count_q;
  logic [8:0]  written_count_q;
  logic        write_enable_q;
  logic [7:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic        read_enable_q;
  logic [7:0]  read_addr_q;
  logic        read_done_q;
  logic        capture_valid_q;
  logic [63:0] capture_q;
  logic [31:0] read_data_lo;
  logic [31:0] read_data_hi;

  // LOCAL TIMING COPIES
  // Each store keeps its own copy of the phase, pointer and latency, loaded from the timer's next
  // values, so the broadcast from the timer is a register-to-register path.
  logic [1:0] phase;
  logic [7:0] store_ptr;
  logic [7:0] latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= 2'd3;
      store_ptr <= 8'd255;
      latency   <= 8'd100;
    end else begin
      phase     <= phase_next;
      store_ptr <= store_ptr_next;
      latency   <= latency_next;
    end
  end

  // CLOCK GATES
  logic root_clk;
  logic write_clk;
  logic capture_clk;
  logic sram_clk;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (~asleep_q | hit_placed),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((phase == 2'd0) & ~asleep_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((phase == 2'd1) & read_done_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (write_enable_q | read_enable_q),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  // SLEEP
  // A hit placed in the cycle of the decision keeps the store awake.
  logic line_written;

  assign line_written = (phase == 2'd0) & ~asleep_q;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      asleep_q      <= 1'b0;
      empty_count_q <= '0;
    end else begin
      asleep_q <= ~hit_placed & (asleep_q | empty_count_q[8]);
      if (hit_placed)
        empty_count_q <= '0;
      else if (line_written & ~line_empty)
        empty_count_q <= '0;
      else if (line_written & ~empty_count_q[8])
        empty_count_q <= empty_count_q + 9'd1;
    end
  end

  // WRITE
  logic [63:0] line_checked;

  for (genvar s = 0; s < 4; s++) begin : g_inject
    assign line_checked[16*s +: 16] = line_data[16*s +: 16] ^ {14'd0, parity_inject & line_data[16*s + 15], 1'b0};
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr_q <= '0;
      write_data_q <= '0;
    end else begin
      write_addr_q <= store_ptr - 8'd7;
      write_data_q <= line_checked;
    end
  end

  // READ
  // An address is read only once it has been written since reset. The address register loads every
  // cycle, since the SRAM takes it only with the read enable of phase 0, and this keeps the phase
  // decode off its path.
  logic       read_allowed;
  logic [7:0] read_addr_next;

  assign read_allowed   = written_count_q >= {1'b0, latency - 8'd7};
  assign read_addr_next = store_ptr + 8'd1 - latency;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count_q <= '0;
      write_enable_q  <= 1'b0;
      read_enable_q   <= 1'b0;
      read_addr_q     <= '0;
      read_done_q     <= 1'b0;
    end else begin
      if (line_written & ~written_count_q[8])
        written_count_q <= written_count_q + 9'd1;
      write_enable_q <= line_written;
      read_enable_q  <= (phase == 2'd3) & ~asleep_q & read_allowed;
      read_addr_q    <= read_addr_next;
      read_done_q <= (phase == 2'd0) & read_enable_q;
    end
  end

  // SRAMS
  sram_2p_256x32 u_sram_lo (
    .clk          (sram_clk),
    .write_enable (write_enable_q & ~scan_en),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q[31:0]),
    .read_enable  (read_enable_q & ~scan_en),
    .read_addr    (read_addr_q),
    .read_data    (read_data_lo)
  );

  sram_2p_256x32 u_sram_hi (
    .clk          (sram_clk),
    .write_enable (write_enable_q & ~scan_en),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q[63:32]),
    .read_enable  (read_enable_q & ~scan_en),
    .read_addr    (read_addr_q),
    .read_data    (read_data_hi)
  );

  // CAPTURE
  // The SRAM data goes straight into the capture flops, whose path is the tightest of the block. A
  // skipped read clears the valid flag instead, and the flag masks the line on its way to the window.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n)
      capture_q <= '0;
    else
      capture_q <= {read_data_hi, read_data_lo};
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n)
      capture_valid_q <= 1'b0;
    else if (phase == 2'd1)
      capture_valid_q <= read_done_q;
  end

  assign capture_data = capture_valid_q ? capture_q : 64'd0;
  assign asleep       = asleep_q;

endmodule
