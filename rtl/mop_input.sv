// Lane-write input stage. Each beat is registered once at the south edge, and that
// one register drives the lane inputs of all four partitions, with the valid decoded
// per slot. Behind it every slot counts the valid lanes of each attribute word and of
// its primitives (edge 2), clamps the counts to the workgroup's capacity (edge 3) and
// sizes the workgroup's ring reservation and drain from them (edge 4).
module mop_input
  import mop_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // South edge
  input  logic                lw_valid,
  input  logic [1:0]          lw_slot,
  input  logic                lw_prim,
  input  logic [3:0]          lw_word,
  input  logic                lw_eow,
  input  logic [LANES-1:0]    lw_mask,
  input  logic [ROW_BITS-1:0] lw_data,
  output logic [3:0]          lw_ready,

  // Beat to the partitions
  output logic [3:0]          beat_valid,
  output logic                beat_prim,
  output logic [3:0]          beat_word,
  output logic [LANES-1:0]    beat_mask,
  output logic [ROW_BITS-1:0] beat_data,

  // Slot control
  input  logic                pause,
  input  logic [3:0]          drained,
  input  logic [3:0]          granted,
  output logic [3:0]          holds,
  output logic [3:0]          eow_ready,

  // Workgroup size per slot
  output logic [3:0][7:0]     vertices,
  output logic [3:0][8:0]     primitives,
  output logic [3:0][7:0]     rows,
  output logic [3:0][8:0]     drain_last,

  // Error pulses
  output logic [3:0]          capacity_error,
  output logic [3:0]          word15_error
);

  // The end-of-workgroup beat is registered at edge 0 and its slot becomes eligible
  // at edge 7, so the allocator's grant register is set at edge 8 at the earliest.
  localparam logic [2:0] EOW_AGE = 3'd5;
  localparam logic [8:0] VERTEX_CAP = 9'(MAX_VERTICES);
  localparam logic [9:0] PRIM_CAP = 10'(MAX_PRIMITIVES);

  logic [3:0] accept;
  logic [3:0] open;
  logic [3:0] open_next;
  logic       beat_clk;
  logic       beat_eow;

  logic [3:0][ATTR_WORDS-1:0] count_vertex;
  logic [3:0]                 count_prim;
  logic [4:0]                 count_lanes;
  logic                       count_any;
  logic [4:0]                 lanes;

  logic [3:0]      pending;
  logic [3:0][2:0] age;

  logic [8:0] vertex_count [4][ATTR_WORDS];
  logic [9:0] prim_count [4];

  // Acceptance
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      accept[s] = lw_valid & lw_ready[s] & (lw_slot == 2'(s));
      open_next[s] = (open[s] & ~(accept[s] & lw_eow)) | drained[s];
    end
  end

  // Ready bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '1;
      lw_ready <= '0;
      beat_valid <= '0;
    end else begin
      open <= open_next;
      lw_ready <= open_next & ~{4{pause}};
      beat_valid <= accept;
    end
  end

  // South-edge beat register
  mop_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (lw_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_prim <= lw_prim;
    beat_word <= lw_word;
    beat_eow <= lw_eow;
    beat_mask <= lw_mask;
    beat_data <= lw_data;
  end

  // Lane count
  always_comb begin
    lanes = '0;
    for (int i = 0; i < LANES; i++) begin
      lanes = lanes + 5'(beat_mask[i]);
    end
  end

  // Counter enables, one per slot and stream; word-15 beats count nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_vertex <= '0;
      count_prim <= '0;
      word15_error <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < ATTR_WORDS; w++) begin
          count_vertex[s][w] <= beat_valid[s] & ~beat_prim & (beat_word == 4'(w));
        end
        count_prim[s] <= beat_valid[s] & beat_prim;
        word15_error[s] <= beat_valid[s] & ~beat_prim & (beat_word == 4'd15);
      end
    end
  end

  always_ff @(posedge clk) begin
    count_lanes <= lanes;
    count_any <= (beat_mask != '0);
  end

  // Slot occupancy and end-of-workgroup age
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holds <= '0;
      pending <= '0;
      age <= '0;
      eow_ready <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (drained[s]) begin
          holds[s] <= 1'b0;
        end else if (beat_valid[s]) begin
          holds[s] <= 1'b1;
        end

        if (granted[s]) begin
          pending[s] <= 1'b0;
          age[s] <= '0;
          eow_ready[s] <= 1'b0;
        end else if (beat_valid[s] && beat_eow) begin
          pending[s] <= 1'b1;
          age[s] <= '0;
        end else if (pending[s] && !eow_ready[s]) begin
          age[s] <= age[s] + 3'd1;
          eow_ready[s] <= (age[s] == EOW_AGE);
        end
      end
    end
  end

  // Word counters, one read-add-write a beat. A counter may pass its capacity by
  // up to 16 and then holds, which keeps the capacity compare off the write path.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [8:0] vertex_word;
    logic       vertex_full;
    logic [8:0] vertex_sum;
    logic       prim_full;
    logic [9:0] prim_sum;
    logic       vertex_check;
    logic       prim_check;
    logic [8:0] vertex_total;
    logic [9:0] prim_total;
    logic [3:0] vertex_blocks;
    logic [4:0] prim_blocks;
    logic [7:0] vertex_rows;
    logic [4:0] prim_rows;
    logic [5:0] drain_extra;

    always_comb begin
      vertex_word = '0;
      for (int w = 0; w < ATTR_WORDS; w++) begin
        vertex_word = vertex_word | (vertex_count[s][w] & {9{count_vertex[s][w]}});
      end
    end

    assign vertex_full = vertex_word > VERTEX_CAP;
    assign vertex_sum = vertex_word + 9'(count_lanes);
    assign prim_full = prim_count[s] > PRIM_CAP;
    assign prim_sum = prim_count[s] + 10'(count_lanes);

    always_ff @(posedge clk) begin
      if (!rst_n || granted[s]) begin
        for (int w = 0; w < ATTR_WORDS; w++) begin
          vertex_count[s][w] <= '0;
        end
        prim_count[s] <= '0;
      end else begin
        for (int w = 0; w < ATTR_WORDS; w++) begin
          if (count_vertex[s][w] && !vertex_full) begin
            vertex_count[s][w] <= vertex_sum;
          end
        end
        if (count_prim[s] && !prim_full) begin
          prim_count[s] <= prim_sum;
        end
      end
    end

    // Capacity check one edge behind the counters
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vertex_check <= 1'b0;
        prim_check <= 1'b0;
        capacity_error[s] <= 1'b0;
      end else begin
        vertex_check <= count_any & (|count_vertex[s]);
        prim_check <= count_any & count_prim[s];
        capacity_error[s] <= (vertex_check & (vertex_total > VERTEX_CAP)) | (prim_check & (prim_total > PRIM_CAP));
      end
    end

    always_ff @(posedge clk) begin
      vertex_total <= vertex_sum;
      prim_total <= prim_sum;
    end

    // Counts clamped to the capacity, with their vertex rows and primitive blocks
    assign vertex_blocks = (vertex_count[s][0] > VERTEX_CAP) ? 4'd15 : 4'((vertex_count[s][0] + 9'd15) >> 4);
    assign prim_blocks = (prim_count[s] > PRIM_CAP) ? 5'd16 : 5'((prim_count[s] + 10'd15) >> 4);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vertices[s] <= '0;
        primitives[s] <= '0;
        vertex_rows <= '0;
        prim_rows <= '0;
        drain_extra <= '0;
      end else begin
        vertices[s] <= (vertex_count[s][0] > VERTEX_CAP) ? VERTEX_CAP[7:0] : vertex_count[s][0][7:0];
        primitives[s] <= (prim_count[s] > PRIM_CAP) ? PRIM_CAP[8:0] : prim_count[s][8:0];
        vertex_rows <= 8'(vertex_blocks) * 8'd15;
        prim_rows <= prim_blocks;
        if (REBASE_WIDTH == 8) begin
          // A primitive row takes two drain cycles
          drain_extra <= {prim_blocks, 1'b0} - 6'd1;
        end else begin
          drain_extra <= {1'b0, prim_blocks} - 6'd1;
        end
      end
    end

    // Ring rows and the last drain cycle, which is -1 for an empty workgroup
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rows[s] <= '0;
        drain_last[s] <= '0;
      end else begin
        rows[s] <= vertex_rows + {3'd0, prim_rows};
        drain_last[s] <= {1'b0, vertex_rows} + {{3{drain_extra[5]}}, drain_extra};
      end
    end
  end

endmodule
