// Two copies of the partition on the same inputs, whose partial rows agree in
// lanes 0 to 14 and hold any values in lane 15. Their ports must agree, so no
// port of the partition reads lane 15 of a partial row.
`ifndef DESIGN_PART
`define DESIGN_PART mop_part
`endif
`ifndef TWIN_PART
`define TWIN_PART mop_part
`endif

module lane15_proof
  import mop_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         lw_valid,
  input logic         lw_prim,
  input logic [3:0]   lw_word,
  input logic [15:0]  lw_mask,
  input logic [511:0] lw_data,
  input logic         dr_grant,
  input logic [9:0]   dr_vbase,
  input logic         bist_start,
  input logic         test_mode,
  input logic         scan_en,
  input logic [47:0]  scan_in
);

  logic                dr_valid;
  logic                dr_last;
  logic [ROW_BITS-1:0] dr_data;
  logic                bist_busy;
  logic                bist_done;
  logic [3:0]          bist_fail;
  logic [31:0]         bist_sig;
  logic                err;
  logic [47:0]         scan_out;

  logic                twin_dr_valid;
  logic                twin_dr_last;
  logic [ROW_BITS-1:0] twin_dr_data;
  logic                twin_bist_busy;
  logic                twin_bist_done;
  logic [3:0]          twin_bist_fail;
  logic [31:0]         twin_bist_sig;
  logic                twin_err;
  logic [47:0]         twin_scan_out;

  `DESIGN_PART dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lw_valid   (lw_valid),
    .lw_prim    (lw_prim),
    .lw_word    (lw_word),
    .lw_mask    (lw_mask),
    .lw_data    (lw_data),
    .dr_grant   (dr_grant),
    .dr_vbase   (dr_vbase),
    .dr_valid   (dr_valid),
    .dr_last    (dr_last),
    .dr_data    (dr_data),
    .bist_start (bist_start),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .bist_sig   (bist_sig),
    .err        (err),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `TWIN_PART twin (
    .clk        (clk),
    .rst_n      (rst_n),
    .lw_valid   (lw_valid),
    .lw_prim    (lw_prim),
    .lw_word    (lw_word),
    .lw_mask    (lw_mask),
    .lw_data    (lw_data),
    .dr_grant   (dr_grant),
    .dr_vbase   (dr_vbase),
    .dr_valid   (twin_dr_valid),
    .dr_last    (twin_dr_last),
    .dr_data    (twin_dr_data),
    .bist_start (bist_start),
    .bist_busy  (twin_bist_busy),
    .bist_done  (twin_bist_done),
    .bist_fail  (twin_bist_fail),
    .bist_sig   (twin_bist_sig),
    .err        (twin_err),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (twin_scan_out)
  );

`define PART dut
`define CONTRACT(condition) assume (condition)
`define SETTLE_AGE 4'd2
`include "drain_contract.svh"

  // Interface specification, Reset: both resets are low at power-up for at
  // least 8 clk cycles. Later resets may have any length here.
  always_comb begin
    if (age < 4'd8) begin
      assume (!rst_n);
    end
  end

`ifdef PROBE
  always_comb begin
    if (age >= 4'd8) begin
      assume (rst_n);
    end
  end
`endif

  // BIST runs apart from drains. The spine starts the engines only when no
  // slot holds a workgroup and no grant is in progress, and no beat is taken
  // while they run (Interface specification, APB interface and registers), so
  // at the partition a grant comes neither while bist_busy is high nor in the
  // two edges before it rises, and bist_start comes outside drains.
  logic [1:0] since_start = 2'd3;

  always_ff @(posedge clk) begin
    since_start <= (bist_start && rst_n) ? 2'd0 : ((since_start == 2'd3) ? since_start : since_start + 2'd1);
  end

