--- a/rtl/mop_regs.sv
+++ b/rtl/mop_regs.sv
@@ -39,7 +39,7 @@
   input  logic [4:0][31:0] bist_sig
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h4D4F_5001;
+  localparam logic [31:0] DESIGN_ID = 32'h4D4F_5002;
 
   // Word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -120,7 +120,7 @@
     read_value = '0;
     case (word_addr)
       ADDR_ID: read_value = DESIGN_ID;
-      ADDR_STATUS: read_value = {6'd0, reserved, 10'd0, credit_ready, ring_empty, holds};
+      ADDR_STATUS: read_value = {6'd0, reserved, 9'd0, bist_busy, credit_ready, ring_empty, holds};
       ADDR_ERROR: read_value = {19'd0, error};
       ADDR_CREDITS: read_value = {22'd0, credits};
       ADDR_BIST_CTRL: read_value = '0;
--- a/tb/mop_model.sv
+++ b/tb/mop_model.sv
@@ -6,7 +6,7 @@
   localparam int MAX_VERTICES = 240;
   localparam int MAX_PRIMITIVES = 256;
   localparam int CREDIT_MAX = 1023;
-  localparam bit [31:0] DESIGN_ID = 32'h4D4F_5001;
+  localparam bit [31:0] DESIGN_ID = 32'h4D4F_5002;
 
   typedef struct {
     bit [1:0]   slot;
--- a/tb/mop_tb.sv
+++ b/tb/mop_tb.sv
@@ -14,7 +14,8 @@
   localparam bit [11:0] BIST_FAIL = 12'h018;
   localparam bit [11:0] BIST_SIG0 = 12'h020;
 
-  localparam bit [31:0] STATUS_FIELDS = 32'h03FF_003F;
+  localparam bit [31:0] STATUS_FIELDS = 32'h03FF_007F;
+  localparam bit [31:0] STATUS_BIST_BUSY = 32'h0000_0040;
   localparam int REBASE = mop_pkg::REBASE_WIDTH;
   localparam real PCLK_PERIOD = 10.0;
 
@@ -770,6 +771,10 @@
       fail($sformatf("read of unmapped %h returned %h, not 0", address, data));
   endtask
 
+  task automatic expect_status_busy(bit busy, string label);
+    apb_expect(STATUS, busy ? STATUS_BIST_BUSY : 32'h0, STATUS_BIST_BUSY, {"ECO 1: STATUS[6] BIST busy: ", label});
+  endtask
+
   // Waiting and end-of-run checks
 
   function automatic bit quiet();
@@ -1260,7 +1265,7 @@
     core_reset(0.5);
     wait_core_ready();
     apb_expect(ERROR, 32'h0, 32'h1FFF, "ERROR after rst_n");
-    apb_expect(STATUS, 32'h30, STATUS_FIELDS, "STATUS after rst_n");
+    apb_expect(STATUS, 32'h30, STATUS_FIELDS, "STATUS after rst_n, ECO 1: STATUS[6] low");
     traffic_stop = 1'b0;
     fork
       background_traffic();
@@ -1331,6 +1336,7 @@
   task automatic test_reset_apb();
     int transfer;
     bit [31:0] data;
+    bit [31:0] status;
     bit [31:0] previous;
     bit slverr;
     bit abandoned;
@@ -1404,12 +1410,29 @@
     join_none
     repeat (500) @(posedge clk);
     traffic_stop = 1'b1;
+
+    step("ECO 1: presetn alone before and in a BIST run, which goes on");
+    wait_idle();
+    apb_reset_now(0.5);
+    expect_status_busy(1'b0, "first access after presetn");
+    apb_write(BIST_CTRL, 32'h1);
+    do
+      apb_read(BIST_STATUS, status);
+    while (!status[0] && !status[2]);
+    if (!status[0])
+      fail($sformatf("BIST refused on an idle packer, BIST_STATUS %h", status));
+    expect_status_busy(1'b1, "in the run, before presetn");
+    apb_reset_now(0.5);
+    expect_status_busy(1'b1, "first access after presetn in the run");
+    bist_wait(status, 20000);
+    check_bist_clean(status, 32'hA, "run across presetn");
     final_checks();
   endtask
 
   task automatic test_reset_both();
     int transfer;
     bit [31:0] data;
+    bit [31:0] status;
     bit slverr;
     bit abandoned;
     set_prompt_setup();
@@ -1446,7 +1469,23 @@
       repeat (rng.range(10, 60)) @(posedge clk);
     end
 
+    step("ECO 1: both resets in a BIST run");
     traffic_stop = 1'b1;
+    wait_idle();
+    expect_status_busy(1'b0, "before the run");
+    apb_write(BIST_CTRL, 32'h1);
+    do
+      apb_read(BIST_STATUS, status);
+    while (!status[0] && !status[2]);
+    if (!status[0])
+      fail($sformatf("BIST refused on an idle packer, BIST_STATUS %h", status));
+    repeat (300) @(posedge clk);
+    expect_status_busy(1'b1, "in the run, before both resets");
+    both_reset_now(0.5);
+    expect_status_busy(1'b0, "first access after both resets in the run");
+    apb_expect(BIST_STATUS, 32'h0, 32'hF, "BIST_STATUS after both resets in a BIST run");
+    for (int k = 0; k < 4; k++)
+      dispatch(stim.workgroup(rng.range(0, 80), rng.range(0, 80)));
     final_checks();
   endtask
 
@@ -1455,16 +1494,26 @@
   task automatic bist_wait(output bit [31:0] status, input int limit,
                            input bit [4:0] clean_engines = 5'h1F);
     bit [31:0] data;
+    bit [31:0] flags;
     longint start;
     bit was_busy;
+    bit busy_before;
+    bit flags_read;
+    bit flags_high;
     longint busy_done_count;
     int engine;
     bit sig_reported;
     sig_reported = 1'b0;
     start = cycle;
     was_busy = 1'b0;
+    flags_read = 1'b0;
+    flags_high = 1'b0;
     forever begin
       apb_read(BIST_STATUS, status);
+      // a STATUS read between two BIST_STATUS reads of one busy value holds it too
+      if (flags_read && status[0] == busy_before && flags[6] !== busy_before)
+        fail($sformatf("ECO 1: STATUS[6] BIST busy: STATUS %h between BIST_STATUS reads with busy %0d",
+                       flags, busy_before));
       if (status[0]) begin
         if (was_busy && apb_start_ready_count != busy_done_count)
           fail("lw_ready high while BIST runs");
@@ -1486,8 +1535,15 @@
         fail($sformatf("BIST request unresolved after %0d cycles, BIST_STATUS %h", limit, status));
         break;
       end
+      busy_before = status[0];
+      apb_read(STATUS, flags);
+      flags_read = 1'b1;
+      flags_high |= flags[6];
       repeat (30) @(posedge clk);
     end
+    if (was_busy && !flags_high)
+      fail("ECO 1: STATUS[6] BIST busy: never read high while BIST_STATUS[0] was");
+    expect_status_busy(1'b0, "once the request is resolved");
   endtask
 
   task automatic check_bist_clean(bit [31:0] status, bit [31:0] wanted, string label);
@@ -1587,6 +1643,7 @@
     if (status[0] !== 1'b1)
       fail($sformatf("BIST_STATUS %h %0d edges after lw_ready fell, while the ring engine should still run",
                      status, cycle - ready_drop_edge));
+    expect_status_busy(1'b1, "while the ring engine alone runs");
     bist_wait(status, 30000);
     check_bist_clean(status, 32'hA, "pace run");
   endtask
@@ -1607,6 +1664,7 @@
     wait_idle();
 
     step("Clean run");
+    expect_status_busy(1'b0, "before the first run");
     @(posedge pclk);
     watch_drop = 1'b1;
     request_edge = cycle;
@@ -1632,6 +1690,7 @@
       background_traffic();
     join_none
     repeat (200) @(posedge clk);
+    expect_status_busy(1'b0, "before a refused request");
     apb_write(BIST_CTRL, 32'h1);
     bist_wait(status, 20000);
     if (status[3:0] !== 4'h4)
@@ -1697,8 +1756,10 @@
       apb_read(BIST_STATUS, status);
     while (!status[0] && !status[2]);
     repeat (500) @(posedge clk);
+    expect_status_busy(1'b1, "in the run, before rst_n");
     core_reset(0.4);
     wait_core_ready();
+    expect_status_busy(1'b0, "after rst_n in the run");
     apb_expect(BIST_STATUS, 32'h0, 32'hF, "BIST_STATUS after rst_n");
     apb_expect(BIST_FAIL, 32'h0, 32'h00FF_FFFF, "BIST_FAIL after rst_n");
     for (int k = 0; k < 5; k++)
@@ -1781,8 +1842,8 @@
     power_up();
 
     step("Reset values");
-    apb_expect(ID, DESIGN_ID, 32'hFFFF_FFFF, "ID");
-    apb_expect(STATUS, 32'h0000_0030, 32'hFFFF_FFFF, "STATUS after reset");
+    apb_expect(ID, DESIGN_ID, 32'hFFFF_FFFF, "ECO 1: ID");
+    apb_expect(STATUS, 32'h0000_0030, 32'hFFFF_FFFF, "STATUS after reset, ECO 1: STATUS[6] low");
     apb_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after reset");
     apb_expect(CREDITS, 32'h0, 32'hFFFF_FFFF, "CREDITS after reset");
     apb_expect(BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL after reset");
