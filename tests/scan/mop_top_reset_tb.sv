// Control outputs of the top netlist after reset, in four states
`timescale 1ns/1ps
module mop_top_reset_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 96;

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
  logic           test_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [205:0]   scan_in = '0;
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
  wire  [205:0]   scan_out;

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

  // 943 ps core clock and 10 ns APB clock
  always #0.4715 clk = ~clk;
  always #5 pclk = ~pclk;

  // Handshake outputs of both domains. The data buses, the row sideband
  // (ro_prim, ro_word, ro_count, ro_last), which is undefined while ro_valid
  // is low, and the scan outputs are left out.
  wire [5:0] core_control = {lw_ready, ro_valid, ro_credit_ready};
  wire [1:0] apb_control = {apb_pready, apb_pslverr};
  wire [7:0] control = {core_control, apb_control};

  int unknown = 0;
  int high = 0;

  // Both resets are low from time zero, as at power-up, and each is held for
  // its minimum length. rst_n rises no earlier than presetn, the power-up
  // order of the interface specification, because the core would otherwise
  // sample the APB side's unreset request. Each domain's controls must be
  // known and low when it is released.
  initial begin
    $timeformat(-9, 3, " ns", 12);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    wait (presetn);
    @(negedge clk);
    if (core_control !== '0) begin
      $display("%t: core control outputs %b in reset (lw_ready[3:0] ro_valid ro_credit_ready)", $realtime, core_control);
      high++;
    end
    rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    if (apb_control !== '0) begin
      $display("%t: APB control outputs %b in reset (apb_pready apb_pslverr)", $realtime, apb_control);
      high++;
    end
    presetn = 1'b1;
  end

  // Every control known at each falling core clock edge once both resets end
  initial begin
    wait (rst_n && presetn);
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        if (unknown < 8)
          $display("%t: control outputs %b (lw_ready[3:0] ro_valid ro_credit_ready apb_pready apb_pslverr)", $realtime, control);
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
