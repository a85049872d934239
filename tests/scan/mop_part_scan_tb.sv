// Scan shift through every chain of the partition netlist
`timescale 1ns/1ps
module mop_part_scan_tb;

  localparam int CHAINS = 48;
  localparam int LIMIT = 300;
  localparam int CYCLES = LIMIT + 64;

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
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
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

  // 100 MHz shift clock
  always #5 clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  // Chain table from the layout: chain, flops, inverted, first flop, last flop
  initial begin
    string path;
    string first;
    string last;
    string header;
    int file;
    int chain;
    int flops;
    int flip;
    int found;
    int seed;
    int failures;
    int spare_flops;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    // Plain flops left off the chains, counted in the netlist by the make target
    if (!$value$plusargs("spare_flops=%d", spare_flops)) $fatal(1, "no +spare_flops=N");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    void'($fgets(header, file));
    found = 0;
    for (int c = 0; c < CHAINS; c++) length[c] = -1;
    while ($fscanf(file, "%d %d %d %s %s", chain, flops, flip, first, last) == 5) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > LIMIT) $fatal(1, "bad chain line for chain %0d", chain);
      length[chain] = flops;
      inverted[chain] = flip[0];
      found++;
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "%0d chains in %s, expected %0d", found, path, CHAINS);

    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < CYCLES; k++)
        pattern[c][k] = $urandom_range(1, 0);

    // Sample each output and drive the next input bit at the falling edge
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][k] = scan_out[c];
        scan_in[c] = pattern[c][k];
      end
    end

    // A bit driven before edge k + 1 leaves chain c at the falling edge k + length
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      wrong = 0;
      for (int k = length[c]; k < CYCLES; k++)
        if (observed[c][k] !== (pattern[c][k - length[c]] ^ inverted[c])) wrong++;
      if (wrong != 0) begin
        $display("chain %0d: %0d of %0d bits wrong (%0d flops, inverted %0d)",
                 c, wrong, CYCLES - length[c], length[c], inverted[c]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains flushed, %0d spare flip-flops off the chains (spare_*_dff_*)", CHAINS, spare_flops);
    end
    $finish;
  end

endmodule
