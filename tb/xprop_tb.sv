// Four-state check that no control output of tds_core is unknown after reset.
`timescale 1ns/1ps
module xprop_tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic rx_clk = 1'b0;
  logic pclk = 1'b0;

  always #3.1185 clk_core = ~clk_core;
  always #3.0 rx_clk = ~rx_clk;
  always #12.5 pclk = ~pclk;

  // STIMULUS
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;

  logic [29:0] link0_word;
  logic [29:0] link1_word;
  logic [29:0] link2_word;
  logic [29:0] link3_word;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [15:0] scan_out;

  tds_core dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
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
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .link0_word (link0_word),
    .link1_word (link1_word),
    .link2_word (link2_word),
    .link3_word (link3_word),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // CHECKS
  int errors = 0;
  bit checking = 1'b0;

  always @(posedge clk_core) begin
    if (checking) begin
      // scan_out is not checked, because once the chains are stitched it shows the last flop of
      // each chain, which may be a data register without reset.
      if ($isunknown({link0_word, link1_word, link2_word, link3_word})) begin
        $error("unknown link output at %0t", $time);
        errors++;
      end
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      if ($isunknown({apb_ready, apb_slverr})) begin
        $error("unknown APB control output at %0t", $time);
        errors++;
      end
    end
  end

  // APB READ
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_addr <= address;
    apb_write <= 1'b0;
    @(posedge pclk);
    apb_enable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 200);
    data = apb_rdata;
    error = apb_slverr;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    if (waited >= 200) begin
      $error("APB read of %h never completed", address);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic        error;

    repeat (16) @(posedge clk_core);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge clk_core);
    checking = 1'b1;
    repeat (400) @(posedge clk_core);

    apb_read(12'h000, data, error);
    if ($isunknown({data, error})) begin
      $error("ID read returned unknown bits %h", data);
      errors++;
    end
    repeat (200) @(posedge clk_core);

    if (errors == 0) begin
      $display("XPROP PASS");
    end
    else begin
      $display("XPROP FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
