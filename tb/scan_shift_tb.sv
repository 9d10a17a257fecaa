// Scan shift through every chain of the stitched netlist of tds_core.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 20.0;
  localparam int NO_LENGTH = -1;

  // CLOCK AND MODE
  logic scan_clk = 1'b0;
  logic reset_level = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  logic [29:0] link0_word;
  logic [29:0] link1_word;
  logic [29:0] link2_word;
  logic [29:0] link3_word;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  tds_core dut (
    .rx_clk     (1'b0),
    .rx_rst_n   (reset_level),
    .hit0_valid (1'b0),
    .hit0_word  (16'h0),
    .hit1_valid (1'b0),
    .hit1_word  (16'h0),
    .hit2_valid (1'b0),
    .hit2_word  (16'h0),
    .hit3_valid (1'b0),
    .hit3_word  (16'h0),
    .hit4_valid (1'b0),
    .hit4_word  (16'h0),
    .hit5_valid (1'b0),
    .hit5_word  (16'h0),
    .req_valid  (1'b0),
    .req_band   (7'h0),
    .req_phi    (6'h0),
    .req_bcid   (12'h0),
    .req_bcr    (1'b0),
    .clk_core   (1'b0),
    .core_rst_n (reset_level),
    .link0_word (link0_word),
    .link1_word (link1_word),
    .link2_word (link2_word),
    .link3_word (link3_word),
    .pclk       (1'b0),
    .presetn    (reset_level),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_addr   (12'h0),
    .apb_wdata  (32'h0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN LENGTHS
  int expected_length [CHAINS];
  int measured_length [CHAINS];
  int longest;
  int errors = 0;

  task automatic read_lengths();
    int length;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($value$plusargs($sformatf("chain_length%0d=%%d", chain), length) && length > 0) begin
        expected_length[chain] = length;
        if (length > longest) longest = length;
      end else begin
        expected_length[chain] = NO_LENGTH;
        $error("chain %0d: no length in the chain report", chain);
        errors++;
      end
    end
    if ($test$plusargs($sformatf("chain_length%0d=", CHAINS))) begin
      $error("the chain report lists more chains than the %0d scan ports", CHAINS);
      errors++;
    end
    if (longest == 0) longest = 4096;
  endtask

  // SHIFT CYCLE
  // Inputs are driven a quarter period after a rising edge, inside the window that the scan-shift
  // constraints give scan_in (0 to 8 ns after the edge), and outputs are sampled at the falling edge
  // after it. The rising edge that follows shifts the new bit in. Each chain head has a latch that is
  // transparent while the head flop's clock is high: a bit driven at the falling edge, outside that
  // window, would race the latch's closing in a simulation without delays.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(posedge scan_clk);
    #(SCAN_PERIOD / 4.0);
    scan_in = bits;
    @(negedge scan_clk);
    seen = scan_out;
  endtask

  // FLUSH
  task automatic flush();
    logic [CHAINS-1:0] seen;
    for (int cycle = 0; cycle < longest + 8; cycle++) begin
      shift('0, seen);
    end
    shift('0, seen);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] !== 1'b0) begin
        $error("chain %0d: scan_out is %b after %0d cycles of zeros", chain, seen[chain], longest + 8);
        errors++;
      end
    end
  endtask

  // MARKER
  // A single one is shifted in after the flush, and the cycle at which it leaves is the chain's length.
  task automatic measure();
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] found = '0;
    logic [CHAINS-1:0] unknown = '0;
    int limit = 2 * longest + 16;

    shift('1, seen);
    for (int cycle = 1; cycle <= limit && found != '1; cycle++) begin
      shift('0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!found[chain] && seen[chain] === 1'b1) begin
          found[chain] = 1'b1;
          measured_length[chain] = cycle;
        end
        if (!found[chain] && seen[chain] !== 1'b0 && !unknown[chain]) begin
          unknown[chain] = 1'b1;
          $error("chain %0d: scan_out is %b in cycle %0d before the marker", chain, seen[chain], cycle);
          errors++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!found[chain]) begin
        measured_length[chain] = NO_LENGTH;
        $error("chain %0d: marker not seen within %0d cycles", chain, limit);
        errors++;
      end else if (measured_length[chain] != expected_length[chain]) begin
        $error("chain %0d: length %0d, the chain report gives %0d", chain, measured_length[chain],
               expected_length[chain]);
        errors++;
      end
    end
  endtask

  // PATTERN
  // Every chain gets its own 32-bit LFSR stream, and each bit must leave exactly the reported
  // length later.
  task automatic pattern();
    logic [31:0] lfsr [CHAINS];
    logic [CHAINS-1:0] sent [$];
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] seen;
    int mismatches [CHAINS];
    int cycles = 2 * longest + 64;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hACE1_0000 ^ (32'(chain + 1) * 32'h9E37_79B9);
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      shift(bits, seen);
      sent.push_back(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length = expected_length[chain];
        if (length != NO_LENGTH && cycle >= length) begin
          if (seen[chain] !== sent[cycle - length][chain]) begin
            if (mismatches[chain] < 4) begin
              $error("chain %0d: cycle %0d gives %b, expected %b", chain, cycle, seen[chain],
                     sent[cycle - length][chain]);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        $error("chain %0d: %0d of %0d pattern bits wrong", chain, mismatches[chain],
               cycles - expected_length[chain]);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    if ($test$plusargs("resets_active")) reset_level = 1'b0;
    read_lengths();
    flush();
    measure();
    pattern();

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  report %5d", chain, measured_length[chain], expected_length[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
