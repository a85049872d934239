// Reorder allocator. Slots retire in API order (0, 1, 2, 3, 0, ...): once the next
// slot's end-of-workgroup beat is old enough, its rows are reserved at the running ring
// offset and its partition is granted the drain with the running vertex base. A grant
// with rows waits for enough free ring rows, a free descriptor entry, the end of the
// previous drain and the cycle parity that brings its first row to its half's write
// phase; an empty workgroup is granted in its turn without any of these.
module mop_alloc
  import mop_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Slot state
  input  logic [3:0]      eow_ready,
  input  logic [3:0][7:0] vertices,
  input  logic [3:0][8:0] primitives,
  input  logic [3:0][7:0] rows,
  input  logic [3:0][8:0] drain_last,

  // Ring state
  input  logic            write_half,
  input  logic            row_left,
  input  logic            descriptor_pop,
  output logic [9:0]      free_rows,
  output logic            ring_empty,

  // Partition drain ports
  output logic [3:0]      dr_grant,
  output logic [9:0]      dr_vbase,
  input  logic [3:0]      dr_last,
  input  logic [3:0]      part_err,
  output logic [3:0]      drained,
  output logic [3:0]      drain_error,

  // Ring write select and descriptor queue
  output logic            drain_start,
  output logic [1:0]      drain_slot,
  output logic            descriptor_push,
  output logic [7:0]      descriptor_vertices,
  output logic [8:0]      descriptor_primitives
);

  // At a rebase width of 8 the ring write holds rows to their write phase, so a
  // grant may come in either parity.
  localparam bit HOLD_ROW = (REBASE_WIDTH == 8);
  localparam logic [9:0] ALL_ROWS = 10'(RING_ROWS);
  localparam logic [4:0] QUEUE_DEPTH = 5'(DESCRIPTORS);

  logic [1:0] next_slot;
  logic [1:0] after_slot;
  logic       head_ready;
  logic       head_empty;
  logic [7:0] head_rows;
  logic [7:0] head_vertices;
  logic [8:0] head_primitives;
  logic [8:0] head_last;

  logic [9:0] vbase;
  logic [4:0] descriptors;
  logic       queue_full;
  logic [8:0] drain_wait;
  logic       drain_idle;
  logic       parity;
  logic       parity_ok;
  logic       fits;
  logic       grant;
  logic       grant_rows;

  logic [9:0] free_keep;
  logic [9:0] free_take;
  logic [9:0] free_next;
  logic [4:0] descriptors_next;

  // Grant decision
  assign head_ready = eow_ready[next_slot];
  assign fits = {2'b00, head_rows} <= free_rows;
  assign parity_ok = HOLD_ROW || (parity == write_half);
  assign grant_rows = head_ready & ~head_empty & fits & drain_idle & parity_ok & ~queue_full;
  assign grant = grant_rows | (head_ready & head_empty);
  assign after_slot = next_slot + 2'd1;

  // Head of the API order, one cycle behind the slot counts, which are final
  // long before the slot is eligible. Both candidates are read ahead of the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= '0;
      head_empty <= 1'b1;
      head_rows <= '0;
      head_vertices <= '0;
      head_primitives <= '0;
      head_last <= '0;
    end else if (grant) begin
      next_slot <= after_slot;
      head_empty <= (rows[after_slot] == 8'd0);
      head_rows <= rows[after_slot];
      head_vertices <= vertices[after_slot];
      head_primitives <= primitives[after_slot];
      head_last <= drain_last[after_slot];
    end else begin
      head_empty <= (rows[next_slot] == 8'd0);
      head_rows <= rows[next_slot];
      head_vertices <= vertices[next_slot];
      head_primitives <= primitives[next_slot];
      head_last <= drain_last[next_slot];
    end
  end

  // Grant and vertex base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_grant <= '0;
      vbase <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        dr_grant[s] <= grant & (next_slot == 2'(s));
      end
      if (grant) begin
        vbase <= vbase + 10'(head_vertices);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      dr_vbase <= vbase;
    end
  end

  // Free ring rows and descriptors: the sums and compares are formed ahead of
  // the late grant
  assign free_keep = free_rows + 10'(row_left);
  assign free_take = free_rows + 10'(row_left) - 10'(head_rows);
  assign free_next = grant_rows ? free_take : free_keep;
  assign descriptors_next = descriptors + 5'(grant_rows) - 5'(descriptor_pop);
  assign ring_empty = (free_rows == ALL_ROWS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_rows <= ALL_ROWS;
      descriptors <= '0;
      queue_full <= 1'b0;
    end else begin
      free_rows <= free_next;
      descriptors <= descriptors_next;
      if (grant_rows && !descriptor_pop) begin
        queue_full <= (descriptors == QUEUE_DEPTH - 5'd1);
      end else if (descriptor_pop && !grant_rows) begin
        queue_full <= 1'b0;
      end
    end
  end

  // Drain spacing and write parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_wait <= '0;
      drain_idle <= 1'b1;
      parity <= 1'b0;
    end else if (grant_rows) begin
      drain_wait <= head_last;
      drain_idle <= (head_last == 9'd0);
      parity <= parity ^ head_rows[0];
    end else if (!drain_idle) begin
      drain_wait <= drain_wait - 9'd1;
      drain_idle <= (drain_wait == 9'd1);
    end
  end

  // Ring write select and descriptor push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
      descriptor_push <= 1'b0;
    end else begin
      drain_start <= grant_rows;
      descriptor_push <= grant_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_rows) begin
      drain_slot <= next_slot;
      descriptor_vertices <= head_vertices;
      descriptor_primitives <= head_primitives;
    end
  end

  // Partition outputs, registered at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= '0;
      drain_error <= '0;
    end else begin
      drained <= dr_last;
      drain_error <= part_err;
    end
  end

endmodule
