// Unit bench of the March C- engine on a staging-sized or ring-sized memory
`timescale 1ns/1ps
module mop_bist_tb;

  parameter int HALVES = 1;

  localparam int ADDR_BITS = (HALVES > 1) ? 9 : 8;
  localparam int WIDTH = 512;
  localparam int ROWS = 1 << ADDR_BITS;
  localparam int FLAGS = 4 * HALVES;
  localparam logic [31:0] POLY = 32'h0040_0007;

  logic clk;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  logic                 busy;
  logic                 done;
  logic [FLAGS-1:0]     fail;
  logic [31:0]          sig;
  logic                 mem_sel;
  logic                 mem_ce;
  logic                 mem_we;
  logic [ADDR_BITS-1:0] mem_addr;
  logic                 mem_wbit;
  logic [WIDTH-1:0]     capture;

  // Functional side of the wrappers
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         func_ce = 1'b0;
  logic         func_we = 1'b0;
  logic [7:0]   func_addr = '0;
  logic [127:0] func_wdata = '0;

  // Read-path fault: one captured bit of one macro row reads as a constant
  bit         fault_on = 1'b0;
  int         fault_macro;
  int         fault_row;
  int         fault_bit;
  bit         fault_value;

  int errors = 0;

  // Core clock, 943 ps
  initial begin
    clk = 1'b0;
    forever #0.4715 clk = ~clk;
  end

  mop_bist #(
    .ADDR_BITS (ADDR_BITS),
    .WIDTH     (WIDTH),
    .HALVES    (HALVES)
  ) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .busy     (busy),
    .done     (done),
    .fail     (fail),
    .sig      (sig),
    .mem_sel  (mem_sel),
    .mem_ce   (mem_ce),
    .mem_we   (mem_we),
    .mem_addr (mem_addr),
    .mem_wbit (mem_wbit),
    .rdata    (capture)
  );

  // Memory: HALVES x 4 macros, half taken from row bit 0
  logic [7:0]   macro_addr;
  logic         half;
  logic         half_q;
  logic [7:0]   macro_addr_q;
  logic [127:0] rd [HALVES][4];

  if (HALVES > 1) begin : g_ring_map
    assign half = mem_addr[0];
    assign macro_addr = mem_addr[ADDR_BITS-1:1];
  end else begin : g_stage_map
    assign half = 1'b0;
    assign macro_addr = mem_addr[7:0];
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    for (genvar k = 0; k < 4; k++) begin : g_slice
      mop_sram u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .ce        (func_ce),
        .we        (func_we),
        .addr      (func_addr),
        .wdata     (func_wdata),
        .rdata     (rd[h][k]),
        .bist_sel  (mem_sel),
        .bist_ce   (mem_ce && (half == h[0])),
        .bist_we   (mem_we),
        .bist_addr (macro_addr),
        .bist_wbit (mem_wbit)
      );
    end
  end

  // Capture flop after the half select
  always_ff @(posedge clk) begin
    half_q <= half;
    macro_addr_q <= macro_addr;
  end

  always_ff @(posedge clk) begin
    logic [WIDTH-1:0] word;
    word = {rd[half_q][3], rd[half_q][2], rd[half_q][1], rd[half_q][0]};
    if (fault_on && (fault_macro / 4 == int'(half_q)) && (fault_row == int'(macro_addr_q))) begin
      word[128 * (fault_macro % 4) + fault_bit] = fault_value;
    end
    capture <= word;
  end

  // Reference signature of one run, from the March C- read order
  function automatic logic [31:0] fold_word(logic [WIDTH-1:0] word);
    logic [31:0] fold = '0;
    for (int g = 0; g < WIDTH / 32; g++) begin
      fold ^= word[32*g +: 32];
    end
    return fold;
  endfunction

  function automatic logic [31:0] reference_sig(bit faulty);
    logic [31:0]      misr = '1;
    logic [WIDTH-1:0] word;
    int               row;
    bit               background;
    for (int element = 1; element <= 5; element++) begin
      background = (element == 2) || (element == 4);
      for (int i = 0; i < ROWS; i++) begin
        row = (element == 3 || element == 4) ? ROWS - 1 - i : i;
        word = {WIDTH{background}};
        if (faulty && (fault_macro / 4 == row % HALVES) && (fault_row == row / HALVES)) begin
          word[128 * (fault_macro % 4) + fault_bit] = fault_value;
        end
        misr = {misr[30:0], 1'b0} ^ (misr[31] ? POLY : 32'h0) ^ fold_word(word);
      end
    end
    return misr;
  endfunction

  // One run from start to done
  task automatic run_march(output int cycles);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (!busy || done || fail != '0 || sig != '1) begin
      $error("start did not clear the results (busy %b done %b fail %h sig %h)", busy, done, fail, sig);
      errors++;
    end
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 12 * ROWS) begin
        $error("no done after %0d cycles", cycles);
        errors++;
        break;
      end
    end
    if (busy) begin
      $error("busy still high with done");
      errors++;
    end
  endtask

  task automatic check_run(string name, logic [FLAGS-1:0] want_fail, logic [31:0] want_sig);
    int cycles;
    run_march(cycles);
    if (fail !== want_fail || sig !== want_sig) begin
      $error("%s: fail %b sig %h, expected fail %b sig %h", name, fail, sig, want_fail, want_sig);
      errors++;
    end
    $display("%s: %0d cycles, fail %b, sig %h", name, cycles, fail, sig);
  endtask

  logic [31:0] clean_sig;
  int          cycles;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Outputs at rest after reset
    if (busy || done || fail != '0 || sig != '0 || mem_sel || mem_ce) begin
      $error("engine not idle after reset");
      errors++;
    end

    // Clean runs repeat
    clean_sig = reference_sig(1'b0);
    check_run("clean", '0, clean_sig);
    check_run("clean again", '0, clean_sig);

    // Each macro with a stuck bit, both polarities, rows at both ends and inside
    for (int m = 0; m < FLAGS; m++) begin
      for (int v = 0; v < 2; v++) begin
        fault_on = 1'b1;
        fault_macro = m;
        fault_value = v[0];
        fault_row = (m * 37 + v * 101) % 256;
        if (m == 0) fault_row = (v != 0) ? 255 : 0;
        fault_bit = (m * 29 + v * 64 + 5) % 128;
        check_run($sformatf("macro %0d row %0d bit %0d stuck at %0d", m, fault_row, fault_bit, v),
                  FLAGS'(1) << m, reference_sig(1'b1));
      end
    end

    // done holds until the next start, and a start clears the flags
    repeat (20) @(negedge clk);
    if (!done || fail == '0) begin
      $error("done or fail did not hold after the run");
      errors++;
    end
    fault_on = 1'b0;
    check_run("clean after a failing run", '0, clean_sig);

    // A start while busy is ignored
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (100) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 102;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles != 10 * ROWS + 4 || sig !== clean_sig || fail != '0) begin
      $error("second start restarted the run: %0d cycles, sig %h", cycles, sig);
      errors++;
    end

    // Reset stops a run and clears the results
    fault_on = 1'b1;
    fault_macro = FLAGS - 1;
    fault_row = 3;
    fault_bit = 0;
    fault_value = 1'b1;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (5 * ROWS) @(negedge clk);
    if (fail == '0 || sig == '0) begin
      $error("fault not yet seen at mid-run");
      errors++;
    end
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    if (busy || done || fail != '0 || sig != '0 || mem_sel || mem_ce) begin
      $error("reset did not stop the run");
      errors++;
    end
    repeat (10) @(negedge clk);
    if (busy || mem_sel) begin
      $error("engine restarted after reset");
      errors++;
    end
    fault_on = 1'b0;
    check_run("clean after reset", '0, clean_sig);

    // Wrapper: functional path, and the macro off in scan shift
    func_ce = 1'b1;
    func_we = 1'b1;
    func_addr = 8'd17;
    func_wdata = {4{32'hA5C3_0F96}};
    @(negedge clk);
    func_we = 1'b0;
    @(negedge clk);
    if (rd[0][2] !== func_wdata) begin
      $error("functional write and read failed: %h", rd[0][2]);
      errors++;
    end
    test_mode = 1'b1;
    scan_en = 1'b1;
    func_we = 1'b1;
    func_wdata = '0;
    @(negedge clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    func_we = 1'b0;
    @(negedge clk);
    if (rd[0][2] !== {4{32'hA5C3_0F96}}) begin
      $error("the macro was written during scan shift");
      errors++;
    end
    func_ce = 1'b0;

    $display("clean signature %h", clean_sig);
    if (errors == 0) begin
      $display("BIST UNIT PASS halves %0d", HALVES);
    end else begin
      $error("BIST UNIT FAIL halves %0d: %0d errors", HALVES, errors);
    end
    $finish;
  end

endmodule
