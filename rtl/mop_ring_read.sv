// Ring read and output. Rows are read in ring order, one a cycle, each only against a
// credit and in the phase opposite to its half's write phase, and the row sideband is
// regenerated from a queue of the retired workgroups' vertex and primitive counts.
// A read issued at edge e selects its half at e+1 and sets the ro_* registers at e+2,
// which is the edge at which the row leaves and gives back its ring row and its credit.
module mop_ring_read
  import mop_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Ring write side
  input  logic                write_half,
  input  logic                write_valid,

  // Descriptor queue
  input  logic                descriptor_push,
  input  logic [7:0]          descriptor_vertices,
  input  logic [8:0]          descriptor_primitives,
  output logic                descriptor_pop,

  // Ring read
  output logic                read_valid,
  output logic [8:0]          read_row,
  output logic                read_select,
  input  logic [ROW_BITS-1:0] read_data,
  input  logic                bist_sel,
  input  logic                bist_half,

  // North edge
  input  logic                ro_credit,
  output logic                credit_ready,
  output logic                ro_valid,
  output logic [ROW_BITS-1:0] ro_data,
  output logic                ro_prim,
  output logic [3:0]          ro_word,
  output logic [4:0]          ro_count,
  output logic                ro_last,

  // Status
  output logic                row_left,
  output logic [9:0]          credits,
  output logic                credit_overflow
);

  localparam logic [9:0] CREDIT_LIMIT = 10'(CREDIT_MAX);
  localparam logic [3:0] LAST_WORD = 4'(ATTR_WORDS - 1);

  // Descriptor queue
  logic [7:0] queue_vertices [DESCRIPTORS];
  logic [8:0] queue_primitives [DESCRIPTORS];
  logic [4:0] push_ptr;
  logic [4:0] fetch_ptr;
  logic       available;
  logic       fetch;

  // Current workgroup
  logic       current;
  logic [7:0] vertices_left;
  logic [8:0] primitives_left;
  logic [3:0] word;
  logic       vertex_row;
  logic [7:0] vertices_after;
  logic [8:0] primitives_after;
  logic [4:0] row_count;
  logic       row_last;

  // Issue
  logic [9:0] stored;
  logic       stored_any;
  logic [9:0] stored_more;
  logic [9:0] stored_less;
  logic [9:0] spend;
  logic [9:0] spend_more;
  logic [9:0] spend_less;
  logic       spend_any;
  logic       credit_in;
  logic       credit_counted;
  logic       credit_full;
  logic       issue;

  // Read pipeline
  logic       side_prim;
  logic [3:0] side_word;
  logic [4:0] side_count;
  logic       side_last;
  logic       read_done;
  logic       done_prim;
  logic [3:0] done_word;
  logic [4:0] done_count;
  logic       done_last;
  logic       capture_clk;

  // Descriptor queue
  always_ff @(posedge clk) begin
    if (descriptor_push) begin
      queue_vertices[push_ptr[3:0]] <= descriptor_vertices;
      queue_primitives[push_ptr[3:0]] <= descriptor_primitives;
    end
  end

  assign available = (push_ptr != fetch_ptr);
  assign fetch = available & (~current | (issue & row_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ptr <= '0;
      fetch_ptr <= '0;
    end else begin
      if (descriptor_push) begin
        push_ptr <= push_ptr + 5'd1;
      end
      if (fetch) begin
        fetch_ptr <= fetch_ptr + 5'd1;
      end
    end
  end

  // Row sideband of the current workgroup
  assign vertex_row = (vertices_left != 8'd0);
  assign vertices_after = (vertices_left <= 8'd16) ? 8'd0 : vertices_left - 8'd16;
  assign primitives_after = (primitives_left <= 9'd16) ? 9'd0 : primitives_left - 9'd16;

  always_comb begin
    if (vertex_row) begin
      row_count = (vertices_left >= 8'd16) ? 5'd16 : vertices_left[4:0];
      row_last = (word == LAST_WORD) & (vertices_left <= 8'd16) & (primitives_left == 9'd0);
    end else begin
      row_count = (primitives_left >= 9'd16) ? 5'd16 : primitives_left[4:0];
      row_last = (primitives_left <= 9'd16);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
      vertices_left <= '0;
      primitives_left <= '0;
      word <= '0;
    end else if (fetch) begin
      current <= 1'b1;
      vertices_left <= queue_vertices[fetch_ptr[3:0]];
      primitives_left <= queue_primitives[fetch_ptr[3:0]];
      word <= '0;
    end else if (issue) begin
      if (row_last) begin
        current <= 1'b0;
      end
      if (!vertex_row) begin
        primitives_left <= primitives_after;
      end else if (word == LAST_WORD) begin
        vertices_left <= vertices_after;
        word <= '0;
      end else begin
        word <= word + 4'd1;
      end
    end
  end

  // Credits from the north edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ready <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      credit_ready <= 1'b1;
      credit_in <= ro_credit & credit_ready;
    end
  end

  // Issue in ring order, in the read phase of the row's half. The next row is
  // read_row + 1, so its half is the opposite of read_row[0]. A row in the write
  // register can be read at the next edge, just after the ring has written it.
  // BIST runs only with the ring empty, so no read is issued under it.
  assign issue = current & (stored_any | write_valid) & spend_any & (read_row[0] == write_half);

  // Both results are formed ahead of the late issue
  assign stored_more = stored + 10'(write_valid);
  assign stored_less = stored + 10'(write_valid) - 10'd1;
  assign spend_more = spend + 10'(credit_counted);
  assign spend_less = spend + 10'(credit_counted) - 10'd1;

  // A credit at the saturated count is dropped unless a row leaves in the same cycle
  assign credit_full = (credits == CREDIT_LIMIT) & ~read_done;
  assign credit_counted = credit_in & ~credit_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      stored_any <= 1'b0;
      spend <= '0;
      spend_any <= 1'b0;
      credits <= '0;
      credit_overflow <= 1'b0;
    end else begin
      stored <= issue ? stored_less : stored_more;
      stored_any <= (stored > 10'd1) | ((stored == 10'd1) & (write_valid | ~issue)) | (write_valid & ~issue);
      spend <= issue ? spend_less : spend_more;
      spend_any <= credit_counted | (spend > 10'd1) | ((spend == 10'd1) & ~issue);
      credits <= credits + 10'(credit_counted) - 10'(read_done);
      credit_overflow <= credit_in & credit_full;
    end
  end

  // Read register. The row index starts one below row 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_row <= '1;
      descriptor_pop <= 1'b0;
    end else begin
      read_valid <= issue;
      descriptor_pop <= issue & row_last;
      if (issue) begin
        read_row <= read_row + 9'd1;
      end
    end
  end

  // Sideband of the row being read
  always_ff @(posedge clk) begin
    if (issue) begin
      side_prim <= ~vertex_row;
      side_word <= vertex_row ? word : 4'd0;
      side_count <= row_count;
      side_last <= row_last;
    end
  end

  // Ring read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_prim <= side_prim;
    done_word <= side_word;
    done_count <= side_count;
    done_last <= side_last;
  end

  // Half select, from the engine's address during BIST
  always_ff @(posedge clk) begin
    read_select <= bist_sel ? bist_half : read_row[0];
  end

  // Output registers; ro_data is also the BIST engine's capture flop. The sideband
  // holds between rows so that it is never unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      ro_prim <= 1'b0;
      ro_word <= '0;
      ro_count <= '0;
      ro_last <= 1'b0;
    end else begin
      ro_valid <= read_done;
      if (read_done) begin
        ro_prim <= done_prim;
        ro_word <= done_word;
        ro_count <= done_count;
        ro_last <= done_last;
      end
    end
  end

  mop_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done | bist_sel),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    ro_data <= read_data;
  end

  assign row_left = read_done;

endmodule
