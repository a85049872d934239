// Register bridge under an APB reset at its minimum length, with clk slow or stopped
`timescale 1ps/1ps
module mop_apb_reset_tb;

  localparam int APB_PERIOD = 10000;
  localparam int CLOCKS = 14;
  localparam int CORE_PERIODS [CLOCKS] = '{943, 1500, 2500, 3333, 5000, 6667, 7500, 8000, 10000, 14000, 20000,
                                          30000, 40000, 100000};

  // presetn falls at +falls points from the abandoned access's setup phase
  // on, over 4 pclk and 6 clk cycles, and lasts its minimum plus up to 5 ns.
  // pclk's phase to clk moves from case to case.
  int falls;
  localparam int EXTRA_STEP = 1237;
  localparam int EXTRA_SPAN = 5000;
  localparam int OFFSET_STEP = 7919;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BIST_CTRL = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4D4F_5001;

  // Clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic running;
  logic clk_stopped;
  logic part_rst_n;
  logic spine_rst_n;
  logic apb_rst_n;

  // APB
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Bridge
  logic        request;
  logic [11:0] request_addr;
  logic        request_write;
  logic [12:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  // Core side
  logic [3:0]       holds;
  logic             bist_request;
  logic [4:0][31:0] bist_sig;

  assign bist_sig = '0;

  mop_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_rst_n  (part_rst_n),
    .spine_rst_n (spine_rst_n)
  );

  mop_sync #(
    .WIDTH (1)
  ) u_apb_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (presetn),
    .q     (apb_rst_n)
  );

  mop_apb u_apb (
    .clk            (pclk),
    .rst_n          (apb_rst_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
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
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .request         (request),
    .request_addr    (request_addr),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .holds           (holds),
    .ring_empty      (1'b1),
    .credit_ready    (1'b1),
    .free_rows       (10'd512),
    .credits         (10'd0),
    .capacity_error  (4'd0),
    .word15_error    (4'd0),
    .drain_error     (4'd0),
    .credit_overflow (1'b0),
    .bist_request    (bist_request),
    .bist_busy       (1'b0),
    .bist_done       (1'b0),
    .bist_refused    (1'b0),
    .bist_pass       (1'b0),
    .bist_fail       (24'd0),
    .bist_sig        (bist_sig)
  );

  // Reset rule under test: presetn low for at least reset_pclk pclk cycles
  // and reset_clk clk cycles. With +restart_late=N a stopped clk runs again
  // only N pclk cycles after presetn rises, which the rule forbids.
  int reset_pclk;
  int reset_clk;
  int restart_late;

  // Case under test
  int  core_period;
  bit  write_first;
  bit  stop_case;
  bit  back_to_back;
  bit  both_resets;
  int  fall_index;
  int  clock_offset;
  int  fall_delay;
  int  stop_delay;
  int  reset_length;
  time reset_rise;
  bit  watching;
  int  bist_cycles;

  always @(posedge clk) begin
    if (spine_rst_n === 1'b0) begin
      holds <= 4'h0;
    end
    if (watching && bist_request === 1'b1) begin
      bist_cycles++;
    end
  end

  // Counts, index 0 for a read after an abandoned write, 1 for the reverse
  int cases [2];
  int data_misses [2];
  int write_misses [2];
  int watchdog_misses [2];
  int clock_misses [CLOCKS];

  // Returned as strings, since a conditional of two literals pads the shorter one
  function automatic string access_names();
    if (write_first) begin
      return "write abandoned, read ID";
    end
    return "read abandoned, write BIST_CTRL";
  endfunction

  function automatic string before_name();
    if (back_to_back) begin
      return "after a read, ";
    end
    return "";
  endfunction

  function automatic string reset_name();
    if (both_resets) begin
      return "presetn and rst_n";
    end
    return "presetn";
  endfunction

  function automatic string clock_name();
    if (stop_case) begin
      return $sformatf("clk stopped from %0d ps", stop_delay);
    end
    return "clk running";
  endfunction

  function automatic string case_name();
    return $sformatf("clk %0d ps, %s%s, %s, %s fall %0d ps into the access for %0d ps", core_period,
                     before_name(), access_names(), clock_name(), reset_name(), fall_delay, reset_length);
  endfunction

  // clk runs unless stopped, low while stopped. pclk starts clock_offset
  // after clk, which the sweep moves over a whole clk period.
  task automatic run_clocks();
    fork
      begin
        while (running) begin
          if (clk_stopped) begin
            @(clk_stopped or running);
          end else begin
            #(core_period - core_period / 2);
            clk = 1'b1;
            #(core_period / 2);
            clk = 1'b0;
          end
        end
      end
      begin
        #(clock_offset);
        while (running) begin
          pclk = 1'b1;
          #(APB_PERIOD / 2);
          pclk = 1'b0;
          #(APB_PERIOD / 2);
        end
      end
    join
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    repeat (8) @(posedge pclk);
    repeat (8) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait (spine_rst_n === 1'b1);
    @(negedge clk);
    holds = 4'hF;
  endtask

  // The abandoned access, from its setup phase until pready or presetn. With
  // back_to_back, a read of ID just before it leaves the acknowledge high, so
  // its request can leave as late as the second pclk edge after presetn falls.
  // The master drops the access at the pclk edge after presetn falls.
  event abandoned_start;

  task automatic first_access();
    @(posedge pclk);
    #1;
    if (back_to_back) begin
      apb_paddr = ID;
      apb_pwrite = 1'b0;
      apb_pwdata = 32'd0;
      apb_psel = 1'b1;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1) begin
        @(posedge pclk);
      end
      if (apb_prdata !== ID_VALUE) begin
        data_misses[write_first ? 0 : 1]++;
        $display("read before: %s, prdata %h, expected %h", case_name(), apb_prdata, ID_VALUE);
      end
      #1;
      apb_penable = 1'b0;
    end
    -> abandoned_start;
    apb_paddr = write_first ? BIST_CTRL : STATUS;
    apb_pwrite = write_first;
    apb_pwdata = write_first ? 32'd1 : 32'd0;
    apb_psel = 1'b1;
    @(posedge pclk);
    if (presetn === 1'b1) begin
      #1;
      apb_penable = 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && presetn === 1'b1) begin
        @(posedge pclk);
      end
    end
    if (presetn !== 1'b1) begin
      @(posedge pclk);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // presetn, with rst_n over the same time when both_resets is set, and the
  // clock stop that they end
  task automatic apb_reset();
    int minimum;

    minimum = reset_pclk * APB_PERIOD;
    if (reset_clk * core_period > minimum) begin
      minimum = reset_clk * core_period;
    end
    reset_length = minimum + (fall_index * EXTRA_STEP) % EXTRA_SPAN;
    if (stop_case) begin
      #(stop_delay);
      clk_stopped = 1'b1;
      #(fall_delay - stop_delay);
    end else begin
      #(fall_delay);
    end
    presetn = 1'b0;
    if (both_resets) begin
      rst_n = 1'b0;
    end
    if (restart_late < 0) begin
      clk_stopped = 1'b0;
    end
    #(reset_length);
    presetn = 1'b1;
    rst_n = 1'b1;
    reset_rise = $time;
    if (restart_late >= 0) begin
      repeat (restart_late) @(posedge pclk);
      clk_stopped = 1'b0;
    end
  endtask

  // The next access, in its setup phase from the first pclk edge after presetn
  // rises
  task automatic second_access(input int kind);
    int waits;
    int limit;

    wait (presetn === 1'b1 && reset_rise != 0);
    @(posedge pclk);
    #1;
    apb_paddr = write_first ? ID : BIST_CTRL;
    apb_pwrite = ~write_first;
    apb_pwdata = write_first ? 32'd0 : 32'd1;
    apb_psel = 1'b1;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;

    // 8 pclk cycles at the rated clocks, 14 clk cycles more at a slow clk,
    // which covers the core's reset pipeline after both resets
    limit = 8 + 14 * core_period / APB_PERIOD;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waits < limit) begin
      waits++;
      @(posedge pclk);
    end

    if (apb_pready !== 1'b1) begin
      watchdog_misses[kind]++;
      $display("watchdog: %s, no pready in %0d pclk cycles", case_name(), limit);
    end else if (write_first) begin
      if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0) begin
        data_misses[kind]++;
        $display("read: %s, prdata %h pslverr %b, expected %h", case_name(), apb_prdata, apb_pslverr, ID_VALUE);
      end
    end else if (apb_pslverr !== 1'b0) begin
      data_misses[kind]++;
      $display("write: %s, pslverr %b", case_name(), apb_pslverr);
    end

    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic run_case();
    int kind;

    kind = write_first ? 0 : 1;
    running = 1'b1;
    clk_stopped = 1'b0;
    reset_rise = 0;
    fork
      run_clocks();
      begin
        watching = 1'b0;
        power_up();
        bist_cycles = 0;
        watching = 1'b1;
        fork
          first_access();
          begin
            @(abandoned_start);
            apb_reset();
          end
          second_access(kind);
        join

        // Room for a late BIST request
        repeat (12) @(posedge clk);
        watching = 1'b0;
        running = 1'b0;
        clk_stopped = 1'b0;
      end
    join
    #(APB_PERIOD);

    // The abandoned write may or may not take effect. The next one must, once.
    cases[kind]++;
    if (write_first) begin
      if (bist_cycles > 1) begin
        write_misses[kind]++;
        $display("bist_request: %s, high for %0d cycles", case_name(), bist_cycles);
      end
    end else if (bist_cycles != 1) begin
      write_misses[kind]++;
      $display("bist_request: %s, high for %0d cycles", case_name(), bist_cycles);
    end
  endtask

  initial begin
    int misses;
    int only_clock;

    if (!$value$plusargs("reset_pclk=%d", reset_pclk)) begin
      reset_pclk = 4;
    end
    if (!$value$plusargs("reset_clk=%d", reset_clk)) begin
      reset_clk = 12;
    end
    if (!$value$plusargs("restart_late=%d", restart_late)) begin
      restart_late = -1;
    end
    if (!$value$plusargs("falls=%d", falls)) begin
      falls = 200;
    end
    if (!$value$plusargs("only_clock=%d", only_clock)) begin
      only_clock = -1;
    end
    $display("presetn low for %0d pclk cycles and %0d clk cycles", reset_pclk, reset_clk);
    if (restart_late >= 0) begin
      $display("a stopped clk runs again %0d pclk cycles after presetn rises", restart_late);
    end

    clk = 1'b0;
    pclk = 1'b0;
    running = 1'b0;
    clk_stopped = 1'b0;
    watching = 1'b0;

    for (int clock_index = 0; clock_index < CLOCKS; clock_index++) begin
      if (only_clock >= 0 && clock_index != only_clock) continue;
      for (int kind = 0; kind < 2; kind++) begin
        for (int variant = 0; variant < 8; variant++) begin
          for (int fall = 0; fall < falls; fall++) begin
            core_period = CORE_PERIODS[clock_index];
            write_first = (kind == 0);
            stop_case = variant[0];
            back_to_back = variant[1];
            both_resets = variant[2];
            fall_index = fall;
            clock_offset = 1 + (fall * OFFSET_STEP) % core_period;
            fall_delay = fall * ((4 * APB_PERIOD + 6 * core_period) / falls);
            stop_delay = fall_delay * (fall % 4) / 4;
            misses = data_misses[0] + data_misses[1] + write_misses[0] + write_misses[1] + watchdog_misses[0] +
                     watchdog_misses[1];
            run_case();
            if (data_misses[0] + data_misses[1] + write_misses[0] + write_misses[1] + watchdog_misses[0] +
                watchdog_misses[1] != misses) begin
              clock_misses[clock_index]++;
            end
          end
        end
      end
    end

    for (int clock_index = 0; clock_index < CLOCKS; clock_index++) begin
      $display("clk %0d ps: %0d of %0d cases failed", CORE_PERIODS[clock_index], clock_misses[clock_index],
               16 * falls);
    end
    $display("read after an abandoned write: %0d cases, %0d wrong data, %0d writes taken twice, %0d timed out",
             cases[0], data_misses[0], write_misses[0], watchdog_misses[0]);
    $display("write after an abandoned read: %0d cases, %0d with pslverr, %0d writes lost or doubled, %0d timed out",
             cases[1], data_misses[1], write_misses[1], watchdog_misses[1]);

    misses = data_misses[0] + data_misses[1] + write_misses[0] + write_misses[1] + watchdog_misses[0] +
             watchdog_misses[1];
    if (misses == 0) begin
      $display("APB RESET PASS");
      $finish;
    end else begin
      $display("APB RESET FAIL data %0d, write %0d, watchdog %0d", data_misses[0] + data_misses[1],
               write_misses[0] + write_misses[1], watchdog_misses[0] + watchdog_misses[1]);
      $fatal(1, "APB reset checks failed");
    end
  end

endmodule
