// Drain and rebase: on a grant, walks the workgroup's rows in ring order, vertex blocks
// of 15 words and then primitive rows, through four stages: staging address, staging
// read, capture and output. A stream's last, incomplete row comes from its partial row
// instead of the macros. Lanes past a row's count are zeroed, and primitive lanes are
// rebased to ring vertex numbers, REBASE_WIDTH of them a cycle.
module mop_drain
  import mop_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       grant,
  input  logic [9:0]                 vbase,
  input  logic [ATTR_WORDS-1:0][7:0] word_fill,
  input  logic [8:0]                 prim_fill,
  input  logic [7:0]                 addr,
  input  logic [ROW_BITS-1:0]        rdata,
  output logic                       park,
  output logic [3:0]                 stream,
  output logic                       read,
  output logic [7:0]                 read_addr,
  output logic                       capture_row,
  output logic                       capture_partial,
  output logic                       clear,
  output logic                       dr_valid,
  output logic                       dr_last,
  output logic [ROW_BITS-1:0]        dr_data,
  output logic                       err
);

  localparam bit HALF_RATE = (REBASE_WIDTH < LANES);
  localparam int PARTS = LANES / REBASE_WIDTH;
  localparam int PART_BITS = ROW_BITS / PARTS;
  localparam logic [3:0] PRIM_STREAM = 4'(STREAMS - 1);
  localparam logic [3:0] LAST_WORD = 4'(ATTR_WORDS - 1);

  // Row lanes left in a stream of the given total, at the given block
  function automatic logic [4:0] block_lanes(input logic [8:0] total, input logic [3:0] block);
    if (total[8:4] > {1'b0, block}) begin
      block_lanes = 5'd16;
    end else if (total[8:4] == {1'b0, block}) begin
      block_lanes = {1'b0, total[3:0]};
    end else begin
      block_lanes = 5'd0;
    end
  endfunction

  logic [STREAMS-1:0][8:0] stream_fill;
  logic                    has_vertices;
  logic                    has_rows;
  logic                    mismatch;

  logic [7:0]              vertices;
  logic [9:0]              base;
  logic                    has_prims;
  logic [3:0]              last_word_block;
  logic [3:0]              last_prim_block;

  logic                    row_valid;
  logic [3:0]              row_stream;
  logic [3:0]              row_block;
  logic                    row_half;
  logic                    empty;
  logic                    row_prim;
  logic                    last_word_row;
  logic                    row_wait;
  logic                    row_last;
  logic [8:0]              own_fill;
  logic [4:0]              own_lanes;
  logic [4:0]              bound_lanes;
  logic [4:0]              row_lanes;
  logic                    row_partial;

  logic                    read_valid;
  logic                    read_last;
  logic                    read_partial;
  logic                    read_prim;
  logic                    read_half;
  logic [4:0]              read_lanes;

  logic                    data_valid;
  logic                    data_last;
  logic                    data_prim;
  logic                    data_half;
  logic [4:0]              data_lanes;

  logic [LANES-1:0][LANE_BITS-1:0]        row_in;
  logic [REBASE_WIDTH-1:0][LANE_BITS-1:0] rebased;
  logic [LANES-1:0][LANE_BITS-1:0]        row_out;

  // Stream counts, vertex words first
  always_comb begin
    for (int w = 0; w < ATTR_WORDS; w++) begin
      stream_fill[w] = {1'b0, word_fill[w]};
    end
    stream_fill[STREAMS-1] = prim_fill;
  end

  assign has_vertices = |word_fill[0];
  assign has_rows = has_vertices || |prim_fill;

  // A word whose total differs from word 0
  always_comb begin
    mismatch = 1'b0;
    for (int w = 1; w < ATTR_WORDS; w++) begin
      mismatch = mismatch || (word_fill[w] != word_fill[0]);
    end
  end

  // Workgroup figures, held for the drain
  always_ff @(posedge clk) begin
    if (grant) begin
      vertices <= word_fill[0];
      base <= vbase;
      has_prims <= |prim_fill;
      last_word_block <= word_fill[0][7:4] - {3'd0, word_fill[0][3:0] == 4'd0};
      last_prim_block <= 4'(prim_fill[8:4] - {4'd0, prim_fill[3:0] == 4'd0});
    end
  end

  // Drain hold. The figures above are copies of the fill counts at the grant,
  // and the row lanes below read the counts live: both rest on the counts
  // holding still from the grant until the last row has left the address
  // stage, since the input side takes no beat for a draining workgroup and the
  // counts clear only after that row. The assertion fails any run in which a
  // count moves during a drain. Its flag starts low in simulation and rises at
  // the first reset, so that no state from before that reset is judged; the
  // flag has no load but the assertion, and synthesis removes it.
  logic hold_armed;
  initial hold_armed = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      hold_armed <= 1'b1;
    end
  end

  a_fill_holds: assert property (@(posedge clk) disable iff (!rst_n || !hold_armed)
    row_valid |-> ($stable(word_fill) && $stable(prim_fill)))
    else $error("mop_drain: a fill count moved during a drain");

  // Row sequence, in the stage of the staging address register
  assign row_prim = (row_stream == PRIM_STREAM);
  assign last_word_row = (row_stream == LAST_WORD) && (row_block == last_word_block);
  assign row_wait = HALF_RATE && row_prim && !row_half;
  assign row_last = row_prim ? ((row_block == last_prim_block) && !row_wait) : (last_word_row && !has_prims);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_half <= 1'b0;
      empty <= 1'b0;
    end else if (grant) begin
      row_valid <= has_rows;
      row_half <= 1'b0;
      empty <= !has_rows;
    end else begin
      empty <= 1'b0;
      if (row_valid) begin
        if (row_wait) begin
          row_half <= 1'b1;
        end else if (row_last) begin
          row_valid <= 1'b0;
        end else begin
          row_half <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      row_stream <= has_vertices ? 4'd0 : PRIM_STREAM;
      row_block <= 4'd0;
    end else if (row_valid && !row_wait && !row_last) begin
      if (last_word_row) begin
        row_stream <= PRIM_STREAM;
        row_block <= 4'd0;
      end else if (row_prim) begin
        row_block <= row_block + 4'd1;
      end else if (row_stream == LAST_WORD) begin
        row_stream <= 4'd0;
        row_block <= row_block + 4'd1;
      end else begin
        row_stream <= row_stream + 4'd1;
      end
    end
  end

  // Staging reads: vertex rows sit at their ring order, primitive rows from 225
  assign read = grant ? has_rows : (row_valid && !row_wait && !row_last);
  always_comb begin
    if (grant) begin
      read_addr = has_vertices ? 8'd0 : 8'(PRIM_ROW_BASE);
    end else if (last_word_row) begin
      read_addr = 8'(PRIM_ROW_BASE);
    end else begin
      read_addr = addr + 8'd1;
    end
  end

  // The assembler parks the row's partial row in the write-data register
  assign park = row_valid;
  assign stream = row_stream;

  // Row lanes: a vertex word stops at its own total and at nv; its last row is partial
  assign own_fill = stream_fill[row_stream];
  assign own_lanes = block_lanes(own_fill, row_block);
  assign bound_lanes = row_prim ? 5'd16 : block_lanes({1'b0, vertices}, row_block);
  assign row_lanes = (own_lanes < bound_lanes) ? own_lanes : bound_lanes;
  assign row_partial = (own_fill[8:4] == {1'b0, row_block});

  // Staging read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      read_partial <= 1'b0;
    end else begin
      read_valid <= row_valid;
      read_last <= (row_valid && row_last) || empty;
      read_partial <= row_valid && row_partial;
    end
  end

  always_ff @(posedge clk) begin
    read_prim <= row_prim;
    read_half <= row_half;
    read_lanes <= row_lanes;
  end

  // Fill state is cleared once the last row has left the address stage, its last reader
  assign clear = read_last;

  // The second half of a primitive row reuses the capture of the first
  assign capture_row = read_valid && !read_half;
  assign capture_partial = read_partial;

  // Capture stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_last <= 1'b0;
    end else begin
      data_valid <= read_valid;
      data_last <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    data_prim <= read_prim;
    data_half <= read_half;
    data_lanes <= read_lanes;
  end

  // Rebase
  assign row_in = rdata;

  for (genvar r = 0; r < REBASE_WIDTH; r++) begin : g_rebase
    logic [23:0] indices;

    if (HALF_RATE) begin : g_half
      assign indices = data_half ? row_in[r + REBASE_WIDTH][23:0] : row_in[r][23:0];
    end else begin : g_full
      assign indices = row_in[r][23:0];
    end

    mop_rebase u_rebase (
      .indices  (indices),
      .base     (base),
      .vertices (vertices),
      .rebased  (rebased[r])
    );
  end

  // Lane zeroing
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (5'(l) >= data_lanes) begin
        row_out[l] = '0;
      end else if (data_prim) begin
        row_out[l] = rebased[l % REBASE_WIDTH];
      end else begin
        row_out[l] = row_in[l];
      end
    end
  end

  // Output register: at half rate a primitive row's two halves load in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_valid <= 1'b0;
      dr_last <= 1'b0;
      err <= 1'b0;
    end else begin
      dr_valid <= data_valid && (!HALF_RATE || !data_prim || data_half);
      dr_last <= data_last;
      err <= grant && mismatch;
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic                 part_clk;
    logic                 part_load;
    logic [PART_BITS-1:0] part;

    assign part_load = data_valid && (!HALF_RATE || !data_prim || (data_half == 1'(p)));

    mop_clock_gate u_gate (
      .clk         (clk),
      .enable      (part_load),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part <= row_out[p*REBASE_WIDTH +: REBASE_WIDTH];
    end

    assign dr_data[p*PART_BITS +: PART_BITS] = part;
  end

endmodule
