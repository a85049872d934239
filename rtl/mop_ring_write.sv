// Ring write stage. The granted partition's drain bus is selected into the ring
// write-data register, first within each pair (u_part0/u_part2 south, u_part1/u_part3
// north) and then between the pairs, with one copy of the select for each side of the
// ring. At a rebase width of 8 a one-row holding register keeps each row to its half's
// write phase.
module mop_ring_write
  import mop_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     write_half,
  /* verilator lint_on UNUSEDSIGNAL */

  // From the allocator
  input  logic                     drain_start,
  input  logic [1:0]               drain_slot,

  // Partition drain ports
  input  logic [3:0]               dr_valid,
  input  logic [3:0][ROW_BITS-1:0] dr_data,

  // To the ring
  output logic                     write_valid,
  output logic [8:0]               write_row,
  output logic [ROW_BITS-1:0]      write_data
);

  localparam int SIDE_BITS = ROW_BITS / 2;

  // The first row reaches the partition's output register 5 edges after the
  // grant, so the select loads 4 edges after drain_start
  localparam int SELECT_DELAY = 4;

  logic [SELECT_DELAY-1:0]      start_delay;
  logic [SELECT_DELAY-1:0][1:0] slot_delay;
  logic [1:0][1:0]              side_slot;

  logic                row_valid;
  logic [ROW_BITS-1:0] drain_row;
  logic                load;
  logic [ROW_BITS-1:0] load_data;
  logic                write_clk;

  // Select pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[SELECT_DELAY-2:0], drain_start};
    end
  end

  always_ff @(posedge clk) begin
    slot_delay <= {slot_delay[SELECT_DELAY-2:0], drain_slot};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_slot <= '0;
    end else if (start_delay[SELECT_DELAY-1]) begin
      side_slot <= {2{slot_delay[SELECT_DELAY-1]}};
    end
  end

  // Pair select, then between the pairs, for each side of the ring (bits 255:0
  // west, 511:256 east)
  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int LOW = side * SIDE_BITS;

    logic [SIDE_BITS-1:0] south;
    logic [SIDE_BITS-1:0] north;

    // Synthesis would otherwise fold both selects into one gate a bit, which
    // joins a south and a north partition and sends every bit across the
    // spine's mid-height twice.
    mop_pair_select #(
      .WIDTH (SIDE_BITS)
    ) u_south (
      .select   (side_slot[side][1]),
      .first    (dr_data[0][LOW +: SIDE_BITS]),
      .second   (dr_data[2][LOW +: SIDE_BITS]),
      .selected (south)
    );

    mop_pair_select #(
      .WIDTH (SIDE_BITS)
    ) u_north (
      .select   (side_slot[side][1]),
      .first    (dr_data[1][LOW +: SIDE_BITS]),
      .second   (dr_data[3][LOW +: SIDE_BITS]),
      .selected (north)
    );

    assign drain_row[LOW +: SIDE_BITS] = side_slot[side][0] ? north : south;
  end

  // Only the granted partition drives dr_valid in any cycle
  assign row_valid = |dr_valid;

  if (REBASE_WIDTH == 8) begin : g_hold
    logic                hold_valid;
    logic [ROW_BITS-1:0] hold_data;
    logic [8:0]          arrived;
    logic                in_phase;
    logic                hold_clk;

    // An incoming row goes straight to the write register in its half's write
    // phase, else it waits one cycle here. A held row always writes in the next
    // cycle, so one row of holding is enough.
    assign in_phase = (arrived[0] == write_half);
    assign load = hold_valid | (row_valid & in_phase);
    assign load_data = hold_valid ? hold_data : drain_row;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid <= 1'b0;
        arrived <= '0;
      end else begin
        hold_valid <= row_valid & (hold_valid | ~in_phase);
        if (row_valid) begin
          arrived <= arrived + 9'd1;
        end
      end
    end

    mop_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (row_valid),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data <= drain_row;
    end
  end else begin : g_direct
    assign load = row_valid;
    assign load_data = drain_row;
  end

  // Write register and row index. The index starts one below row 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_row <= '1;
    end else begin
      write_valid <= load;
      if (load) begin
        write_row <= write_row + 9'd1;
      end
    end
  end

  mop_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= load_data;
  end

endmodule
