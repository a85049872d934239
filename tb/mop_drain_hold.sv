// Drain hold check, bound into every mop_drain of the RTL (see mop_tb).
//
// A drain copies its workgroup's fill counts at the grant (vertices,
// last_word_block, last_prim_block) and also reads them live while its rows
// stream. Both rest on the fill counts holding still from the grant until the
// drain's last row has left the staging address stage, since the input side
// accepts no beat for a draining workgroup and the counts clear only after
// that row. This check fails the run at the first edge of a drain where any
// word's count or the primitive count differs from its value at the grant.
// It backs the listed mutant survivor (last_word_block loading on every
// edge), which no legal input can show while this holds.
//
// The netlists have no mop_drain module, so the bind finds no target there
// and the check runs in RTL simulation only.
module mop_drain_hold
  import mop_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       scan_en,
  input logic                       grant,
  input logic                       row_valid,
  input logic [ATTR_WORDS-1:0][7:0] word_fill,
  input logic [8:0]                 prim_fill
);

  logic [ATTR_WORDS-1:0][7:0] held_word_fill;
  logic [8:0]                 held_prim_fill;
  bit                         draining = 1'b0;
  longint                     drains = 0;
  longint                     edges = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || scan_en !== 1'b0) begin
      draining <= 1'b0;
    end else if (grant === 1'b1) begin
      held_word_fill <= word_fill;
      held_prim_fill <= prim_fill;
      draining <= 1'b1;
      drains++;
    end else if (draining && row_valid === 1'b1) begin
      edges++;
      for (int w = 0; w < ATTR_WORDS; w++)
        if (word_fill[w] !== held_word_fill[w])
          $error("drain hold: %m: word %0d fill %0d at a drain edge, %0d at its grant",
                 w, word_fill[w], held_word_fill[w]);
      if (prim_fill !== held_prim_fill)
        $error("drain hold: %m: primitive fill %0d at a drain edge, %0d at its grant",
               prim_fill, held_prim_fill);
    end else begin
      draining <= 1'b0;
    end
  end

endmodule
