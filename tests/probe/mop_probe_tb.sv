// Lane-to-staging and grant-to-output edges of every partition
`timescale 1ns/1ps
module mop_probe_tb;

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

  // Probes: staging macro write in each partition, and the allocator's grant register
  logic [3:0] stage_write;
  logic [3:0] grant;

  assign stage_write[0] = dut.u_part0.u_staging.g_macro[0].u_sram.u_macro.ce_in
                        & dut.u_part0.u_staging.g_macro[0].u_sram.u_macro.we_in;
  assign stage_write[1] = dut.u_part1.u_staging.g_macro[0].u_sram.u_macro.ce_in
                        & dut.u_part1.u_staging.g_macro[0].u_sram.u_macro.we_in;
  assign stage_write[2] = dut.u_part2.u_staging.g_macro[0].u_sram.u_macro.ce_in
                        & dut.u_part2.u_staging.g_macro[0].u_sram.u_macro.we_in;
  assign stage_write[3] = dut.u_part3.u_staging.g_macro[0].u_sram.u_macro.ce_in
                        & dut.u_part3.u_staging.g_macro[0].u_sram.u_macro.we_in;
  assign grant = dut.u_alloc.dr_grant;

  // Budgets, which a plusarg can replace
  int lane_budget = 8;
  int grant_budget = 10;

  // Edge counts. Every monitor samples the values from before the edge, so a
  // register set at edge n is seen at edge n+1 in every count alike.
  longint cycle = 0;
  longint accept_edge [4];
  longint grant_edge [4];
  int     lane_edges [4];
  int     grant_edges [4];
  bit     probing [4];
  int     draining = -1;
  int     credits_owed = 0;

  initial begin
    for (int s = 0; s < 4; s++) begin
      accept_edge[s] = -1;
      grant_edge[s] = -1;
      lane_edges[s] = -1;
      grant_edges[s] = -1;
      probing[s] = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // First beat of the slot under test
    if (lw_valid && lw_ready[lw_slot] && probing[lw_slot] && accept_edge[lw_slot] < 0) begin
      accept_edge[lw_slot] = cycle;
    end

    for (int s = 0; s < 4; s++) begin
      if (stage_write[s] && accept_edge[s] >= 0 && lane_edges[s] < 0) begin
        lane_edges[s] = int'(cycle - accept_edge[s]);
      end
      if (grant[s] && probing[s] && grant_edge[s] < 0) begin
        grant_edge[s] = cycle;
        draining = s;
      end
    end

    if (ro_valid && draining >= 0 && grant_edges[draining] < 0) begin
      grant_edges[draining] = int'(cycle - grant_edge[draining]);
    end

    // Setup returns a credit for every row
    if (ro_valid) begin
      credits_owed++;
    end
  end

  // Setup: the buffer depth once, then one credit a row
  initial begin
    ro_credit = 1'b0;
    wait (rst_n === 1'b1);
    @(negedge clk);
    while (ro_credit_ready !== 1'b1) begin
      @(negedge clk);
    end
    credits_owed = 64;
    forever begin
      @(negedge clk);
      ro_credit = (credits_owed > 0) && ro_credit_ready;
      if (ro_credit) begin
        credits_owed--;
      end
    end
  end

  // Watchdog
  initial begin
    #60us;
    $error("PROBE FAIL: watchdog");
    $finish;
  end

  // Misses are counted and reported together at the end
  int errors = 0;

  function automatic void miss(string text);
    $display("PROBE FAIL: %s", text);
    errors++;
  endfunction

  // One lane-write beat, held until accepted
  task automatic send_beat(int slot, int word, bit eow);
    int waits = 0;
    @(negedge clk);
    lw_valid = 1'b1;
    lw_slot = 2'(slot);
    lw_prim = 1'b0;
    lw_word = 4'(word);
    lw_eow = eow;
    lw_mask = 16'hFFFF;
    for (int i = 0; i < 16; i++) begin
      lw_data[32*i +: 32] = $urandom;
    end
    @(posedge clk);
    while (!lw_ready[slot]) begin
      waits++;
      if (waits > 1000) begin
        miss($sformatf("slot %0d never ready", slot));
        break;
      end
      @(posedge clk);
    end
    @(negedge clk);
    lw_valid = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("lane_budget=%d", lane_budget));
    void'($value$plusargs("grant_budget=%d", grant_budget));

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
    repeat (20) @(negedge clk);

    // One block of 16 vertices a slot, in API order, each drained out of an
    // empty ring before the next. The word-0 beat goes alone, so its row is the
    // first staging write of the partition.
    for (int s = 0; s < 4; s++) begin
      probing[s] = 1'b1;
      send_beat(s, 0, 1'b0);
      repeat (12) @(negedge clk);
      for (int w = 1; w < 15; w++) begin
        send_beat(s, w, w == 14);
      end
      fork
        begin
          @(posedge clk iff (ro_valid && ro_last));
        end
        begin
          repeat (2000) @(posedge clk);
          miss($sformatf("u_part%0d never drained", s));
        end
      join_any
      disable fork;
      repeat (10) @(negedge clk);
      probing[s] = 1'b0;
    end

    // Results
    for (int s = 0; s < 4; s++) begin
      $display("PROBE u_part%0d lane_to_staging %0d (budget %0d) grant_to_output %0d (budget %0d)",
               s, lane_edges[s], lane_budget, grant_edges[s], grant_budget);
    end

    // A count of -1 was never measured
    for (int s = 0; s < 4; s++) begin
      if (lane_edges[s] < 0 || lane_edges[s] > lane_budget) begin
        miss($sformatf("u_part%0d lane to staging %0d edges, budget %0d", s, lane_edges[s], lane_budget));
      end
      if (grant_edges[s] < 0 || grant_edges[s] > grant_budget) begin
        miss($sformatf("u_part%0d grant to output %0d edges, budget %0d", s, grant_edges[s], grant_budget));
      end
    end

    if (errors == 0) begin
      $display("PROBE PASS");
    end else begin
      $error("PROBE FAIL: %0d misses", errors);
    end
    $finish;
  end

endmodule