`ifndef DROP_BIST_APART
  always_comb if (settled) begin
    if (dr_grant && rst_n) begin
      assume (!bist_busy && since_start >= 2'd2);
    end
    if (bist_start && rst_n) begin
      assume (!busy && !dr_grant);
    end
  end
`endif

  // Partial rows: lanes 0 to 14 are the same in both copies, lane 15 is free
  // in each. The prover cuts every partial word free (tests/formal/lane15_proof.sby).
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    for (genvar l = 0; l < LANES - 1; l++) begin : g_word
      always_comb begin
        assume (twin.u_assembler.g_stream[s].g_word[l].word == dut.u_assembler.g_stream[s].g_word[l].word);
      end
    end
  end

  // Lane pipeline: the twin takes the design's, which is proved to see the
  // same clear from both drains. The lane data is cut free in the design, so
  // the claim holds for any data that reaches the assembler.
  always_comb begin
    assume (twin.reset_n == dut.reset_n);
    assume (twin.grant == dut.grant);
    assume (twin.vbase == dut.vbase);
    assume (twin.start == dut.start);
    assume (twin.word_fill == dut.word_fill);
    assume (twin.prim_fill == dut.prim_fill);
    assume (twin.turned_keep == dut.turned_keep);
    assume (twin.turned_complete == dut.turned_complete);
    assume (twin.turned_stream == dut.turned_stream);
    assume (twin.turned_offset == dut.turned_offset);
    assume (twin.turned_block == dut.turned_block);
    assume (twin.turned_data == dut.turned_data);
  end

  always_comb if (settled) begin
    assert (twin.clear == dut.clear);
  end

  // Staging macros: the same read data for the same accesses, which is proved
  for (genvar m = 0; m < ROW_BITS / MACRO_BITS; m++) begin : g_macro
    always_comb begin
      assume (twin.u_staging.g_macro[m].u_sram.u_macro.rd_out == dut.u_staging.g_macro[m].u_sram.u_macro.rd_out);
    end

    always_comb if (settled) begin
      assert (twin.u_staging.g_macro[m].u_sram.u_macro.ce_in == dut.u_staging.g_macro[m].u_sram.u_macro.ce_in);
      if (dut.u_staging.g_macro[m].u_sram.u_macro.ce_in) begin
        assert (twin.u_staging.g_macro[m].u_sram.u_macro.we_in == dut.u_staging.g_macro[m].u_sram.u_macro.we_in);
        assert (twin.u_staging.g_macro[m].u_sram.u_macro.addr_in == dut.u_staging.g_macro[m].u_sram.u_macro.addr_in);
        if (dut.u_staging.g_macro[m].u_sram.u_macro.we_in) begin
          assert (twin.u_staging.g_macro[m].u_sram.u_macro.wd_in == dut.u_staging.g_macro[m].u_sram.u_macro.wd_in);
        end
      end
    end
  end

  // Same state in both copies once the power-up reset has acted. Registers
  // that no reset clears have not loaded yet, and what they hold is as unknown
  // in one copy as in the other.
`define SAME(name) assume (twin.name == dut.name);
`define LOW_LANES(name) assume (twin.name == dut.name);
  always_comb begin
    if (age == `SETTLE_AGE) begin
`include "lane15_state.svh"
      assume (twin.u_bist.check_fold == dut.u_bist.check_fold);
      assume (twin.u_bist.check_miss == dut.u_bist.check_miss);
    end
  end
`undef SAME
`undef LOW_LANES

`include "lane15_claim.svh"

`ifndef PROBE
`include "part_lemmas.svh"
`include "lane15_lemmas.svh"
`endif

  // Reachability: a beat completes a row over a partial one, and a partial
  // row of 15 lanes is captured and drained
  always_comb if (settled) begin
    cover (dut.u_staging.fill_write && dut.turned_offset == 4'd15);
    cover (dut.capture_partial && dut.u_drain.read_lanes == 5'd15);
    cover (dut.u_drain.g_part[0].part_load && dut.u_drain.data_lanes == 5'd15 && dut.u_drain.data_last);
  end

endmodule
