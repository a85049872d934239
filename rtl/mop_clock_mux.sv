// Test clock select at a clock root; select is static
module mop_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk_test : clk_func;

endmodule
