// Control outputs of the partition netlist after reset, in four states
`timescale 1ns/1ps
module mop_part_reset_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 32;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lw_valid = 1'b0;
  logic         lw_prim = 1'b0;
  logic [3:0]   lw_word = '0;
  logic [15:0]  lw_mask = '0;
  logic [511:0] lw_data = '0;
  logic         dr_grant = 1'b0;
  logic [9:0]   dr_vbase = '0;
  logic         bist_start = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [47:0]  scan_in = '0;
  wire          dr_valid;
  wire          dr_last;
  wire  [511:0] dr_data;
  wire          bist_busy;
  wire          bist_done;
  wire  [3:0]   bist_fail;
  wire  [31:0]  bist_sig;
  wire          err;
  wire  [47:0]  scan_out;

  mop_part dut (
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

  // 943 ps core clock
  always #0.4715 clk = ~clk;

  wire [4:0] control = {dr_valid, dr_last, bist_busy, bist_done, err};

  // +reset_cycles=N shortens the reset to show that the check can fail
  initial begin
    int cycles;
    int unknown;
    int high;

    if (!$value$plusargs("reset_cycles=%d", cycles)) cycles = RESET_CYCLES;
    unknown = 0;
    high = 0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    if ($isunknown(control)) unknown++;
    if (control !== '0) high++;
    rst_n = 1'b1;

    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        $display("%t: control outputs %b (dr_valid dr_last bist_busy bist_done err)", $time, control);
        unknown++;
      end
    end

    if (unknown != 0 || high != 0) begin
      $error("RESET FAIL: control outputs unknown in %0d checks, not low in reset in %0d", unknown, high);
    end else begin
      $display("RESET PASS: control outputs known and low in reset, known for %0d cycles after", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
