// Formal stand-in for the test clock select: the proofs assume functional
// operation (test_mode low), in which the select passes the core clock.
module mop_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  assign clk_out = clk_func;

endmodule
