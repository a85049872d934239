// Register bridge under a core reset that falls after the acknowledge
`timescale 1ps/1ps
module mop_bridge_tb;

  localparam int CORE_PERIOD = 943;
  localparam int CORE_HIGH = 471;
  localparam int APB_PERIOD = 10000;

  // Sweep
  localparam int PHASES = 40;
  localparam int PHASE_STEP = 250;
  localparam int SHORTEST_RESET = 8;
  localparam int LONGEST_RESET = 24;
  localparam int FIRST_EDGE = 3;
  localparam int LAST_EDGE = 7;

  // pclk cycles from the access phase. A clean access takes under 8, and the
  // longest core reset adds about 4.
  localparam int WATCHDOG = 24;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BIST_CTRL = 12'h010;

  // Holds 0xF, ring empty, credit counter ready, nothing reserved
  localparam logic [31:0] STATUS_BEFORE_RESET = 32'h0000_003F;

  // Clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic running;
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

  // Every slot is emptied by a core reset, as in the input stage
  always @(posedge clk) begin
    if (spine_rst_n === 1'b0) begin
      holds <= 4'h0;
    end
  end

  // Case under test
  logic  write_case;
  int    case_phase;
  int    case_length;
  int    case_edge;
  bit    watching;

  // Response window, from the edge at which the acknowledge rises to the fall
  // of the request
  bit          window_open;
  time         window_start;
  time         capture_time;
  logic [31:0] held_data;
  logic        held_error;
  int          changes;
  time         last_change;
  logic [31:0] changed_data;

  always @(posedge acknowledge) begin
    if (watching && request === 1'b1 && !window_open) begin
      window_open = 1'b1;
      window_start = $time;
      #1;
      held_data = response_data;
      held_error = response_error;
    end
  end

  always @(response_data or response_error) begin
    if (window_open && $time != window_start) begin
      changes++;
      last_change = $time;
      changed_data = response_data;
    end
  end

  // A change in the same time step as the capture edge still counts, so the
  // window closes 1 ps later.
  always @(negedge request) begin
    if (window_open) begin
      capture_time = $time;
      #1;
      window_open = 1'b0;
    end
  end

  // Core activity
  int  pending_rises;
  int  bist_cycles;
  bit  reset_under_acknowledge;

  always @(posedge u_regs.pending) begin
    if (watching) begin
      pending_rises++;
    end
  end

  always @(posedge clk) begin
    if (watching) begin
      if (bist_request === 1'b1) begin
        bist_cycles++;
      end
      if (spine_rst_n === 1'b0 && acknowledge === 1'b1 && request === 1'b1) begin
        reset_under_acknowledge = 1'b1;
      end
    end
  end

  // Counts, index 0 for reads and 1 for writes
  int cases [2];
  int reset_cases [2];
  int reruns [2];
  int rewrites [2];
  int late_rewrites [2];
  int response_misses;
  int data_misses;
  int pulse_misses;
  int watchdog_misses;

  // Returned as a string, since a conditional of two literals pads the shorter one
  function automatic string kind_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string case_name();
    return $sformatf("%s, phase %0d ps, L %0d, N %0d", kind_name(write_case), case_phase, case_length,
                     case_edge);
  endfunction

  // Both clocks start low. pclk first rises at the phase.
  task automatic run_clocks();
    fork
      begin
        while (running) begin
          #(CORE_PERIOD - CORE_HIGH);
          clk = 1'b1;
          #(CORE_HIGH);
          clk = 1'b0;
        end
      end
      begin
        #(case_phase);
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

    // presetn first, rst_n no earlier
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait (spine_rst_n === 1'b1);
    @(negedge clk);
    holds = 4'hF;
  endtask

  task automatic access();
    int          waits;
    logic [31:0] expected;

    repeat (2) @(negedge pclk);
    apb_paddr = write_case ? BIST_CTRL : STATUS;
    apb_pwrite = write_case;
    apb_pwdata = write_case ? 32'd1 : 32'd0;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;

    waits = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waits < WATCHDOG) begin
      waits++;
      @(negedge pclk);
    end

    if (apb_pready !== 1'b1) begin
      watchdog_misses++;
      $display("watchdog: %s, no pready in %0d pclk cycles", case_name(), WATCHDOG);
    end else begin
      expected = write_case ? 32'd0 : STATUS_BEFORE_RESET;
      if (apb_prdata !== held_data || apb_pslverr !== held_error || held_data !== expected || held_error !== 1'b0) begin
        data_misses++;
        $display("apb data: %s, prdata %h pslverr %b, held %h error %b, expected %h", case_name(), apb_prdata,
                 apb_pslverr, held_data, held_error, expected);
      end
    end

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // rst_n falls just after the Nth core edge after pending rises and stays
  // low for L cycles.
  task automatic core_reset();
    int waits;

    waits = 0;
    @(posedge clk);
    while (u_regs.pending !== 1'b1 && waits < WATCHDOG * APB_PERIOD / CORE_PERIOD) begin
      waits++;
      @(posedge clk);
    end
    repeat (case_edge - 1) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (case_length) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic run_case();
    int kind;

    kind = write_case ? 1 : 0;
    running = 1'b1;
    fork
      run_clocks();
      begin
        watching = 1'b0;
        power_up();
        window_open = 1'b0;
        held_data = 'x;
        held_error = 1'bx;
        changes = 0;
        pending_rises = 0;
        bist_cycles = 0;
        reset_under_acknowledge = 1'b0;
        watching = 1'b1;
        fork
          access();
          core_reset();
        join

        // Room for an access run again after the reset
        repeat (12) @(posedge clk);
        watching = 1'b0;
        running = 1'b0;
      end
    join
    #(APB_PERIOD);

    // Tally
    cases[kind]++;
    if (reset_under_acknowledge) begin
      reset_cases[kind]++;
    end
    if (pending_rises > 1) begin
      reruns[kind]++;
    end
    if (changes > 0) begin
      rewrites[kind]++;
      response_misses++;
      $display("response: %s, %h changed to %h at %0d ps, %0d ps before the capture edge", case_name(),
               held_data, changed_data, last_change, capture_time - last_change);
      if (capture_time - last_change < CORE_PERIOD) begin
        late_rewrites[kind]++;
      end
    end
    if (bist_cycles != (write_case ? 1 : 0)) begin
      pulse_misses++;
      $display("bist_request: %s, high for %0d cycles", case_name(), bist_cycles);
    end
  endtask

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    running = 1'b0;
    watching = 1'b0;

    for (int kind = 0; kind < 2; kind++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        for (int length = SHORTEST_RESET; length <= LONGEST_RESET; length++) begin
          for (int edge_count = FIRST_EDGE; edge_count <= LAST_EDGE; edge_count++) begin
            write_case = kind[0];
            case_phase = phase * PHASE_STEP;
            case_length = length;
            case_edge = edge_count;
            run_case();
          end
        end
      end
    end

    for (int kind = 0; kind < 2; kind++) begin
      $display("%s: %0d cases, %0d with the core reset under the acknowledge, %0d run again, %0d responses changed (%0d within %0d ps of the capture edge)",
               kind_name(kind[0]), cases[kind], reset_cases[kind], reruns[kind], rewrites[kind],
               late_rewrites[kind], CORE_PERIOD);
    end

    if (response_misses + data_misses + pulse_misses + watchdog_misses == 0) begin
      $display("BRIDGE PASS");
      $finish;
    end else begin
      $display("BRIDGE FAIL response %0d, apb data %0d, bist_request %0d, watchdog %0d", response_misses,
               data_misses, pulse_misses, watchdog_misses);
      $fatal(1, "bridge checks failed");
    end
  end

endmodule
