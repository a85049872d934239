// Packer partition: the lane pipeline, row assembler, staging buffer, drain and BIST of one slot
module mop_part
  import mop_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lw_valid,
  input  logic         lw_prim,
  input  logic [3:0]   lw_word,
  input  logic [15:0]  lw_mask,
  input  logic [511:0] lw_data,
  input  logic         dr_grant,
  input  logic [9:0]   dr_vbase,
  output logic         dr_valid,
  output logic         dr_last,
  output logic [511:0] dr_data,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  output logic [31:0]  bist_sig,
  output logic         err,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]  scan_out
);

  // Input register
  logic                reset_n;
  logic                beat_valid;
  logic                beat_prim;
  logic [3:0]          beat_word;
  logic [LANES-1:0]    beat_mask;
  logic [ROW_BITS-1:0] beat_data;
  logic                grant;
  logic [9:0]          vbase;
  logic                start;

  // Prefix count
  logic                  count_valid;
  logic [3:0]            count_stream;
  logic [LANES-1:0]      count_mask;
  logic [LANES-1:0][3:0] count_gap;
  logic [4:0]            count_lanes;
  logic [ROW_BITS-1:0]   count_data;

  // Pack
  logic                packed_valid;
  logic [3:0]          packed_stream;
  logic [4:0]          packed_lanes;
  logic [ROW_BITS-1:0] packed_data;

  // Rotate
  logic [ATTR_WORDS-1:0][7:0] word_fill;
  logic [8:0]                 prim_fill;
  logic [LANES-1:0]           turned_keep;
  logic                       turned_complete;
  logic [3:0]                 turned_stream;
  logic [3:0]                 turned_offset;
  logic [3:0]                 turned_block;
  logic [ROW_BITS-1:0]        turned_data;

  // Merge
  logic [7:0]          row_addr;
  logic [ROW_BITS-1:0] row;

  // Staging
  logic [7:0]          stage_addr;
  logic [ROW_BITS-1:0] stage_rdata;

  // Drain
  logic       park;
  logic [3:0] park_stream;
  logic       read;
  logic [7:0] read_addr;
  logic       capture_row;
  logic       capture_partial;
  logic       clear;

  // BIST
  logic       bist_engine_busy;
  logic       bist_engine_done;
  logic [3:0] bist_engine_fail;
  logic [31:0] bist_engine_sig;
  logic       mem_sel;
  logic       mem_ce;
  logic       mem_we;
  logic [7:0] mem_addr;
  logic       mem_wbit;

  mop_part_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lw_valid   (lw_valid),
    .lw_prim    (lw_prim),
    .lw_word    (lw_word),
    .lw_mask    (lw_mask),
    .lw_data    (lw_data),
    .dr_grant   (dr_grant),
    .dr_vbase   (dr_vbase),
    .bist_start (bist_start),
    .reset_n    (reset_n),
    .beat_valid (beat_valid),
    .beat_prim  (beat_prim),
    .beat_word  (beat_word),
    .beat_mask  (beat_mask),
    .beat_data  (beat_data),
    .grant      (grant),
    .vbase      (vbase),
    .start      (start)
  );

  mop_prefix u_prefix (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (beat_valid),
    .in_prim    (beat_prim),
    .in_word    (beat_word),
    .in_mask    (beat_mask),
    .in_data    (beat_data),
    .out_valid  (count_valid),
    .out_stream (count_stream),
    .out_mask   (count_mask),
    .out_gap    (count_gap),
    .out_count  (count_lanes),
    .out_data   (count_data)
  );

  mop_pack u_pack (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (count_valid),
    .in_stream  (count_stream),
    .in_mask    (count_mask),
    .in_gap     (count_gap),
    .in_count   (count_lanes),
    .in_data    (count_data),
    .out_valid  (packed_valid),
    .out_stream (packed_stream),
    .out_count  (packed_lanes),
    .out_data   (packed_data)
  );

  mop_rotate u_rotate (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (packed_valid),
    .in_stream    (packed_stream),
    .in_count     (packed_lanes),
    .in_data      (packed_data),
    .clear        (clear),
    .word_fill    (word_fill),
    .prim_fill    (prim_fill),
    .out_keep     (turned_keep),
    .out_complete (turned_complete),
    .out_stream   (turned_stream),
    .out_offset   (turned_offset),
    .out_block    (turned_block),
    .out_data     (turned_data)
  );

  mop_assembler u_assembler (
    .clk          (clk),
    .scan_en      (scan_en),
    .keep         (turned_keep),
    .stream       (turned_stream),
    .offset       (turned_offset),
    .block        (turned_block),
    .data         (turned_data),
    .drain_select (park),
    .drain_stream (park_stream),
    .row_addr     (row_addr),
    .row          (row)
  );

  mop_staging u_staging (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .fill_write      (turned_complete),
    .fill_addr       (row_addr),
    .row             (row),
    .drain_read      (read),
    .drain_addr      (read_addr),
    .drain_park      (park),
    .capture_row     (capture_row),
    .capture_partial (capture_partial),
    .bist_sel        (mem_sel),
    .bist_ce         (mem_ce),
    .bist_we         (mem_we),
    .bist_addr       (mem_addr),
    .bist_wbit       (mem_wbit),
    .addr            (stage_addr),
    .rdata           (stage_rdata)
  );

  mop_drain u_drain (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .grant           (grant),
    .vbase           (vbase),
    .word_fill       (word_fill),
    .prim_fill       (prim_fill),
    .addr            (stage_addr),
    .rdata           (stage_rdata),
    .park            (park),
    .stream          (park_stream),
    .read            (read),
    .read_addr       (read_addr),
    .capture_row     (capture_row),
    .capture_partial (capture_partial),
    .clear           (clear),
    .dr_valid        (dr_valid),
    .dr_last         (dr_last),
    .dr_data         (dr_data),
    .err             (err)
  );

  mop_bist #(
    .ADDR_BITS (8),
    .WIDTH     (ROW_BITS),
    .HALVES    (1)
  ) u_bist (
    .clk      (clk),
    .rst_n    (reset_n),
    .start    (start),
    .busy     (bist_engine_busy),
    .done     (bist_engine_done),
    .fail     (bist_engine_fail),
    .sig      (bist_engine_sig),
    .mem_sel  (mem_sel),
    .mem_ce   (mem_ce),
    .mem_we   (mem_we),
    .mem_addr (mem_addr),
    .mem_wbit (mem_wbit),
    .rdata    (stage_rdata)
  );

  // BIST output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_busy <= bist_engine_busy;
      bist_done <= bist_engine_done;
    end
  end

  always_ff @(posedge clk) begin
    bist_fail <= bist_engine_fail;
    bist_sig <= bist_engine_sig;
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
