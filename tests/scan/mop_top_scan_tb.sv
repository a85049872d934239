// Scan shift through every chain of the top netlist and its four partitions
`timescale 1ns/1ps
module mop_top_scan_tb;

  localparam int PARTS = 4;
  localparam int PART_CHAINS = 48;
  localparam int SPINE_FIRST = PARTS * PART_CHAINS;
  localparam int CHAINS = SPINE_FIRST + 14;
  localparam int LIMIT = 300;
  localparam int CYCLES = LIMIT + 64;

  logic           clk = 1'b0;
  logic           pclk = 1'b0;
  logic           scan_clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           presetn = 1'b0;
  logic           lw_valid = 1'b0;
  logic [1:0]     lw_slot = '0;
  logic           lw_prim = 1'b0;
  logic [3:0]     lw_word = '0;
  logic           lw_eow = 1'b0;
  logic [15:0]    lw_mask = '0;
  logic [511:0]   lw_data = '0;
  logic           ro_credit = 1'b0;
  logic [11:0]    apb_paddr = '0;
  logic           apb_psel = 1'b0;
  logic           apb_penable = 1'b0;
  logic           apb_pwrite = 1'b0;
  logic [31:0]    apb_pwdata = '0;
  logic           test_mode = 1'b1;
  logic           scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [3:0]     lw_ready;
  wire            ro_valid;
  wire  [511:0]   ro_data;
  wire            ro_prim;
  wire  [3:0]     ro_word;
  wire  [4:0]     ro_count;
  wire            ro_last;
  wire            ro_credit_ready;
  wire  [31:0]    apb_prdata;
  wire            apb_pready;
  wire            apb_pslverr;
  wire  [CHAINS-1:0] scan_out;

  mop_top dut (
    .clk             (clk),
    .pclk            (pclk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .lw_valid        (lw_valid),
    .lw_slot         (lw_slot),
    .lw_prim         (lw_prim),
    .lw_word         (lw_word),
    .lw_eow          (lw_eow),
    .lw_mask         (lw_mask),
    .lw_data         (lw_data),
    .lw_ready        (lw_ready),
    .ro_valid        (ro_valid),
    .ro_data         (ro_data),
    .ro_prim         (ro_prim),
    .ro_word         (ro_word),
    .ro_count        (ro_count),
    .ro_last         (ro_last),
    .ro_credit       (ro_credit),
    .ro_credit_ready (ro_credit_ready),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // 100 MHz shift clock. With test_mode high it drives both clock roots, so
  // clk and pclk stay low as in the shift constraints.
  always #5 scan_clk = ~scan_clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  // Partition chains: chain, flops, inverted, first flop, last flop.
  // The top puts only buffers and inverter pairs between its scan ports and
  // the partition pins, so top chain 48k + c keeps partition chain c's length
  // and polarity. An added flop or a lone inverter fails that chain below.
  task automatic read_part_chains(input string path);
    string header;
    string line;
    string first;
    string last;
    int file;
    int chain;
    int flops;
    int flip;
    int found;
    int part_length [PART_CHAINS];
    bit part_inverted [PART_CHAINS];

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    void'($fgets(header, file));
    for (int c = 0; c < PART_CHAINS; c++) part_length[c] = -1;
    found = 0;
    while ($fgets(line, file) != 0) begin
      if (line == "\n" || line == "") continue;
      if ($sscanf(line, "%d %d %d %s %s", chain, flops, flip, first, last) != 5)
        $fatal(1, "unreadable line in %s: %s", path, line);
      if (chain < 0 || chain >= PART_CHAINS || flops < 1 || flip < 0 || flip > 1)
        $fatal(1, "bad line for chain %0d in %s", chain, path);
      if (part_length[chain] != -1) $fatal(1, "chain %0d twice in %s", chain, path);
      part_length[chain] = flops;
      part_inverted[chain] = flip[0];
      found++;
    end
    $fclose(file);
    if (found != PART_CHAINS) $fatal(1, "%0d chains in %s, expected %0d", found, path, PART_CHAINS);

    for (int p = 0; p < PARTS; p++)
      for (int c = 0; c < PART_CHAINS; c++) begin
        length[p * PART_CHAINS + c] = part_length[c];
        inverted[p * PART_CHAINS + c] = part_inverted[c];
      end
  endtask

  // Spine chains: chain, flops, inverted, clk flops, pclk flops, first, last
  task automatic read_spine_chains(input string path);
    string header;
    string line;
    string first;
    string last;
    int file;
    int chain;
    int flops;
    int flip;
    int core_flops;
    int apb_flops;
    int found;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    void'($fgets(header, file));
    found = 0;
    while ($fgets(line, file) != 0) begin
      if (line == "\n" || line == "") continue;
      if ($sscanf(line, "%d %d %d %d %d %s %s", chain, flops, flip, core_flops, apb_flops, first, last) != 7)
        $fatal(1, "unreadable line in %s: %s", path, line);
      if (chain < SPINE_FIRST || chain >= CHAINS || flops < 1 || flip < 0 || flip > 1 || core_flops + apb_flops != flops)
        $fatal(1, "bad line for chain %0d in %s", chain, path);
      if (length[chain] != -1) $fatal(1, "chain %0d twice in %s", chain, path);
      length[chain] = flops;
      inverted[chain] = flip[0];
      found++;
    end
    $fclose(file);
    if (found != CHAINS - SPINE_FIRST) $fatal(1, "%0d chains in %s, expected %0d", found, path, CHAINS - SPINE_FIRST);
  endtask

  initial begin
    string part_path;
    string spine_path;
    int seed;
    int failures;
    int longest;
    int spine_spares;
    int part_spares;

    if (!$value$plusargs("part_chains=%s", part_path)) $fatal(1, "no +part_chains=FILE");
    if (!$value$plusargs("spine_chains=%s", spine_path)) $fatal(1, "no +spine_chains=FILE");
    // Plain flops left off the chains, counted in each netlist by the make target
    if (!$value$plusargs("spine_spare_flops=%d", spine_spares)) $fatal(1, "no +spine_spare_flops=N");
    if (!$value$plusargs("part_spare_flops=%d", part_spares)) $fatal(1, "no +part_spare_flops=N");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int c = 0; c < CHAINS; c++) length[c] = -1;
    read_part_chains(part_path);
    read_spine_chains(spine_path);

    // Chain length limit
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > LIMIT) $error("chain %0d has %0d flops, more than %0d", c, length[c], LIMIT);
      if (length[c] > longest) longest = length[c];
    end

    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < CYCLES; k++)
        pattern[c][k] = $urandom_range(1, 0);

    // Sample each output and drive the next input bit at the falling edge
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge scan_clk);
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
      if (length[c] > LIMIT) begin
        failures++;
        continue;
      end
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
      $display("SCAN PASS: %0d chains flushed, longest %0d flops; %0d spare flip-flops off the chains (spare_*_dff_*), %0d in the spine and %0d in each partition",
               CHAINS, longest, spine_spares + PARTS * part_spares, spine_spares, part_spares);
    end
    $finish;
  end

endmodule
