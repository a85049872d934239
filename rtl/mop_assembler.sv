// Row assembler: one partial row per stream in flip-flops, each 32-bit word behind its
// own clock gate, so a beat writes only the words it brings. When a beat completes its
// stream's row, the row goes to staging whole: words below the beat's offset from the
// partial row, the rest from the beat. The drain reads partial rows through the same
// 16:1 selection, which is free then because filling and draining never overlap.
module mop_assembler
  import mop_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      keep,
  input  logic [3:0]            stream,
  input  logic [3:0]            offset,
  input  logic [3:0]            block,
  input  logic [ROW_BITS-1:0]   data,
  input  logic                  drain_select,
  input  logic [3:0]            drain_stream,
  output logic [7:0]            row_addr,
  output logic [ROW_BITS-1:0]   row
);

  logic [LANES-1:0][LANE_BITS-1:0]              lanes;
  logic [STREAMS-1:0][LANES-1:0][LANE_BITS-1:0] partial;
  logic [3:0]                                   select;
  logic [LANES-1:0][LANE_BITS-1:0]              chosen;
  logic [LANES-1:0][LANE_BITS-1:0]              merged;
  logic [7:0]                                   word_addr;
  logic [7:0]                                   prim_addr;

  assign lanes = data;

  // Partial rows
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    for (genvar l = 0; l < LANES - 1; l++) begin : g_word
      logic                 word_clk;
      logic [LANE_BITS-1:0] word;

      mop_clock_gate u_gate (
        .clk         (clk),
        .enable      (keep[l] && (stream == 4'(s))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= lanes[l];
      end

      assign partial[s][l] = word;
    end

    // Never read: a beat that fills lane 15 completes the row from its own lanes, and a drained partial row ends below it
    assign partial[s][LANES-1] = '0;
  end

  // Shared selection: the beat's stream while filling, the drained row's stream while draining
  assign select = drain_select ? drain_stream : stream;
  assign chosen = partial[select];

  // Completed row, or the whole partial row for the drain
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      merged[l] = (drain_select || (4'(l) < offset)) ? chosen[l] : lanes[l];
    end
  end

  assign row = merged;

  // Staging address: 15*b + w for vertex words, 225 + b for primitives
  assign word_addr = {block, 4'd0} - {4'd0, block} + {4'd0, stream};
  assign prim_addr = 8'(PRIM_ROW_BASE) + {4'd0, block};
  assign row_addr = (stream == 4'(STREAMS - 1)) ? prim_addr : word_addr;

endmodule
