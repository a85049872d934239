// Rotate and fill counts: a packed beat turns up to its stream's fill offset, and the
// stream's count moves on in this same stage, so the stream's next beat, one cycle
// behind, already sees it. Lanes past a stream's capacity are cut here. Both capacities
// are whole rows, so a cut beat always ends exactly on a row boundary and never wraps.
module mop_rotate
  import mop_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             in_valid,
  input  logic [3:0]                       in_stream,
  input  logic [4:0]                       in_count,
  input  logic [ROW_BITS-1:0]              in_data,
  input  logic                             clear,
  output logic [ATTR_WORDS-1:0][7:0]       word_fill,
  output logic [8:0]                       prim_fill,
  output logic [LANES-1:0]                 out_keep,
  output logic                             out_complete,
  output logic [3:0]                       out_stream,
  output logic [3:0]                       out_offset,
  output logic [3:0]                       out_block,
  output logic [ROW_BITS-1:0]              out_data
);

  localparam logic [8:0] WORD_LIMIT = 9'(MAX_VERTICES);
  localparam logic [8:0] PRIM_LIMIT = 9'(MAX_PRIMITIVES);

  logic                            stage_clk;
  logic [STREAMS-1:0][8:0]         stream_fill;
  logic [8:0]                      fill;
  logic [3:0]                      offset;
  logic [8:0]                      limit;
  logic [8:0]                      sum;
  logic [8:0]                      next_fill;
  logic                            full;
  logic                            over;
  logic                            complete;
  logic [LANES-1:0]                keep;
  logic [LANES-1:0][LANE_BITS-1:0] rotated;

  // Count of the beat's stream
  always_comb begin
    for (int w = 0; w < ATTR_WORDS; w++) begin
      stream_fill[w] = {1'b0, word_fill[w]};
    end
    stream_fill[STREAMS-1] = prim_fill;
  end

  assign fill = stream_fill[in_stream];
  assign offset = fill[3:0];

  // Capacity cut
  assign limit = (in_stream == 4'(STREAMS - 1)) ? PRIM_LIMIT : WORD_LIMIT;
  assign full = (fill == limit);
  assign sum = fill + {4'd0, in_count};
  assign over = (sum > limit);
  assign next_fill = over ? limit : sum;

  // Row completion
  assign complete = !full && (({1'b0, offset} + in_count) >= 5'd16);

  // Lanes kept: the beat's lanes from the offset on, less any that wrap past a cut
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      keep[l] = !full && ({1'b0, 4'(l) - offset} < in_count) && !(over && (4'(l) < offset));
    end
  end

  // Rotation by the offset, in binary steps
  always_comb begin
    rotated = in_data;
    for (int t = 0; t < 4; t++) begin
      if (offset[t]) begin
        rotated = (rotated << ((2 ** t) * LANE_BITS)) | (rotated >> ((LANES - 2 ** t) * LANE_BITS));
      end
    end
  end

  // Fill counts
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_fill <= '0;
      prim_fill <= '0;
    end else if (in_valid) begin
      for (int w = 0; w < ATTR_WORDS; w++) begin
        if (in_stream == 4'(w)) begin
          word_fill[w] <= next_fill[7:0];
        end
      end
      if (in_stream == 4'(STREAMS - 1)) begin
        prim_fill <= next_fill;
      end
    end
  end

  // Stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_keep <= '0;
      out_complete <= 1'b0;
    end else begin
      out_keep <= in_valid ? keep : '0;
      out_complete <= in_valid && complete;
    end
  end

  mop_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_stream <= in_stream;
    out_offset <= offset;
    out_block <= fill[7:4];
    out_data <= rotated;
  end

endmodule
