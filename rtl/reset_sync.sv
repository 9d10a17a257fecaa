// Reset synchronizer with asynchronous assertion and a two-flop release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic reset_n;
  logic stage_q;
  logic release_q;

  // Test mode keeps the flops out of reset so that scan shift is not cleared.
  assign reset_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_q   <= 1'b0;
      release_q <= 1'b0;
    end else begin
      stage_q   <= 1'b1;
      release_q <= stage_q;
    end
  end

  assign rst_out_n = release_q | test_mode;

endmodule
