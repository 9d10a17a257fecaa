// Clock root multiplexer between the functional and the scan clock, built of two levels of NAND
// gates, which are faster than the kit's multiplexer cell at the slow corner.
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic sel_test,
  output logic clk_out
);

  logic sel_func;
  logic func_n;
  logic test_n;

  sg13g2_inv_2 u_sel (
    .A (sel_test),
    .Y (sel_func)
  );

  sg13g2_nand2_2 u_func (
    .A (clk_func),
    .B (sel_func),
    .Y (func_n)
  );

  sg13g2_nand2_2 u_test (
    .A (clk_test),
    .B (sel_test),
    .Y (test_n)
  );

  sg13g2_nand2_2 u_cell (
    .A (func_n),
    .B (test_n),
    .Y (clk_out)
  );

endmodule
