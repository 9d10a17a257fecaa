// Saturating 16-bit event counter behind its own clock gate.
module event_counter #(
  parameter int AMOUNT_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear,
  input  logic [AMOUNT_WIDTH-1:0] amount,
  output logic [15:0]             count
);

  logic        saturated;
  logic        enable;
  logic        gated_clk;
  logic [16:0] sum;

  // NEXT VALUE
  assign saturated = &count;
  assign sum       = {1'b0, count} + 17'(amount);

  // Reset opens the gate, because a simulator applies an asynchronous reset
  // only at its falling edge and an unclocked counter would keep its start value.
  assign enable = clear || (|amount && !saturated) || !rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // COUNT
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
