// Two-flop synchronizer for one bit.
module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= RESET_VALUE;
      sync_q  <= RESET_VALUE;
    end else begin
      stage_q <= d;
      sync_q  <= stage_q;
    end
  end

  assign q = sync_q;

endmodule
