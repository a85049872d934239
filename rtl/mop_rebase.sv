// One primitive rebased to ring vertex numbers, with its index range check
module mop_rebase (
  input  logic [23:0] indices,
  input  logic [9:0]  base,
  input  logic [7:0]  vertices,
  output logic [31:0] rebased
);

  logic [2:0]       beyond;
  logic [2:0][9:0]  vertex;

  for (genvar k = 0; k < 3; k++) begin : g_index
    assign vertex[k] = base + {2'd0, indices[8*k +: 8]};
    assign beyond[k] = (indices[8*k +: 8] >= vertices);
  end

  assign rebased = {|beyond, 1'b0, vertex[2], vertex[1], vertex[0]};

endmodule
