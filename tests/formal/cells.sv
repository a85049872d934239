// Formal stand-ins for the two kit cells that the RTL instantiates.
// The clock gate passes the clock, so a gated register loads every cycle. In
// the proofs every gated register outside the drains either feeds logic only
// together with its stage's valid, which is also its gate's enable, or is cut
// free; the drain's output register then loads each cycle, so comparing it
// every cycle is the stronger check. The partition's beat payload register
// (mop_part_input) is gated by lw_valid and read only by the prefix stage,
// which loads on beat_valid, the register of lw_valid taken at the same
// edge. The macro's read data is left free.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

endmodule
