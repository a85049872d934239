// Mesh output packer: the spine, the ring and four partitions
module mop_top
  import mop_pkg::*;
(
  input  logic                  clk,
  input  logic                  pclk,
  input  logic                  scan_clk,
  input  logic                  rst_n,
  input  logic                  presetn,
  input  logic                  lw_valid,
  input  logic [1:0]            lw_slot,
  input  logic                  lw_prim,
  input  logic [3:0]            lw_word,
  input  logic                  lw_eow,
  input  logic [LANES-1:0]      lw_mask,
  input  logic [ROW_BITS-1:0]   lw_data,
  output logic [3:0]            lw_ready,
  output logic                  ro_valid,
  output logic [ROW_BITS-1:0]   ro_data,
  output logic                  ro_prim,
  output logic [3:0]            ro_word,
  output logic [4:0]            ro_count,
  output logic                  ro_last,
  input  logic                  ro_credit,
  output logic                  ro_credit_ready,
  input  logic [11:0]           apb_paddr,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  input  logic                  test_mode,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // Clock roots
  logic core_clk;
  logic apb_clk;

  // Resets
  logic part_rst_n;
  logic spine_rst_n;
  logic apb_rst_n;

  // Input stage
  logic [3:0]          ready;
  logic [3:0]          beat_valid;
  logic                beat_prim;
  logic [3:0]          beat_word;
  logic [LANES-1:0]    beat_mask;
  logic [ROW_BITS-1:0] beat_data;
  logic [3:0]          holds;
  logic [3:0]          eow_ready;
  logic [3:0][7:0]     vertices;
  logic [3:0][8:0]     primitives;
  logic [3:0][7:0]     rows;
  logic [3:0][8:0]     drain_last;
  logic [3:0]          capacity_error;
  logic [3:0]          word15_error;

  // Allocator
  logic [3:0] dr_grant;
  logic [9:0] dr_vbase;
  logic [3:0] drained;
  logic [3:0] drain_error;
  logic [9:0] free_rows;
  logic       ring_empty;
  logic       drain_start;
  logic [1:0] drain_slot;
  logic       descriptor_push;
  logic [7:0] descriptor_vertices;
  logic [8:0] descriptor_primitives;
  logic       descriptor_pop;

  // Partition outputs
  logic [3:0]               dr_valid;
  logic [3:0]               dr_last;
  logic [3:0][ROW_BITS-1:0] dr_data;
  logic [3:0]               part_err;
  logic [3:0]               part_busy;
  logic [3:0]               part_done;
  logic [3:0][3:0]          part_fail;
  logic [3:0][31:0]         part_sig;

  // Ring
  logic                write_half;
  logic                write_valid;
  logic [8:0]          write_row;
  logic [ROW_BITS-1:0] write_data;
  logic                read_valid;
  logic [8:0]          read_row;
  logic                read_select;
  logic [ROW_BITS-1:0] read_data;
  logic                row_left;
  logic [9:0]          credits;
  logic                credit_overflow;
  logic                credit_ready;
  logic                ro_valid_reg;

  // Ring BIST engine
  logic        ring_busy;
  logic        ring_done;
  logic [7:0]  ring_fail;
  logic [31:0] ring_sig;
  logic        mem_sel;
  logic        mem_ce;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic        mem_wbit;

  // Registers and BIST sequence
  logic             request;
  logic [11:0]      request_addr;
  logic             request_write;
  logic [12:0]      request_wdata;
  logic             acknowledge;
  logic [31:0]      response_data;
  logic             response_error;
  logic             pready_reg;
  logic             bist_request;
  logic             pause;
  logic             bist_start;
  logic             bist_busy;
  logic             bist_done;
  logic             bist_refused;
  logic             bist_pass;
  logic [23:0]      bist_fail;
  logic [4:0][31:0] bist_sig;

  mop_clock_mux u_core_clock_mux (
    .clk_func (clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk)
  );

  mop_clock_mux u_apb_clock_mux (
    .clk_func (pclk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (apb_clk)
  );

  mop_reset u_reset (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .part_rst_n  (part_rst_n),
    .spine_rst_n (spine_rst_n)
  );

  mop_sync #(
    .WIDTH (1)
  ) u_apb_reset_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_rst_n)
  );

  mop_input u_input (
    .clk            (core_clk),
    .rst_n          (spine_rst_n),
    .scan_en        (scan_en),
    .lw_valid       (lw_valid),
    .lw_slot        (lw_slot),
    .lw_prim        (lw_prim),
    .lw_word        (lw_word),
    .lw_eow         (lw_eow),
    .lw_mask        (lw_mask),
    .lw_data        (lw_data),
    .lw_ready       (ready),
    .beat_valid     (beat_valid),
    .beat_prim      (beat_prim),
    .beat_word      (beat_word),
    .beat_mask      (beat_mask),
    .beat_data      (beat_data),
    .pause          (pause),
    .drained        (drained),
    .granted        (dr_grant),
    .holds          (holds),
    .eow_ready      (eow_ready),
    .vertices       (vertices),
    .primitives     (primitives),
    .rows           (rows),
    .drain_last     (drain_last),
    .capacity_error (capacity_error),
    .word15_error   (word15_error)
  );

  mop_alloc u_alloc (
    .clk                   (core_clk),
    .rst_n                 (spine_rst_n),
    .eow_ready             (eow_ready),
    .vertices              (vertices),
    .primitives            (primitives),
    .rows                  (rows),
    .drain_last            (drain_last),
    .write_half            (write_half),
    .row_left              (row_left),
    .descriptor_pop        (descriptor_pop),
    .free_rows             (free_rows),
    .ring_empty            (ring_empty),
    .dr_grant              (dr_grant),
    .dr_vbase              (dr_vbase),
    .dr_last               (dr_last),
    .part_err              (part_err),
    .drained               (drained),
    .drain_error           (drain_error),
    .drain_start           (drain_start),
    .drain_slot            (drain_slot),
    .descriptor_push       (descriptor_push),
    .descriptor_vertices   (descriptor_vertices),
    .descriptor_primitives (descriptor_primitives)
  );

  // Partitions: u_part0/u_part2 are the south pair, u_part1/u_part3 the north pair
  mop_part u_part0 (
    .clk        (core_clk),
    .rst_n      (part_rst_n),
    .lw_valid   (beat_valid[0]),
    .lw_prim    (beat_prim),
    .lw_word    (beat_word),
    .lw_mask    (beat_mask),
    .lw_data    (beat_data),
    .dr_grant   (dr_grant[0]),
    .dr_vbase   (dr_vbase),
    .dr_valid   (dr_valid[0]),
    .dr_last    (dr_last[0]),
    .dr_data    (dr_data[0]),
    .bist_start (bist_start),
    .bist_busy  (part_busy[0]),
    .bist_done  (part_done[0]),
    .bist_fail  (part_fail[0]),
    .bist_sig   (part_sig[0]),
    .err        (part_err[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[0*PART_CHAINS +: PART_CHAINS])
  );

  mop_part u_part1 (
    .clk        (core_clk),
    .rst_n      (part_rst_n),
    .lw_valid   (beat_valid[1]),
    .lw_prim    (beat_prim),
    .lw_word    (beat_word),
    .lw_mask    (beat_mask),
    .lw_data    (beat_data),
    .dr_grant   (dr_grant[1]),
    .dr_vbase   (dr_vbase),
    .dr_valid   (dr_valid[1]),
    .dr_last    (dr_last[1]),
    .dr_data    (dr_data[1]),
    .bist_start (bist_start),
    .bist_busy  (part_busy[1]),
    .bist_done  (part_done[1]),
    .bist_fail  (part_fail[1]),
    .bist_sig   (part_sig[1]),
    .err        (part_err[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[1*PART_CHAINS +: PART_CHAINS])
  );

  mop_part u_part2 (
    .clk        (core_clk),
    .rst_n      (part_rst_n),
    .lw_valid   (beat_valid[2]),
    .lw_prim    (beat_prim),
    .lw_word    (beat_word),
    .lw_mask    (beat_mask),
    .lw_data    (beat_data),
    .dr_grant   (dr_grant[2]),
    .dr_vbase   (dr_vbase),
    .dr_valid   (dr_valid[2]),
    .dr_last    (dr_last[2]),
    .dr_data    (dr_data[2]),
    .bist_start (bist_start),
    .bist_busy  (part_busy[2]),
    .bist_done  (part_done[2]),
    .bist_fail  (part_fail[2]),
    .bist_sig   (part_sig[2]),
    .err        (part_err[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[2*PART_CHAINS +: PART_CHAINS])
  );

  mop_part u_part3 (
    .clk        (core_clk),
    .rst_n      (part_rst_n),
    .lw_valid   (beat_valid[3]),
    .lw_prim    (beat_prim),
    .lw_word    (beat_word),
    .lw_mask    (beat_mask),
    .lw_data    (beat_data),
    .dr_grant   (dr_grant[3]),
    .dr_vbase   (dr_vbase),
    .dr_valid   (dr_valid[3]),
    .dr_last    (dr_last[3]),
    .dr_data    (dr_data[3]),
    .bist_start (bist_start),
    .bist_busy  (part_busy[3]),
    .bist_done  (part_done[3]),
    .bist_fail  (part_fail[3]),
    .bist_sig   (part_sig[3]),
    .err        (part_err[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[3*PART_CHAINS +: PART_CHAINS])
  );

  mop_ring_write u_ring_write (
    .clk         (core_clk),
    .rst_n       (spine_rst_n),
    .scan_en     (scan_en),
    .write_half  (write_half),
    .drain_start (drain_start),
    .drain_slot  (drain_slot),
    .dr_valid    (dr_valid),
    .dr_data     (dr_data),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (write_data)
  );

  mop_ring u_ring (
    .clk         (core_clk),
    .rst_n       (spine_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .write_half  (write_half),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_row    (read_row),
    .read_select (read_select),
    .read_data   (read_data),
    .bist_sel    (mem_sel),
    .bist_ce     (mem_ce),
    .bist_we     (mem_we),
    .bist_addr   (mem_addr),
    .bist_wbit   (mem_wbit)
  );

  mop_ring_read u_ring_read (
    .clk                   (core_clk),
    .rst_n                 (spine_rst_n),
    .scan_en               (scan_en),
    .write_half            (write_half),
    .write_valid           (write_valid),
    .descriptor_push       (descriptor_push),
    .descriptor_vertices   (descriptor_vertices),
    .descriptor_primitives (descriptor_primitives),
    .descriptor_pop        (descriptor_pop),
    .read_valid            (read_valid),
    .read_row              (read_row),
    .read_select           (read_select),
    .read_data             (read_data),
    .bist_sel              (mem_sel),
    .bist_half             (mem_addr[0]),
    .ro_credit             (ro_credit),
    .credit_ready          (credit_ready),
    .ro_valid              (ro_valid_reg),
    .ro_data               (ro_data),
    .ro_prim               (ro_prim),
    .ro_word               (ro_word),
    .ro_count              (ro_count),
    .ro_last               (ro_last),
    .row_left              (row_left),
    .credits               (credits),
    .credit_overflow       (credit_overflow)
  );

  mop_bist #(
    .ADDR_BITS (9),
    .WIDTH     (ROW_BITS),
    .HALVES    (2)
  ) u_ring_bist (
    .clk      (core_clk),
    .rst_n    (spine_rst_n),
    .start    (bist_start),
    .busy     (ring_busy),
    .done     (ring_done),
    .fail     (ring_fail),
    .sig      (ring_sig),
    .mem_sel  (mem_sel),
    .mem_ce   (mem_ce),
    .mem_we   (mem_we),
    .mem_addr (mem_addr),
    .mem_wbit (mem_wbit),
    .rdata    (ro_data)
  );

  mop_apb u_apb (
    .clk            (apb_clk),
    .rst_n          (apb_rst_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (pready_reg),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  mop_regs u_regs (
    .clk             (core_clk),
    .rst_n           (spine_rst_n),
    .request         (request),
    .request_addr    (request_addr),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .holds           (holds),
    .ring_empty      (ring_empty),
    .credit_ready    (credit_ready),
    .free_rows       (free_rows),
    .credits         (credits),
    .capacity_error  (capacity_error),
    .word15_error    (word15_error),
    .drain_error     (drain_error),
    .credit_overflow (credit_overflow),
    .bist_request    (bist_request),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail),
    .bist_sig        (bist_sig)
  );

  mop_bist_seq u_bist_seq (
    .clk        (core_clk),
    .rst_n      (spine_rst_n),
    .request    (bist_request),
    .holds      (holds),
    .ring_empty (ring_empty),
    .pause      (pause),
    .start      (bist_start),
    .part_busy  (part_busy),
    .part_done  (part_done),
    .part_fail  (part_fail),
    .part_sig   (part_sig),
    .ring_busy  (ring_busy),
    .ring_done  (ring_done),
    .ring_fail  (ring_fail),
    .ring_sig   (ring_sig),
    .busy       (bist_busy),
    .done       (bist_done),
    .refused    (bist_refused),
    .pass       (bist_pass),
    .fail       (bist_fail),
    .sig        (bist_sig)
  );

  // Handshake outputs fall with the raw reset pin, so no transfer completes
  // from the assertion on, before the synchronized reset arrives.
  assign lw_ready = ready & {4{rst_n}};
  assign ro_valid = ro_valid_reg & rst_n;
  assign ro_credit_ready = credit_ready & rst_n;
  assign apb_pready = pready_reg & presetn;

  // The spine's own chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:4*PART_CHAINS] = '0;

endmodule
