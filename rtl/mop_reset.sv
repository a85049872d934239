// Core reset synchronizer and the matched reset pipeline of the spine
module mop_reset (
  input  logic clk,
  input  logic rst_n,
  output logic part_rst_n,
  output logic spine_rst_n
);

  logic sync_rst_n;

  mop_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (sync_rst_n)
  );

  // Every partition registers its reset once more, so the spine takes one
  // more stage too and all five parts leave reset on the same edge.
  always_ff @(posedge clk) begin
    part_rst_n <= sync_rst_n;
    spine_rst_n <= part_rst_n;
  end

endmodule
