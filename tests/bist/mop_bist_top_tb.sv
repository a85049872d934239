// Memory BIST of the whole packer through its APB registers
`timescale 1ns/1ps
module mop_bist_top_tb;

  localparam logic [31:0] POLY = 32'h0040_0007;

  localparam logic [11:0] BIST_CTRL = 12'h010;
  localparam logic [11:0] BIST_STATUS = 12'h014;
  localparam logic [11:0] BIST_FAIL = 12'h018;
  localparam logic [11:0] BIST_SIG0 = 12'h020;

  // Clocks and resets
  logic clk;
  logic pclk;
  logic scan_clk;
  logic rst_n;
  logic presetn;

  initial begin
    clk = 1'b0;
    forever #0.4715 clk = ~clk;
  end

  // pclk is asynchronous to clk
  initial begin
    pclk = 1'b0;
    #1.3;
    forever #5 pclk = ~pclk;
  end

  initial begin
    scan_clk = 1'b0;
  end

  // Ports
  logic         lw_valid;
  logic [1:0]   lw_slot;
  logic         lw_prim;
  logic [3:0]   lw_word;
  logic         lw_eow;
  logic [15:0]  lw_mask;
  logic [511:0] lw_data;
  logic [3:0]   lw_ready;
  logic         ro_valid;
  logic [511:0] ro_data;
  logic         ro_prim;
  logic [3:0]   ro_word;
  logic [4:0]   ro_count;
  logic         ro_last;
  logic         ro_credit;
  logic         ro_credit_ready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [205:0] scan_in;
  logic [205:0] scan_out;

  mop_top dut (.*);

  // Watchdog
  initial begin
    #50us;
    $error("BIST FAIL: watchdog");
    $finish;
  end

  // Misses are counted and reported together at the end
  int errors = 0;

  function automatic void miss(string text);
    $display("BIST FAIL: %s", text);
    errors++;
  endfunction

  // No row may leave while the ring is under test
  always @(posedge clk) begin
    if (rst_n && ro_valid) begin
      miss("ro_valid high with no traffic");
    end
  end

  // APB master, driven at the falling edge of pclk
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!apb_pready) begin
      waits++;
      if (waits > 20) begin
        miss($sformatf("APB access to %h took over 20 wait states", addr));
        break;
      end
      @(posedge pclk);
    end
    rdata = apb_prdata;
    if (apb_pslverr) begin
      miss($sformatf("APB error at %h", addr));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused);
  endtask

  // Reference signature of one engine with at most one stuck bit. Staging
  // addresses are macro addresses; ring row r lies in half r[0] at address r/2.
  function automatic logic [31:0] reference_sig(int rows, bit ring, bit faulty, int macro, int address,
                                                int bit_index, bit value);
    logic [31:0]  misr = '1;
    logic [31:0]  fold;
    logic [511:0] word;
    int           row;
    int           half;
    bit           background;
    for (int element = 1; element <= 5; element++) begin
      background = (element == 2) || (element == 4);
      for (int i = 0; i < rows; i++) begin
        row = (element == 3 || element == 4) ? rows - 1 - i : i;
        word = {512{background}};
        half = ring ? row % 2 : 0;
        if (faulty && (macro / 4 == half) && (address == (ring ? row / 2 : row))) begin
          word[128 * (macro % 4) + bit_index] = value;
        end
        fold = '0;
        for (int g = 0; g < 16; g++) begin
          fold ^= word[32*g +: 32];
        end
        misr = {misr[30:0], 1'b0} ^ (misr[31] ? POLY : 32'h0) ^ fold;
      end
    end
    return misr;
  endfunction

  int          expect_flag;
  int          stuck_addr;
  int          stuck_bit;
  int          stuck_value;
  bit          faulty;
  logic [31:0] want_fail;
  logic [31:0] want_sig [5];
  logic [31:0] status;
  logic [31:0] fail;
  logic [31:0] sig [5];
  time         started;

  initial begin
    // Fault under test, if any: +expect_fail gives its BIST_FAIL bit
    faulty = $value$plusargs("expect_fail=%d", expect_flag);
    stuck_addr = 0;
    stuck_bit = 0;
    stuck_value = 0;
    void'($value$plusargs("stuck_addr=%d", stuck_addr));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));

    want_fail = faulty ? (32'h1 << expect_flag) : 32'h0;
    for (int e = 0; e < 5; e++) begin
      want_sig[e] = reference_sig(e < 4 ? 256 : 512, e == 4, 1'b0, 0, 0, 0, 1'b0);
    end
    if (faulty && expect_flag < 16) begin
      want_sig[expect_flag / 4] = reference_sig(256, 1'b0, 1'b1, expect_flag % 4, stuck_addr, stuck_bit,
                                                stuck_value[0]);
    end else if (faulty) begin
      want_sig[4] = reference_sig(512, 1'b1, 1'b1, expect_flag - 16, stuck_addr, stuck_bit, stuck_value[0]);
    end

    // Idle inputs and reset
    rst_n = 1'b0;
    presetn = 1'b0;
    lw_valid = 1'b0;
    lw_slot = '0;
    lw_prim = 1'b0;
    lw_word = '0;
    lw_eow = 1'b0;
    lw_mask = '0;
    lw_data = '0;
    ro_credit = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (40) @(posedge clk);

    // Start and wait for done
    apb_write(BIST_CTRL, 32'h1);
    started = $time;
    status = '0;
    while (!status[1]) begin
      #1us;
      apb_read(BIST_STATUS, status);
      if (status[0] && lw_ready != 4'b0000) begin
        miss($sformatf("lw_ready %b while BIST runs", lw_ready));
      end
      if (status[2]) begin
        miss("start refused on an idle packer");
        break;
      end
    end
    $display("BIST done after about %0d ns, status %h", $time - started, status);

    // Results
    apb_read(BIST_FAIL, fail);
    for (int e = 0; e < 5; e++) begin
      apb_read(BIST_SIG0 + 12'(4 * e), sig[e]);
    end
    if (status[0] || status[3] != !faulty) begin
      miss($sformatf("BIST_STATUS %h", status));
    end
    if (fail !== want_fail) begin
      miss($sformatf("BIST_FAIL %h, expected %h", fail, want_fail));
    end
    for (int e = 0; e < 5; e++) begin
      $display("BIST_SIG%0d %h", e, sig[e]);
      if (sig[e] !== want_sig[e]) begin
        miss($sformatf("BIST_SIG%0d %h, expected %h", e, sig[e], want_sig[e]));
      end
    end

    if (errors == 0) begin
      $display("BIST PASS, BIST_FAIL %h", fail);
    end else begin
      $error("BIST FAIL: %0d misses", errors);
    end
    $finish;
  end

endmodule
