`timescale 1ns/1ps

// Self-checking testbench of mop_top
module mop_tb;
  import mop_model_pkg::*;
  import mop_stimulus_pkg::*;

  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] ERROR = 12'h008;
  localparam bit [11:0] CREDITS = 12'h00C;
  localparam bit [11:0] BIST_CTRL = 12'h010;
  localparam bit [11:0] BIST_STATUS = 12'h014;
  localparam bit [11:0] BIST_FAIL = 12'h018;
  localparam bit [11:0] BIST_SIG0 = 12'h020;

  localparam bit [31:0] STATUS_FIELDS = 32'h03FF_003F;
  localparam int REBASE = mop_pkg::REBASE_WIDTH;
  localparam real PCLK_PERIOD = 10.0;

  // Clocks, resets and ports
  logic         clk;
  logic         pclk;
  logic         scan_clk;
  logic         rst_n;
  logic         presetn;

  logic         lw_valid;
  logic [1:0]   lw_slot;
  logic         lw_prim;
  logic [3:0]   lw_word;
  logic         lw_eow;
  logic [15:0]  lw_mask;
  logic [511:0] lw_data;
  wire  [3:0]   lw_ready;

  wire          ro_valid;
  wire  [511:0] ro_data;
  wire          ro_prim;
  wire  [3:0]   ro_word;
  wire  [4:0]   ro_count;
  wire          ro_last;
  logic         ro_credit;
  wire          ro_credit_ready;

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  logic         test_mode;
  logic         scan_en;
  logic [205:0] scan_in;
  wire  [205:0] scan_out;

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

  // Run settings
  string       test_name;
  int          seed;
  real         clk_period;
  real         clk_high;
  mop_model    model;
  mop_random   rng;
  mop_stimulus stim;
  int          errors;
  longint      cycle;
  longint      last_progress;
  longint      cycle_limit;

  // Producer
  beat_t  slot_queue[4][$];
  int     wg_slots[$];
  int     dispatch_slot;
  bit     dispatch_open;
  bit     presenting;
  beat_t  current;
  bit     in_order;
  int     valid_pct;
  int     hold_pct;
  bit     junk;
  bit     reset_noise;
  longint beats_accepted;

  // Setup
  int     setup_depth;
  int     setup_held;
  int     setup_owed;
  bit     setup_started;
  bit     credit_hold;
  int     credit_pct;
  int     free_pct;
  int     direct_credits;
  logic   credit_legal;
  int     packer_credits;
  bit     credit_overflow;
  longint rows_out;

  // Reset tracking
  int     since_release;
  bit     awaiting_ready;
  realtime core_running_since;
  int     core_resets;
  int     apb_resets;

  // Port timing records
  bit     low_due[4];
  bit     waiting_rise[4];
  longint eow_edge[4];
  longint eow_log[$];
  longint rise_eow_log[$];
  longint rise_edge_log[$];
  longint first_row_edges[$];
  bit     row_starts_wg;
  longint ready_high_edges;
  longint ready_drop_edge;
  bit     watch_drop;
  longint beats_at_drop;
  bit     low_counting;
  int     low_edges;

  // Background processes
  bit     traffic_stop;
  bit     weather_stop;

  // APB master drives half a nanosecond after the pclk edge, because Verilator turns
  // nonblocking assignments in tasks called from initial blocks into blocking ones
  localparam real APB_SKEW = 0.5;
  realtime last_pclk_rise;

  // APB records
  longint apb_start_ready_count;
  longint apb_done_ready_count;

  // Checks and reports

  function automatic void fail(string message);
    errors++;
    $display("CHECK FAILED [%0.3f ns, edge %0d] %s", $realtime, cycle, message);
    if (errors >= 20)
      stop_run();
  endfunction

  function automatic void step(string label);
    $display("[edge %0d] %s", cycle, label);
  endfunction

  function automatic void stop_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic string row_text(bit [511:0] data, bit prim, bit [3:0] word, bit [4:0] count,
                                     bit last);
    return $sformatf("prim %0d word %0d count %0d last %0d lane0 %h lane15 %h", prim, word, count,
                     last, data[31:0], data[511:480]);
  endfunction

  // Clocks

  task automatic run_core_clock();
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  endtask

  task automatic run_apb_clock();
    #3.3;
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = ~pclk;
      if (pclk)
        last_pclk_rise = $realtime;
    end
  endtask

  task automatic run_scan_clock();
    #1.7;
    forever begin
      #5.0 scan_clk = ~scan_clk;
    end
  endtask

  // Ends a run that stops making progress
  task automatic watchdog();
    forever begin
      #(1000.0 * clk_period);
      if (cycle - last_progress > 30000) begin
        fail($sformatf("watchdog: no beat, row or APB transfer for 30000 cycles (%0d beats waiting, %0d rows expected, lw_ready %b, credits %0d)",
                       beats_pending(), model.expected.size(), lw_ready, packer_credits));
        stop_run();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
        stop_run();
      end
    end
  endtask

  // Producer model

  function automatic void dispatch(beat_q beats);
    int slot;
    slot = dispatch_slot;
    foreach (beats[i]) begin
      beats[i].slot = 2'(slot);
      slot_queue[slot].push_back(beats[i]);
    end
    if (!dispatch_open)
      wg_slots.push_back(slot);
    dispatch_open = beats.size() == 0 || !beats[beats.size() - 1].eow;
    if (!dispatch_open)
      dispatch_slot = (slot + 1) % 4;
  endfunction

  // A workgroup left open in the next slot; complete() ends it later
  function automatic void dispatch_partial(beat_q beats);
    beat_q open_beats;
    open_beats = beats;
    if (open_beats.size() != 0 && open_beats[open_beats.size() - 1].mask == 0)
      void'(open_beats.pop_back());
    if (open_beats.size() != 0)
      open_beats[open_beats.size() - 1].eow = 1'b0;
    foreach (open_beats[i]) begin
      open_beats[i].slot = 2'(dispatch_slot);
      slot_queue[dispatch_slot].push_back(open_beats[i]);
    end
    wg_slots.push_back(dispatch_slot);
    dispatch_slot = (dispatch_slot + 1) % 4;
  endfunction

  function automatic void complete(int slot, beat_q beats);
    foreach (beats[i]) begin
      beats[i].slot = 2'(slot);
      slot_queue[slot].push_back(beats[i]);
    end
  endfunction

  task automatic wait_sent();
    while (beats_pending() != 0 || presenting)
      @(posedge clk);
  endtask

  function automatic int beats_pending();
    int total;
    total = 0;
    for (int s = 0; s < 4; s++)
      total += slot_queue[s].size();
    return total;
  endfunction

  function automatic int choose_slot();
    int candidates[$];
    if (in_order) begin
      foreach (wg_slots[i])
        if (slot_queue[wg_slots[i]].size() != 0)
          return wg_slots[i];
      return -1;
    end
    for (int s = 0; s < 4; s++)
      if (slot_queue[s].size() != 0)
        candidates.push_back(s);
    if (candidates.size() == 0)
      return -1;
    return candidates[rng.range(0, candidates.size() - 1)];
  endfunction

  function automatic void producer_accepted(int slot);
    beat_t beat;
    beat = slot_queue[slot].pop_front();
    if (beat.eow)
      foreach (wg_slots[i])
        if (wg_slots[i] == slot) begin
          wg_slots.delete(i);
          break;
        end
    presenting = 1'b0;
  endfunction

  task automatic producer_drive();
    int pick;
    if (presenting && !in_order && !rng.chance(hold_pct))
      presenting = 1'b0;
    if (!presenting) begin
      pick = choose_slot();
      if (pick >= 0 && rng.chance(valid_pct)) begin
        current = slot_queue[pick][0];
        presenting = 1'b1;
      end
    end
    if (presenting) begin
      lw_valid <= 1'b1;
      lw_slot <= current.slot;
      lw_prim <= current.prim;
      lw_word <= current.word;
      lw_eow <= current.eow;
      lw_mask <= current.mask;
      lw_data <= current.data;
    end else begin
      lw_valid <= 1'b0;
      if (junk)
        drive_noise_beat(1'b0);
    end
  endtask

  task automatic drive_noise_beat(bit valid);
    lw_valid <= valid;
    lw_slot <= 2'(rng.next());
    lw_prim <= rng.next() % 2;
    lw_word <= 4'(rng.next());
    lw_eow <= rng.next() % 2;
    lw_mask <= 16'(rng.next());
    lw_data <= rng.wide();
  endtask

  // Setup model: returns its buffer depth once ro_credit_ready is seen, then one credit a freed row

  task automatic setup_drive();
    if (!setup_started && ro_credit_ready === 1'b1) begin
      setup_started = 1'b1;
      setup_owed += setup_depth;
    end
    if (setup_held > 0 && rng.chance(free_pct)) begin
      setup_held--;
      setup_owed++;
    end
    if (reset_noise && since_release >= 0 && since_release < 3) begin
      // DR-2: setup is out of reset but ro_credit_ready is still low, so this credit must be ignored
      ro_credit <= 1'b1;
      credit_legal <= 1'b0;
    end else if (direct_credits > 0) begin
      direct_credits--;
      ro_credit <= 1'b1;
      credit_legal <= 1'b1;
    end else if (setup_started && setup_owed > 0 && !credit_hold && rng.chance(credit_pct)) begin
      setup_owed--;
      ro_credit <= 1'b1;
      credit_legal <= 1'b1;
    end else begin
      ro_credit <= 1'b0;
      credit_legal <= 1'b0;
    end
  endtask

  // Port monitor, once a core edge

  function automatic void check_row();
    row_t expect_row;
    if (model.expected.size() == 0) begin
      fail($sformatf("row with no row expected: %s",
                     row_text(ro_data, ro_prim, ro_word, ro_count, ro_last)));
      return;
    end
    expect_row = model.expected.pop_front();
    if ($isunknown({ro_data, ro_prim, ro_word, ro_count, ro_last}))
      fail("row carries unknown bits");
    if (ro_data !== expect_row.data || ro_prim !== expect_row.prim || ro_word !== expect_row.word
        || ro_count !== expect_row.count || ro_last !== expect_row.last) begin
      fail($sformatf("row %0d differs\n    got    %s\n    expect %s", rows_out,
                     row_text(ro_data, ro_prim, ro_word, ro_count, ro_last),
                     row_text(expect_row.data, expect_row.prim, expect_row.word, expect_row.count,
                              expect_row.last)));
      for (int i = 0; i < LANES; i++)
        if (ro_data[32*i +: 32] !== expect_row.data[32*i +: 32])
          $display("    lane %0d got %h expect %h", i, ro_data[32*i +: 32],
                   expect_row.data[32*i +: 32]);
    end
  endfunction

  always @(posedge clk) begin
    bit [3:0] ready;
    int slot;

    cycle++;
    ready = lw_ready;

    if ($isunknown({lw_ready, ro_valid, ro_credit_ready}))
      fail($sformatf("unknown handshake output: lw_ready %b ro_valid %b ro_credit_ready %b",
                     lw_ready, ro_valid, ro_credit_ready));

    if (rst_n !== 1'b1) begin
      // DR-4: no handshake from the assertion of rst_n on
      if (lw_ready !== 4'h0 || ro_valid !== 1'b0 || ro_credit_ready !== 1'b0)
        fail($sformatf("DR-4: handshake output high in core reset: lw_ready %b ro_valid %b ro_credit_ready %b",
                       lw_ready, ro_valid, ro_credit_ready));
      if (reset_noise) begin
        drive_noise_beat(1'b1);
        ro_credit <= rng.next() % 2;
      end else begin
        lw_valid <= 1'b0;
        ro_credit <= 1'b0;
      end
      credit_legal <= 1'b0;
    end else begin
      if (since_release >= 0)
        since_release++;

      // Release timing: lw_ready and ro_credit_ready first read high together at edge 6 or 7
      if (awaiting_ready) begin
        if (ready != 4'h0 || ro_credit_ready === 1'b1) begin
          if (since_release < 6 || since_release > 7)
            fail($sformatf("lw_ready first high at edge %0d after rst_n rose (6 or 7)",
                           since_release));
          if (ready != 4'hF || ro_credit_ready !== 1'b1)
            fail($sformatf("after reset lw_ready %b and ro_credit_ready %b do not rise together",
                           ready, ro_credit_ready));
          awaiting_ready = 1'b0;
          core_running_since = $realtime;
        end else if (since_release > 7) begin
          fail("lw_ready still low 8 edges after rst_n rose");
          awaiting_ready = 1'b0;
          core_running_since = $realtime;
        end
      end

      if (ready != 4'h0)
        ready_high_edges++;
      if (low_counting) begin
        if (ready == 4'h0)
          low_edges++;
        else
          low_counting = 1'b0;
      end
      if (watch_drop && ready == 4'h0) begin
        ready_drop_edge = cycle;
        beats_at_drop = beats_accepted;
        watch_drop = 1'b0;
        low_counting = 1'b1;
        low_edges = 1;
      end

      // lw_ready falls at the edge that accepts the end of a workgroup
      for (int s = 0; s < 4; s++) begin
        if (low_due[s] && ready[s])
          fail($sformatf("lw_ready[%0d] still high after its end-of-workgroup beat", s));
        low_due[s] = 1'b0;
        if (waiting_rise[s] && ready[s]) begin
          waiting_rise[s] = 1'b0;
          rise_eow_log.push_back(eow_edge[s]);
          rise_edge_log.push_back(cycle - 1);
        end
      end

      // Lane write
      if (lw_valid === 1'b1 && ready[lw_slot] && presenting) begin
        slot = current.slot;
        model.accept(current);
        beats_accepted++;
        last_progress = cycle;
        if (current.eow) begin
          eow_edge[slot] = cycle;
          eow_log.push_back(cycle);
          low_due[slot] = 1'b1;
          waiting_rise[slot] = 1'b1;
        end
        producer_accepted(slot);
      end else if (lw_valid === 1'b1 && ready[lw_slot] && !presenting) begin
        fail("a beat that the producer did not offer was accepted");
      end

      // Ring output against credits
      if (ro_valid === 1'b1) begin
        last_progress = cycle;
        // DR-2: a row leaves only against a credit, so setup's buffer never overruns
        if (packer_credits <= 0)
          fail("row left without a credit");
        packer_credits--;
        setup_held++;
        check_row();
        rows_out++;
        if (row_starts_wg)
          first_row_edges.push_back(cycle);
        row_starts_wg = ro_last;
      end
      if (ro_credit === 1'b1 && credit_legal === 1'b1) begin
        packer_credits++;
        if (packer_credits > CREDIT_MAX) begin
          packer_credits = CREDIT_MAX;
          credit_overflow = 1'b1;
        end
      end

      producer_drive();
      setup_drive();
    end
  end

  // APB ready is held low by presetn
  // DR-4 for the APB port
  always @(posedge pclk) begin
    if ($isunknown(apb_pready))
      fail("apb_pready unknown");
    if (presetn !== 1'b1 && apb_pready !== 1'b0)
      fail("DR-4: apb_pready high in APB reset");
  end

  // Reset control

  // DR-2: the producer starts again at slot 0 and setup returns its credits afresh
  function automatic void core_reset_asserted();
    core_resets++;
    model.reset();
    for (int s = 0; s < 4; s++) begin
      slot_queue[s].delete();
      low_due[s] = 1'b0;
      waiting_rise[s] = 1'b0;
    end
    wg_slots.delete();
    dispatch_slot = 0;
    dispatch_open = 1'b0;
    presenting = 1'b0;
    setup_held = 0;
    setup_owed = 0;
    setup_started = 1'b0;
    direct_credits = 0;
    packer_credits = 0;
    credit_overflow = 1'b0;
    row_starts_wg = 1'b1;
    since_release = -1;
    awaiting_ready = 1'b1;
    watch_drop = 1'b0;
    lw_valid = reset_noise;
    credit_legal = 1'b0;
  endfunction

  task automatic check_reset_outputs();
    #0.001;
    if (lw_ready !== 4'h0 || ro_valid !== 1'b0 || ro_credit_ready !== 1'b0)
      fail($sformatf("DR-4: lw_ready %b ro_valid %b ro_credit_ready %b not low at the rst_n assertion",
                     lw_ready, ro_valid, ro_credit_ready));
  endtask

  // rst_n for the minimum 8 cycles, from phase (0 to 1) of a cycle after the present moment
  task automatic core_reset_now(real phase);
    #(phase * clk_period);
    rst_n = 1'b0;
    core_reset_asserted();
    check_reset_outputs();
    #(8.0 * clk_period - 0.001);
    rst_n = 1'b1;
    since_release = 0;
  endtask

  task automatic core_reset(real phase);
    @(posedge clk);
    core_reset_now(phase);
  endtask

  task automatic apb_reset_now(real phase);
    #(phase * PCLK_PERIOD);
    presetn = 1'b0;
    apb_resets++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #0.001;
    if (apb_pready !== 1'b0)
      fail("DR-4: apb_pready not low at the presetn assertion");
    #(4.0 * PCLK_PERIOD - 0.001);
    presetn = 1'b1;
  endtask

  task automatic both_reset_now(real phase);
    #(phase * clk_period);
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_resets++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    core_reset_asserted();
    check_reset_outputs();
    if (apb_pready !== 1'b0)
      fail("DR-4: apb_pready not low at the presetn assertion");
    fork
      begin
        #(8.0 * clk_period - 0.001);
        rst_n = 1'b1;
        since_release = 0;
      end
      begin
        #(4.0 * PCLK_PERIOD - 0.001);
        presetn = 1'b1;
      end
    join
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (awaiting_ready || rst_n !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 100) begin
        fail("core never left reset");
        stop_run();
      end
    end
  endtask

  // Both resets from time 0 at their minimum lengths, rst_n rising no
  // earlier than presetn as the power-up order requires
  task automatic power_up();
    real core_phase;
    real apb_phase;
    core_phase = 0.1 + 0.3 * real'(rng.range(0, 100)) / 100.0;
    apb_phase = 0.1 + 0.8 * real'(rng.range(0, 100)) / 100.0;
    fork
      begin
        #(8.0 * clk_period + core_phase * clk_period);
        wait (presetn === 1'b1);
        #(core_phase * clk_period);
        rst_n = 1'b1;
        since_release = 0;
      end
      begin
        #(4.0 * PCLK_PERIOD + apb_phase * PCLK_PERIOD);
        presetn = 1'b1;
      end
    join
    wait_core_ready();
    repeat (2) @(posedge pclk);
  endtask

  // APB master

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output bit abandoned);
    int      waits;
    int      resets_at_start;
    int      apb_resets_at_start;
    bit      in_core_reset;
    realtime started;

    rdata = '0;
    slverr = 1'b0;
    abandoned = 1'b0;
    resets_at_start = core_resets;
    apb_resets_at_start = apb_resets;
    in_core_reset = rst_n !== 1'b1;
    started = $realtime;
    apb_start_ready_count = ready_high_edges;

    if ($realtime - last_pclk_rise < APB_SKEW)
      #(APB_SKEW - ($realtime - last_pclk_rise));
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    if (presetn !== 1'b1 || apb_resets != apb_resets_at_start) begin
      abandoned = 1'b1;
      return;
    end
    #(APB_SKEW);
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1 || apb_resets != apb_resets_at_start) begin
        abandoned = 1'b1;
        return;
      end
      waits++;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        if (in_core_reset && rst_n !== 1'b1)
          fail($sformatf("APB access at %h started in core reset completed before the core left it",
                         address));
        break;
      end
      if (waits > 300) begin
        fail($sformatf("APB access at %h never completes", address));
        stop_run();
      end
    end
    last_progress = cycle;
    apb_done_ready_count = ready_high_edges;
    #(APB_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // An access completes within 8 pclk cycles of its access phase while the
    // core runs on clk (in test mode it runs on the slower scan_clk)
    if (!in_core_reset && !awaiting_ready && !test_mode && started > core_running_since + 5.0 * clk_period
        && core_resets == resets_at_start && waits > 8)
      fail($sformatf("APB access at %h took %0d pclk cycles in its access phase", address, waits));
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit slverr;
    bit abandoned;
    apb_access(1'b0, address, '0, data, slverr, abandoned);
    if (abandoned)
      fail($sformatf("APB read of %h abandoned", address));
    if (slverr)
      fail($sformatf("APB read of %h gave pslverr", address));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit slverr;
    bit abandoned;
    apb_access(1'b1, address, data, unused, slverr, abandoned);
    if (abandoned)
      fail($sformatf("APB write of %h abandoned", address));
    if (slverr)
      fail($sformatf("APB write of %h gave pslverr", address));
  endtask

  task automatic apb_expect(input bit [11:0] address, input bit [31:0] value,
                            input bit [31:0] mask, input string label);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", label, data, address, value, mask));
  endtask

  task automatic apb_expect_error(input bit write, input bit [11:0] address);
    bit [31:0] data;
    bit slverr;
    bit abandoned;
    apb_access(write, address, 32'hFFFF_FFFF, data, slverr, abandoned);
    if (abandoned || !slverr)
      fail($sformatf("%s of %h completed without pslverr", write ? "write" : "read", address));
    if (!write && data !== 32'h0)
      fail($sformatf("read of unmapped %h returned %h, not 0", address, data));
  endtask

  // Waiting and end-of-run checks

  function automatic bit quiet();
    return beats_pending() == 0 && !presenting && model.idle() && setup_owed == 0
           && (setup_held == 0 || free_pct == 0) && direct_credits == 0 && ro_credit !== 1'b1;
  endfunction

  task automatic wait_idle(int limit = 40000);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no drain after %0d cycles: %0d beats waiting, %0d rows expected, model idle %0d",
                       limit, beats_pending(), model.expected.size(), model.idle()));
        stop_run();
      end
    end
    repeat (24) @(posedge clk);
  endtask

  task automatic check_quiet_registers(string label);
    apb_expect(STATUS, 32'h0000_0030, STATUS_FIELDS, {label, ": STATUS when idle"});
    apb_expect(ERROR, {19'h0, credit_overflow, model.error}, 32'h0000_1FFF, {label, ": ERROR"});
    apb_expect(CREDITS, 32'(packer_credits), 32'h0000_03FF, {label, ": CREDITS"});
    if (lw_ready !== 4'hF)
      fail($sformatf("%s: lw_ready %b on an idle packer", label, lw_ready));
  endtask

  task automatic final_checks();
    wait_idle();
    check_quiet_registers("end of run");
    $display("run %s: %0d cycles, %0d beats, %0d rows, %0d workgroups retired since the last core reset",
             test_name, cycle, beats_accepted, rows_out, model.retired);
  endtask

  function automatic void set_prompt_setup();
    setup_depth = 64;
    free_pct = 100;
    credit_pct = 100;
    credit_hold = 1'b0;
  endfunction

  // Rows of one workgroup and its drain length in cycles
  function automatic int drain_cycles(beat_q beats);
    mop_model shadow;
    int cycles;
    shadow = new();
    foreach (beats[i]) begin
      beat_t one;
      one = beats[i];
      one.slot = 2'd0;
      shadow.accept(one);
    end
    cycles = 0;
    foreach (shadow.expected[i])
      cycles += shadow.expected[i].prim ? 16 / REBASE : 1;
    return cycles;
  endfunction

  // One workgroup on an idle packer: eow to first row, and lw_ready back in time
  task automatic isolated(beat_q beats, string label);
    int rows_before;
    int firsts_before;
    int rises_before;
    int drain;
    longint eow;
    longint latency;
    rows_before = model.rows_made;
    firsts_before = first_row_edges.size();
    rises_before = rise_edge_log.size();
    drain = drain_cycles(beats);
    dispatch(beats);
    wait_idle();
    eow = eow_log[eow_log.size() - 1];
    if (model.rows_made != rows_before) begin
      latency = first_row_edges[firsts_before] - 1 - eow;
      $display("%s: end of workgroup to first row %0d edges", label, latency);
      if (latency != 17 && latency != 18)
        fail($sformatf("%s: first ro_valid %0d edges after the end-of-workgroup beat (17 or 18)",
                       label, latency));
    end
    if (rise_edge_log.size() == rises_before)
      fail($sformatf("%s: lw_ready never rose again", label));
    else if (rise_edge_log[rises_before] - eow > 16 + drain)
      fail($sformatf("%s: lw_ready rose %0d edges after the end of the workgroup (limit %0d)", label,
                     rise_edge_log[rises_before] - eow, 16 + drain));
  endtask

  // Beat builders for the limit cases

  function automatic beat_q vertex_stream(int word, int total, int lanes);
    beat_q beats;
    while (total > 0) begin
      int count;
      count = total < lanes ? total : lanes;
      beats.push_back(stim.beat(1'b0, word, count));
      total -= count;
    end
    return beats;
  endfunction

  function automatic beat_q prim_stream(int total, int nv);
    beat_q beats;
    while (total > 0) begin
      int count;
      count = total < 16 ? total : 16;
      beats.push_back(stim.prim_beat(count, nv));
      total -= count;
    end
    return beats;
  endfunction

  function automatic void append(ref beat_q to, input beat_q from);
    foreach (from[i])
      to.push_back(from[i]);
  endfunction

  function automatic beat_q with_eow(beat_q beats);
    beats[beats.size() - 1].eow = 1'b1;
    return beats;
  endfunction

  // Tests

  task automatic test_workload();
    real mean;
    int full_count;
    longint latency;
    set_prompt_setup();
    in_order = 1'b1;
    valid_pct = 100;
    power_up();
    // DR-6: rows of all four partitions pass both drain selects, and the ring wraps through both halves
    for (int k = 0; k < 12; k++)
      dispatch(stim.full());
    wait_idle();

    full_count = first_row_edges.size();
    if (full_count != 12 || eow_log.size() != 12) begin
      fail($sformatf("workload: %0d workgroups started and %0d ended, expected 12", full_count,
                     eow_log.size()));
    end else begin
      latency = first_row_edges[0] - 1 - eow_log[0];
      mean = real'(first_row_edges[11] - first_row_edges[0]) / 11.0;
      $display("FIGURE retire_cycles %0d", $rtoi($ceil(mean)));
      $display("FIGURE eow_to_row %0d", latency);
      $display("workload: mean %0.2f cycles between first rows of full workgroups", mean);
      if (mean > 276.0)
        fail($sformatf("sustained rate %0.2f cycles a workgroup, above 276", mean));
      if (latency != 17 && latency != 18)
        fail($sformatf("first ro_valid %0d edges after the end-of-workgroup beat (17 or 18)", latency));
      if (rise_edge_log.size() == 0 || rise_edge_log[0] - rise_eow_log[0] > 16 + 241)
        fail("lw_ready of the first full workgroup rose late or never");
    end
    final_checks();
  endtask

  task automatic credit_weather();
    while (!weather_stop) begin
      repeat (rng.range(200, 1500)) @(posedge clk);
      credit_hold = 1'b1;
      repeat (rng.range(50, 300)) @(posedge clk);
      credit_hold = 1'b0;
    end
  endtask

  // A workgroup broken in one of the ways that the packer must mend
  function automatic beat_q malformed();
    beat_q beats;
    int kind;
    int at;
    kind = rng.range(0, 3);
    case (kind)
      0: beats = stim.workgroup(rng.range(0, 80), rng.range(0, 80));
      1: beats = stim.workgroup(rng.range(0, 240), 256);
      2: beats = stim.workgroup(240, rng.range(0, 64));
      default: beats = stim.workgroup(rng.range(17, 120), rng.range(0, 64));
    endcase
    at = rng.range(0, beats.size() - 1);
    case (kind)
      0: beats.insert(at, stim.beat(1'b0, 15, rng.range(1, 16)));
      1: beats.insert(at, stim.prim_beat(rng.range(1, 16), 64));
      2: beats.insert(at, stim.beat(1'b0, rng.range(0, 14), rng.range(1, 16)));
      default: begin
        for (int tries = 0; tries < 20; tries++) begin
          at = rng.range(0, beats.size() - 2);
          if (!beats[at].prim && beats[at].mask != 0) begin
            beats.delete(at);
            break;
          end
        end
      end
    endcase
    return beats;
  endfunction

  task automatic test_random();
    bit broken;
    setup_depth = rng.range(4, 80);
    free_pct = rng.range(40, 100);
    credit_pct = rng.range(40, 100);
    valid_pct = rng.range(50, 100);
    hold_pct = 50;
    in_order = 1'b0;
    junk = 1'b1;
    stim.bad_index_pct = 10;
    stim.lone_eow_pct = 15;
    broken = $test$plusargs("malformed");
    $display("random: seed %0d, setup depth %0d, free %0d%%, credit %0d%%, valid %0d%%%0s", seed,
             setup_depth, free_pct, credit_pct, valid_pct, broken ? ", malformed workgroups" : "");
    power_up();
    weather_stop = 1'b0;
    fork
      credit_weather();
    join_none
    for (int k = 0; k < 16; k++)
      dispatch((broken && rng.chance(25)) ? malformed() : stim.any());
    wait_idle(150000);
    weather_stop = 1'b1;
    credit_hold = 1'b0;
    final_checks();
  endtask

  task automatic check_error_register(string label);
    apb_expect(ERROR, {19'h0, credit_overflow, model.error}, 32'h0000_1FFF, label);
  endtask

  task automatic clear_errors();
    apb_write(ERROR, 32'h0000_1FFF);
    model.error = '0;
    credit_overflow = 1'b0;
    apb_expect(ERROR, 32'h0, 32'h0000_1FFF, "ERROR after clearing every bit");
  endtask

  task automatic test_limits();
    beat_q beats;
    set_prompt_setup();
    in_order = 1'b1;
    valid_pct = 100;
    power_up();

    step("Single workgroups on an idle packer");
    isolated(stim.workgroup(1, 0), "one vertex");
    isolated(stim.workgroup(0, 1), "one primitive");
    isolated(stim.empty(), "empty workgroup");
    isolated(stim.workgroup(3, 5), "three vertices and five primitives");
    isolated(stim.full(), "full workgroup");

    // DR-5
    step("an empty workgroup between full ones, and four empty in a row");
    dispatch(stim.full());
    dispatch(stim.empty());
    dispatch(stim.full());
    for (int k = 0; k < 4; k++)
      dispatch(stim.empty());
    dispatch(stim.full());
    dispatch(stim.workgroup(5, 9));
    wait_idle();
    check_error_register("ERROR after empty workgroups");

    step("Counts that are not multiples of 16, packed and scattered lanes");
    stim.scatter = 1'b1;
    stim.bad_index_pct = 20;
    for (int k = 0; k < 2; k++) begin
      stim.lane_max = (k == 0) ? 16 : 7;
      dispatch(stim.workgroup(17, 33));
      dispatch(stim.workgroup(239, 255));
      dispatch(stim.workgroup(16, 16));
      dispatch(stim.workgroup(1, 256));
      dispatch(stim.workgroup(240, 1));
      dispatch(stim.workgroup(15, 0));
      dispatch(stim.workgroup(0, 17));
      dispatch(stim.workgroup(33, 0));
    end
    stim.lane_max = 16;
    wait_idle();
    check_error_register("ERROR after odd counts");

    // DR-3
    step("a 257th primitive on the end-of-workgroup beat, 4 of its 12 lanes over");
    beats.delete();
    for (int w = 0; w < WORDS; w++)
      append(beats, vertex_stream(w, 20, 16));
    append(beats, prim_stream(248, 20));
    beats.push_back(stim.prim_beat(12, 20));
    dispatch(with_eow(beats));

    // DR-3
    step("a 241st vertex on the end-of-workgroup beat (word 0, 4 of 12 lanes over)");
    beats.delete();
    for (int w = 1; w < WORDS; w++)
      append(beats, vertex_stream(w, 240, 16));
    append(beats, prim_stream(10, 240));
    append(beats, vertex_stream(0, 232, 16));
    beats.push_back(stim.beat(1'b0, 0, 12));
    dispatch(with_eow(beats));

    // DR-3
    step("a word-15 beat ends the workgroup");
    beats.delete();
    for (int w = 0; w < WORDS; w++)
      append(beats, vertex_stream(w, 16, 16));
    append(beats, prim_stream(5, 16));
    beats.push_back(stim.beat(1'b0, 15, 7));
    dispatch(with_eow(beats));

    step("normal workgroups in every slot after them");
    dispatch(stim.workgroup(40, 60));
    for (int k = 0; k < 4; k++)
      dispatch(stim.workgroup(rng.range(1, 240), rng.range(1, 256)));
    wait_idle();
    check_error_register("ERROR after capacity and word-15 cases");
    clear_errors();

    step("Words written with fewer or more lanes than word 0");
    beats.delete();
    for (int w = 0; w < WORDS; w++) begin
      if (w == 3)
        append(beats, vertex_stream(w, 30, 16));
      else if (w == 11)
        append(beats, vertex_stream(w, 45, 16));
      else if (w != 7)
        append(beats, vertex_stream(w, 40, 16));
    end
    append(beats, prim_stream(20, 40));
    dispatch(with_eow(beats));

    beats.delete();
    append(beats, vertex_stream(0, 20, 5));
    for (int w = 1; w < WORDS; w++)
      append(beats, vertex_stream(w, 32, 16));
    append(beats, prim_stream(3, 20));
    dispatch(with_eow(beats));

    for (int k = 0; k < 4; k++)
      dispatch(stim.workgroup(rng.range(1, 64), rng.range(0, 64)));
    wait_idle();
    check_error_register("ERROR after short and long words");
    final_checks();
  endtask

  task automatic expect_status(bit [3:0] slots, bit empty, int reserved, string label);
    apb_expect(STATUS, {6'h0, 10'(reserved), 10'h0, 1'b1, empty, slots}, STATUS_FIELDS, label);
  endtask

  task automatic test_ring_full();
    int left_over;
    int rows_before;
    setup_depth = 64;
    free_pct = 100;
    credit_pct = 100;
    credit_hold = 1'b1;
    in_order = 1'b1;
    valid_pct = 100;
    power_up();

    step("Full workgroups: two fill the ring, the rest wait in staging");
    for (int k = 0; k < 7; k++)
      dispatch(stim.full());
    repeat (7 * 241 + 400) @(posedge clk);
    if (rows_out != 0)
      fail("rows left with no credit returned");
    if (slot_queue[2].size() != 241 || beats_pending() != 241)
      fail($sformatf("ring full: %0d beats still waiting, expected the seventh workgroup alone",
                     beats_pending()));
    expect_status(4'hF, 1'b0, 482, "ring full of two full workgroups");
    apb_expect(CREDITS, 32'h0, 32'h3FF, "no credits while withheld");
    repeat (200) @(posedge clk);
    if (rows_out != 0 || lw_ready !== 4'h0)
      fail("ring full: a row left or a slot opened with credits withheld");

    credit_hold = 1'b0;
    wait_idle();
    check_quiet_registers("after the full ring drained");

    step("Small workgroups: the 16-entry descriptor queue fills before the ring does");
    credit_hold = 1'b1;
    repeat (20) @(posedge clk);
    left_over = packer_credits;
    apb_expect(CREDITS, 32'(left_over), 32'h3FF, "credits left before the small workgroups");
    rows_before = rows_out;
    for (int k = 0; k < left_over + 24; k++)
      dispatch(stim.workgroup(0, rng.range(1, 16)));
    repeat ((left_over + 24) * 20 + 300) @(posedge clk);
    if (rows_out - rows_before != left_over)
      fail($sformatf("descriptor queue: %0d rows left against %0d credits", rows_out - rows_before,
                     left_over));
    expect_status(4'hF, 1'b0, 16, "descriptor queue full of one-row workgroups");
    if (beats_pending() != 4)
      fail($sformatf("descriptor queue: %0d beats waiting, expected 4", beats_pending()));

    credit_hold = 1'b0;
    wait_idle();
    check_quiet_registers("after the descriptor queue drained");

    step("Mixed sizes with credits trickling in");
    credit_pct = 20;
    for (int k = 0; k < 8; k++)
      dispatch(stim.workgroup(rng.range(0, 40), rng.range(0, 40)));
    wait_idle();
    credit_pct = 100;
    final_checks();
  endtask

  // Traffic that keeps the producer busy until stopped
  task automatic background_traffic();
    while (!traffic_stop) begin
      if (beats_pending() < 40 && !dispatch_open) begin
        stim.lane_max = rng.range(4, 16);
        stim.full_beats = rng.chance(50);
        stim.scatter = rng.chance(50);
        stim.interleave = rng.chance(50);
        dispatch(stim.workgroup(rng.range(0, 48), rng.range(0, 64)));
      end
      @(posedge clk);
    end
  endtask

  // Edges of clk from the start of an APB read of ID to its completion
  task automatic measure_transfer(output int edges);
    bit [31:0] data;
    longint start;
    start = cycle;
    apb_read(ID, data);
    if (data !== DESIGN_ID)
      fail($sformatf("ID read %h", data));
    edges = int'(cycle - start);
    $display("an APB read takes %0d core cycles", edges);
  endtask

  task automatic read_id_after_reset(string label);
    bit [31:0] data;
    apb_read(ID, data);
    if (data !== DESIGN_ID)
      fail($sformatf("%s: ID read %h", label, data));
  endtask

  task automatic test_reset_core();
    int transfer;
    longint rows_before;
    bit [31:0] data;
    bit slverr;
    bit abandoned;
    set_prompt_setup();
    free_pct = 70;
    in_order = 1'b0;
    valid_pct = 85;
    hold_pct = 60;
    junk = 1'b1;
    reset_noise = 1'b1;
    power_up();
    traffic_stop = 1'b0;
    fork
      background_traffic();
    join_none

    step("rst_n alone in mid-traffic; an access in the first cycle after each");
    for (int k = 0; k < 4; k++) begin
      repeat (rng.range(100, 600)) @(posedge clk);
      if (k == 2) begin
        // rows waiting in the ring when the reset comes
        credit_hold = 1'b1;
        repeat (300) @(posedge clk);
      end
      core_reset(0.05 + 0.9 * real'(rng.range(0, 100)) / 100.0);
      credit_hold = 1'b0;
      read_id_after_reset("access in the first cycle after rst_n");
    end

    step("An access that starts in core reset waits for the core");
    fork
      core_reset(0.3);
      begin
        #(2.5 * clk_period);
        read_id_after_reset("access started in core reset");
      end
    join
    wait_core_ready();

    step("ERROR is cleared by rst_n");
    traffic_stop = 1'b1;
    wait_idle();
    dispatch(with_eow(vertex_stream(15, 3, 16)));
    wait_idle();
    check_error_register("ERROR before rst_n");
    core_reset(0.5);
    wait_core_ready();
    apb_expect(ERROR, 32'h0, 32'h1FFF, "ERROR after rst_n");
    apb_expect(STATUS, 32'h30, STATUS_FIELDS, "STATUS after rst_n");
    traffic_stop = 1'b0;
    fork
      background_traffic();
    join_none

    step("rst_n at every core cycle of an APB transfer");
    measure_transfer(transfer);
    for (int offset = 0; offset <= transfer; offset++) begin
      fork
        begin
          apb_access(1'b0, ID, '0, data, slverr, abandoned);
          if (abandoned || slverr || data !== DESIGN_ID)
            fail($sformatf("rst_n %0d cycles into a read of ID: data %h pslverr %0d, completed %0s",
                           offset, data, slverr,
                           awaiting_ready ? "before the core left reset" : "after the core left reset"));
        end
        begin
          repeat (offset) @(posedge clk);
          @(posedge clk);
          core_reset_now(0.05 + 0.9 * real'(rng.range(0, 100)) / 100.0);
        end
      join
      wait_core_ready();
      repeat (rng.range(0, 12)) @(posedge clk);
    end

    // The pin falls 3 to 17 edges after the end-of-workgroup beat is accepted.
    // Behind the reset synchronizer and pipeline, the reset then reaches the
    // partition before the grant, at the edge after the grant's arrival, and at
    // each edge after that into the drain's first rows. In the third kind the
    // empty workgroup is granted two edges after the first one.
    step("rst_n around the grant of a workgroup, of an empty one, and of both in turn");
    traffic_stop = 1'b1;
    wait_idle();
    in_order = 1'b1;
    for (int offset = 3; offset <= 17; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int eows;
        eows = eow_log.size();
        if (kind != 1)
          dispatch(stim.workgroup(rng.range(16, 64), rng.range(8, 40)));
        if (kind != 0)
          dispatch(stim.empty());
        while (eow_log.size() == eows)
          @(posedge clk);
        repeat (offset) @(posedge clk);
        core_reset_now(0.5);
        wait_core_ready();

        // nothing made before the reset may leave after it
        rows_before = rows_out;
        repeat (40) @(posedge clk);
        if (rows_out != rows_before)
          fail($sformatf("%0d rows left after rst_n with no workgroup sent since",
                         rows_out - rows_before));
        dispatch(stim.workgroup(rng.range(1, 32), rng.range(1, 32)));
        dispatch(stim.empty());
        dispatch(stim.workgroup(rng.range(1, 32), rng.range(0, 32)));
        dispatch(stim.workgroup(0, rng.range(1, 32)));
        wait_idle();
      end
    end

    final_checks();
  endtask

  // An APB reset in each core cycle of a transfer, followed by an access in the next pclk cycle
  task automatic test_reset_apb();
    int transfer;
    bit [31:0] data;
    bit [31:0] previous;
    bit slverr;
    bit abandoned;
    bit first_is_id;
    set_prompt_setup();
    free_pct = 80;
    in_order = 1'b0;
    valid_pct = 85;
    hold_pct = 60;
    junk = 1'b1;
    power_up();
    traffic_stop = 1'b0;
    fork
      background_traffic();
    join_none

    step("presetn at every core cycle of an APB transfer, with lane traffic running");
    measure_transfer(transfer);
    for (int offset = 0; offset <= transfer + 2; offset++) begin
      first_is_id = offset % 2 == 0;
      fork
        begin
          apb_access(1'b0, first_is_id ? ID : 12'h040, '0, data, slverr, abandoned);
          if (!abandoned && (first_is_id ? (slverr || data !== DESIGN_ID) : (!slverr || data !== 0)))
            fail($sformatf("read completed before presetn with data %h pslverr %0d", data, slverr));
        end
        begin
          repeat (offset) @(posedge clk);
          @(posedge clk);
          apb_reset_now(real'(rng.range(0, 100)) / 100.0);
        end
      join
      // the next access starts at the first pclk edge after presetn rises
      apb_access(1'b0, first_is_id ? 12'h040 : ID, '0, data, slverr, abandoned);
      if (abandoned)
        fail("access after presetn abandoned");
      else if (first_is_id && (!slverr || data !== 0))
        fail($sformatf("unmapped read after presetn (offset %0d): data %h pslverr %0d", offset, data,
                       slverr));
      else if (!first_is_id && (slverr || data !== DESIGN_ID))
        fail($sformatf("ID read after presetn (offset %0d): data %h pslverr %0d", offset, data,
                       slverr));
      repeat (rng.range(0, 5)) @(posedge pclk);
    end

    step("A write cut by presetn either lands or not, and nothing else changes");
    traffic_stop = 1'b1;
    wait_idle();
    for (int k = 0; k < 6; k++) begin
      if (model.error[7:4] == 0) begin
        dispatch(with_eow(vertex_stream(15, 2, 16)));
        wait_idle();
      end
      apb_read(ERROR, previous);
      fork
        apb_access(1'b1, ERROR, 32'h0000_00F0, data, slverr, abandoned);
        begin
          repeat (4 + 9 * k) @(posedge clk);
          apb_reset_now(0.5);
        end
      join
      apb_read(ERROR, data);
      if (data !== previous && data !== (previous & ~32'h0000_00F0))
        fail($sformatf("ERROR %h after a cut write of F0 to %h", data, previous));
      model.error = data[11:0];
      credit_overflow = data[12];
    end
    traffic_stop = 1'b0;
    fork
      background_traffic();
    join_none
    repeat (500) @(posedge clk);
    traffic_stop = 1'b1;
    final_checks();
  endtask

  task automatic test_reset_both();
    int transfer;
    bit [31:0] data;
    bit slverr;
    bit abandoned;
    set_prompt_setup();
    free_pct = 75;
    in_order = 1'b0;
    valid_pct = 85;
    hold_pct = 60;
    junk = 1'b1;
    reset_noise = 1'b1;
    power_up();
    traffic_stop = 1'b0;
    fork
      background_traffic();
    join_none

    step("both resets at every core cycle of an APB transfer, in mid-traffic");
    measure_transfer(transfer);
    for (int offset = 0; offset <= transfer + 2; offset++) begin
      fork
        begin
          apb_access(1'b0, ID, '0, data, slverr, abandoned);
          if (!abandoned && (slverr || data !== DESIGN_ID))
            fail($sformatf("read completed before both resets with data %h", data));
        end
        begin
          repeat (offset) @(posedge clk);
          @(posedge clk);
          both_reset_now(0.05 + 0.9 * real'(rng.range(0, 100)) / 100.0);
        end
      join
      read_id_after_reset("access in the first cycle after both resets");
      if (offset % 9 == 0)
        apb_expect(ERROR, 32'h0, 32'h1FFF, "ERROR after both resets");
      repeat (rng.range(10, 60)) @(posedge clk);
    end

    traffic_stop = 1'b1;
    final_checks();
  endtask

  // BIST: poll until the request is resolved, checking lw_ready stays low while an engine runs.
  // The running signature is held to the clean path only for the engines in clean_engines.
  task automatic bist_wait(output bit [31:0] status, input int limit,
                           input bit [4:0] clean_engines = 5'h1F);
    bit [31:0] data;
    longint start;
    bit was_busy;
    longint busy_done_count;
    int engine;
    bit sig_reported;
    sig_reported = 1'b0;
    start = cycle;
    was_busy = 1'b0;
    forever begin
      apb_read(BIST_STATUS, status);
      if (status[0]) begin
        if (was_busy && apb_start_ready_count != busy_done_count)
          fail("lw_ready high while BIST runs");
        was_busy = 1'b1;
        busy_done_count = apb_done_ready_count;
        if (status[1])
          fail("BIST_STATUS busy and done together");
        engine = rng.range(0, 4);
        apb_read(BIST_SIG0 + 12'(4 * engine), data);
        if (clean_engines[engine] && !mop_model::on_clean_path(engine == 4 ? 512 : 256, data)
            && !sig_reported) begin
          fail($sformatf("running signature %0d is %h, which a clean run never holds", engine, data));
          sig_reported = 1'b1;
        end
      end else if (status[1] || status[2]) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("BIST request unresolved after %0d cycles, BIST_STATUS %h", limit, status));
        break;
      end
      repeat (30) @(posedge clk);
    end
  endtask

  task automatic check_bist_clean(bit [31:0] status, bit [31:0] wanted, string label);
    bit [31:0] data;
    if (status[3:0] !== wanted[3:0])
      fail($sformatf("%s: BIST_STATUS %h, expected %h", label, status, wanted));
    apb_expect(BIST_FAIL, 32'h0, 32'h00FF_FFFF, {label, ": BIST_FAIL"});
    for (int e = 0; e < 5; e++) begin
      apb_read(BIST_SIG0 + 12'(4 * e), data);
      if (data !== mop_model::clean_signature(e == 4 ? 512 : 256))
        fail($sformatf("%s: signature %0d is %h, a clean run gives %h", label, e, data,
                       mop_model::clean_signature(e == 4 ? 512 : 256)));
    end
  endtask

  // A request near the moment lw_ready drops; a workgroup left open by it must be refused
  task automatic bist_race(int lead, int prims, string label, bit interrupt = 1'b0);
    bit [31:0] status;
    beat_q beats;
    longint request_edge;
    longint beats_before;
    int drop_after;
    stim.lane_max = 16;
    stim.full_beats = 1'b1;
    stim.scatter = 1'b0;
    beats = stim.workgroup(0, prims);
    beats_before = beats_accepted;
    @(posedge pclk);
    fork
      begin
        watch_drop = 1'b1;
        request_edge = cycle;
        apb_write(BIST_CTRL, 32'h1);
      end
      begin
        repeat (lead) @(posedge clk);
        dispatch(beats);
      end
    join
    if (interrupt) begin
      // a further request while the test runs, then presetn alone, leave the test running
      do
        apb_read(BIST_STATUS, status);
      while (!status[0] && !status[1] && !status[2]);
      if (status[0]) begin
        apb_write(BIST_CTRL, 32'h1);
        apb_reset_now(0.3);
      end
    end
    bist_wait(status, 20000);
    wait_idle();
    drop_after = int'(ready_drop_edge - request_edge);
    $display("%s: lw_ready dropped %0d edges after the request for %0d edges, %0d beats before it, BIST_STATUS %h",
             label, drop_after, low_edges, beats_at_drop - beats_before, status);
    if (beats_at_drop > beats_before && beats_at_drop - beats_before < beats.size()
        && !status[2])
      fail($sformatf("%s: BIST started with a workgroup open in slot", label));
    if (beats_at_drop == beats_before && status[2] && !interrupt)
      fail($sformatf("%s: BIST refused on an idle packer", label));
    // the start sequence holds every lane closed for 16 edges before it decides
    if (status[2] && low_edges < 16)
      fail($sformatf("%s: lw_ready low for only %0d edges before the refusal", label, low_edges));
    if (status[2] && !interrupt)
      apb_expect(BIST_FAIL, 32'h0, 32'h00FF_FFFF, {label, ": BIST_FAIL after refusal"});
    else
      check_bist_clean(status, interrupt ? 32'hE : 32'hA, label);
  endtask

  // Every engine starts 16 edges after lw_ready falls and applies one March
  // operation an edge, so a partition's 2,560 operations end about 2,576 edges
  // after the drop, half way through the ring's 5,120. The partition signatures
  // are read from 32 edges after that, last partition first, while the ring
  // engine still runs, and must hold their clean final values by then.
  task automatic bist_partition_pace();
    bit [31:0] status;
    bit [31:0] data;
    longint limit;
    @(posedge pclk);
    watch_drop = 1'b1;
    apb_write(BIST_CTRL, 32'h1);
    limit = cycle + 100;
    while (watch_drop && cycle < limit)
      @(posedge clk);
    if (watch_drop) begin
      fail("pace run: lw_ready never fell after the request");
      watch_drop = 1'b0;
    end
    while (cycle < ready_drop_edge + 16 + 10 * 256 + 32)
      @(posedge clk);
    for (int e = 3; e >= 0; e--) begin
      apb_read(BIST_SIG0 + 12'(4 * e), data);
      if (data !== mop_model::clean_signature(256))
        fail($sformatf("signature %0d is %h %0d edges after lw_ready fell, %h once its 2,560 operations are done",
                       e, data, cycle - ready_drop_edge, mop_model::clean_signature(256)));
    end
    apb_read(BIST_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("BIST_STATUS %h %0d edges after lw_ready fell, while the ring engine should still run",
                     status, cycle - ready_drop_edge));
    bist_wait(status, 30000);
    check_bist_clean(status, 32'hA, "pace run");
  endtask

  task automatic test_bist();
    bit [31:0] status;
    bit [31:0] signature[5];
    bit [31:0] data;
    longint request_edge;
    int drop_after;
    int open_slot;
    set_prompt_setup();
    in_order = 1'b1;
    valid_pct = 100;
    power_up();
    for (int k = 0; k < 6; k++)
      dispatch(stim.workgroup(rng.range(1, 240), rng.range(1, 256)));
    wait_idle();

    step("Clean run");
    @(posedge pclk);
    watch_drop = 1'b1;
    request_edge = cycle;
    apb_write(BIST_CTRL, 32'h1);
    bist_wait(status, 30000);
    drop_after = int'(ready_drop_edge - request_edge);
    check_bist_clean(status, 32'hA, "first BIST run");
    for (int e = 0; e < 5; e++)
      apb_read(BIST_SIG0 + 12'(4 * e), signature[e]);
    apb_expect(BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL reads 0");
    check_quiet_registers("after the first BIST run");

    step("Traffic after BIST, with vbase and API order carried on");
    dispatch(stim.full());
    for (int k = 0; k < 4; k++)
      dispatch(stim.workgroup(rng.range(0, 100), rng.range(0, 100)));
    wait_idle();

    // DR-1
    step("refused with beats in flight");
    traffic_stop = 1'b0;
    fork
      background_traffic();
    join_none
    repeat (200) @(posedge clk);
    apb_write(BIST_CTRL, 32'h1);
    bist_wait(status, 20000);
    if (status[3:0] !== 4'h4)
      fail($sformatf("request with beats in flight: BIST_STATUS %h, expected refused", status));
    repeat (300) @(posedge clk);
    traffic_stop = 1'b1;
    wait_idle();
    apb_expect(BIST_FAIL, 32'h0, 32'h00FF_FFFF, "BIST_FAIL after refusal with traffic");

    // DR-1
    step("refused with a workgroup waiting in staging (slot 1 done, slot 0 open)");
    in_order = 1'b0;
    open_slot = dispatch_slot;
    dispatch_partial(stim.workgroup(30, 30));
    dispatch(stim.workgroup(50, 70));
    wait_sent();
    repeat (40) @(posedge clk);
    apb_write(BIST_CTRL, 32'h1);
    bist_wait(status, 20000);
    if (status[3:0] !== 4'h4)
      fail($sformatf("request with a workgroup in staging: BIST_STATUS %h, expected refused",
                     status));
    complete(open_slot, with_eow(prim_stream(1, 30)));
    wait_idle();
    apb_expect(BIST_FAIL, 32'h0, 32'h00FF_FFFF, "BIST_FAIL after refusal with staging held");

    // DR-1
    step("refused with rows waiting in the ring");
    in_order = 1'b1;
    credit_hold = 1'b1;
    repeat (20) @(posedge clk);
    for (int k = 0; k < 2 + packer_credits / 241; k++)
      dispatch(stim.full());
    repeat (1200) @(posedge clk);
    apb_write(BIST_CTRL, 32'h1);
    bist_wait(status, 20000);
    if (status[3:0] !== 4'h4)
      fail($sformatf("request with rows in the ring: BIST_STATUS %h, expected refused", status));
    credit_hold = 1'b0;
    wait_idle();

    // DR-1
    step("a workgroup's first beats around the moment lw_ready drops");
    $display("lw_ready dropped %0d edges after the first request", drop_after);
    bist_race(drop_after - 5, 64, "four beats well before the drop");
    bist_race(drop_after - 4, 5, "one-beat workgroup just before the drop");
    bist_race(drop_after - 3, 64, "four beats just before the drop");

    step("Second run: beats waiting behind it, a further request and presetn while it runs");
    bist_race(drop_after + 3, 64, "four beats after the drop", 1'b1);
    for (int e = 0; e < 5; e++) begin
      apb_read(BIST_SIG0 + 12'(4 * e), data);
      if (data !== signature[e])
        fail($sformatf("signature %0d changed between runs: %h then %h", e, signature[e], data));
    end

    step("Partition signatures final half way through the ring engine's run");
    bist_partition_pace();

    step("rst_n in the middle of a BIST run");
    apb_write(BIST_CTRL, 32'h1);
    do
      apb_read(BIST_STATUS, status);
    while (!status[0] && !status[2]);
    repeat (500) @(posedge clk);
    core_reset(0.4);
    wait_core_ready();
    apb_expect(BIST_STATUS, 32'h0, 32'hF, "BIST_STATUS after rst_n");
    apb_expect(BIST_FAIL, 32'h0, 32'h00FF_FFFF, "BIST_FAIL after rst_n");
    for (int k = 0; k < 5; k++)
      dispatch(stim.workgroup(rng.range(0, 80), rng.range(0, 80)));
    final_checks();
  endtask

  // A read-disturb fault in staging macro 0 of u_part0, placed by the run's
  // plusargs for the macro model: a pure read of address 244 inverts bit 77 of
  // address 251. Both addresses lie above the last staging row (240), so the
  // traffic around the BIST run never touches them. With the aggressor below
  // the victim, March C- takes the pair through these steps:
  //   up (r0, w1): r 244 sets the victim bit, r0 at 251 reads 1 (flagged)
  //   up (r1, w0): r 244 clears it, r1 at 251 reads 0 (flagged)
  //   down (r0, w1): r0 at 251 passes, then r 244 clears the bit just written
  //   down (r1, w0): r1 at 251 reads 0 (flagged), then r 244 sets the bit
  //   up r0: r 244 clears it before r0 at 251, which passes
  // The fault shows only while the engine's reads write nothing: a read that
  // also wrote the expected value would drive the bit lines and hide it.
  // The run also holds read bit 5 of address 247 in staging macro 2 of u_part2
  // at 0, which every r1 of that address shows, so the flag of a macro other
  // than the first and an engine that writes both values are both seen.
  task automatic test_bist_fault();
    bit [31:0] status;
    bit [31:0] data;
    set_prompt_setup();
    in_order = 1'b1;
    valid_pct = 100;
    power_up();
    for (int k = 0; k < 4; k++)
      dispatch(stim.workgroup(rng.range(1, 240), rng.range(1, 256)));
    wait_idle();

    step("BIST with a read-disturb fault in staging macro 0 of u_part0 and a stuck bit in macro 2 of u_part2");
    apb_write(BIST_CTRL, 32'h1);
    bist_wait(status, 30000, 5'h1A);
    if (status[3:0] !== 4'h2)
      fail($sformatf("faulty BIST run: BIST_STATUS %h, expected done without pass", status));
    apb_expect(BIST_FAIL, 32'h0000_0401, 32'h00FF_FFFF,
               "faulty BIST run: BIST_FAIL flags macro 0 of u_part0 and macro 2 of u_part2 alone");
    for (int e = 0; e < 3; e += 2) begin
      apb_read(BIST_SIG0 + 12'(4 * e), data);
      if (data === mop_model::clean_signature(256))
        fail($sformatf("faulty BIST run: signature %0d is %h, the clean value", e, data));
    end
    for (int e = 1; e < 5; e++) begin
      if (e == 2)
        continue;
      apb_read(BIST_SIG0 + 12'(4 * e), data);
      if (data !== mop_model::clean_signature(e == 4 ? 512 : 256))
        fail($sformatf("faulty BIST run: signature %0d is %h, a clean run gives %h", e, data,
                       mop_model::clean_signature(e == 4 ? 512 : 256)));
    end
    check_quiet_registers("after the faulty BIST run");

    step("Traffic in every slot after the run");
    dispatch(stim.full());
    for (int k = 0; k < 4; k++)
      dispatch(stim.workgroup(rng.range(0, 100), rng.range(0, 100)));
    final_checks();
  endtask

  task automatic test_apb();
    bit [31:0] error_bits;
    int reserved;
    int rows;
    bit [11:0] unmapped[] = '{12'h01C, 12'h034, 12'h038, 12'h040, 12'h0FC, 12'h100, 12'h800,
                              12'hFFC};
    bit [11:0] misaligned[] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h00F, 12'h016,
                                12'h031};
    bit [11:0] read_only[] = '{ID, STATUS, CREDITS, BIST_STATUS, BIST_FAIL, 12'h020, 12'h024,
                               12'h028, 12'h02C, 12'h030};
    // setup frees nothing, so every credit below is one the bench sends on purpose
    setup_depth = 0;
    free_pct = 0;
    credit_pct = 100;
    credit_hold = 1'b1;
    in_order = 1'b1;
    valid_pct = 100;
    power_up();

    step("Reset values");
    apb_expect(ID, DESIGN_ID, 32'hFFFF_FFFF, "ID");
    apb_expect(STATUS, 32'h0000_0030, 32'hFFFF_FFFF, "STATUS after reset");
    apb_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after reset");
    apb_expect(CREDITS, 32'h0, 32'hFFFF_FFFF, "CREDITS after reset");
    apb_expect(BIST_CTRL, 32'h0, 32'hFFFF_FFFF, "BIST_CTRL after reset");
    apb_expect(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after reset");
    apb_expect(BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after reset");
    for (int e = 0; e < 5; e++)
      apb_expect(BIST_SIG0 + 12'(4 * e), 32'h0, 32'hFFFF_FFFF, "BIST_SIG after reset");

    step("Unmapped and misaligned addresses");
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i]);
      apb_expect_error(1'b1, unmapped[i]);
    end
    foreach (misaligned[i]) begin
      apb_expect_error(1'b0, misaligned[i]);
      apb_expect_error(1'b1, misaligned[i]);
    end

    step("Writes to read-only registers are ignored without error");
    foreach (read_only[i])
      apb_write(read_only[i], 32'hFFFF_FFFF);
    apb_write(BIST_CTRL, 32'h0);
    apb_expect(ID, DESIGN_ID, 32'hFFFF_FFFF, "ID after a write");
    apb_expect(STATUS, 32'h0000_0030, 32'hFFFF_FFFF, "STATUS after a write");
    apb_expect(CREDITS, 32'h0, 32'hFFFF_FFFF, "CREDITS after a write");
    apb_expect(BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after a write of 0 to BIST_CTRL");
    apb_expect(BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after a write");
    for (int e = 0; e < 5; e++)
      apb_expect(BIST_SIG0 + 12'(4 * e), 32'h0, 32'hFFFF_FFFF, "BIST_SIG after a write");

    step("STATUS: slots held and rows reserved, with credits withheld");
    dispatch(stim.workgroup(37, 41));
    dispatch_partial(stim.workgroup(20, 20));
    wait_sent();
    repeat (60) @(posedge clk);
    reserved = model.rows_made - int'(rows_out);
    if (reserved != 15 * 3 + 3)
      fail($sformatf("model reserves %0d rows for 37 vertices and 41 primitives", reserved));
    expect_status(4'b0010, 1'b0, reserved, "slot 1 open, slot 0 drained into the ring");
    complete(1, with_eow(prim_stream(2, 20)));
    wait_sent();
    repeat (60) @(posedge clk);
    reserved = model.rows_made - int'(rows_out);
    expect_status(4'b0000, 1'b0, reserved, "both workgroups in the ring");

    step("Credits released a few at a time");
    direct_credits = 10;
    repeat (40) @(posedge clk);
    expect_status(4'b0000, 1'b0, reserved - 10, "ten rows left");
    apb_expect(CREDITS, 32'h0, 32'h3FF, "credits spent");
    direct_credits = reserved - 10 + 5;
    repeat (100) @(posedge clk);
    expect_status(4'b0000, 1'b1, 0, "ring empty again");
    apb_expect(CREDITS, 32'd5, 32'h3FF, "five credits over");

    // DR-2: an excess credit
    step("Credit count saturates at 1023");
    direct_credits = 1018;
    repeat (1100) @(posedge clk);
    apb_expect(CREDITS, 32'd1023, 32'hFFFF_FFFF, "CREDITS at 1023");
    apb_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "no overflow at 1023");
    direct_credits = 1;
    repeat (10) @(posedge clk);
    apb_expect(CREDITS, 32'd1023, 32'hFFFF_FFFF, "CREDITS stay at 1023");
    apb_expect(ERROR, 32'h0000_1000, 32'hFFFF_FFFF, "ERROR.credit_overflow");
    if (!credit_overflow)
      fail("bench credit mirror missed the overflow");

    step("Credits arriving as rows leave");
    for (int k = 0; k < 2; k++)
      dispatch(stim.full());
    wait_idle();
    apb_expect(CREDITS, 32'd541, 32'h3FF, "CREDITS after 482 rows");
    rows = rows_out;
    for (int k = 0; k < 2; k++)
      dispatch(stim.full());
    fork
      begin
        while (rows_out < rows + 20)
          @(posedge clk);
        direct_credits = 482;
      end
    join
    wait_idle();
    apb_expect(CREDITS, 32'd541, 32'h3FF, "credits returned while rows left");
    if (packer_credits != 541)
      fail($sformatf("bench credit mirror at %0d", packer_credits));

    step("ERROR bits by slot, then W1C");
    dispatch(with_eow(vertex_stream(15, 4, 16)));
    dispatch(stim.workgroup(10, 10));
    dispatch(with_eow(prim_stream(260, 5)));
    begin
      beat_q beats;
      append(beats, vertex_stream(0, 16, 16));
      append(beats, vertex_stream(1, 12, 16));
      for (int w = 2; w < WORDS; w++)
        append(beats, vertex_stream(w, 16, 16));
      dispatch(with_eow(beats));
    end
    wait_idle();
    error_bits = {19'h0, credit_overflow, model.error};
    apb_expect(ERROR, error_bits, 32'hFFFF_FFFF, "ERROR bits by slot");
    apb_expect(ERROR, error_bits, 32'hFFFF_FFFF, "ERROR read twice");
    apb_expect_error(1'b1, 12'h009);
    apb_expect(ERROR, error_bits, 32'hFFFF_FFFF, "ERROR after a misaligned write");
    apb_write(ERROR, 32'h0);
    apb_expect(ERROR, error_bits, 32'hFFFF_FFFF, "ERROR after writing 0");
    apb_write(ERROR, 32'h0000_1010);
    error_bits &= ~32'h0000_1010;
    model.error &= ~12'h010;
    credit_overflow = 1'b0;
    apb_expect(ERROR, error_bits, 32'hFFFF_FFFF, "ERROR after clearing two bits");
    apb_write(ERROR, 32'hFFFF_FFFF);
    model.error = '0;
    apb_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing all");

    step("Every ERROR bit set, then cleared one bit at a time");
    for (int s = 0; s < 4; s++) begin
      beat_q beats;
      append(beats, vertex_stream(0, 250, 16));
      append(beats, vertex_stream(1, 12, 16));
      append(beats, vertex_stream(15, 4, 16));
      dispatch(with_eow(beats));
    end
    // credits a few at a time, so the count never nears 1023
    while (beats_pending() > 0 || model.expected.size() > 0) begin
      if (packer_credits < 4 && direct_credits == 0)
        direct_credits = 8;
      @(posedge clk);
    end
    wait_idle();
    apb_expect(ERROR, 32'h0000_0FFF, 32'hFFFF_FFFF, "ERROR with every slot's bits set");
    for (int b = 0; b < 12; b++) begin
      apb_write(ERROR, 32'(1) << b);
      model.error &= ~(12'(1) << b);
      apb_expect(ERROR, {19'h0, credit_overflow, model.error}, 32'hFFFF_FFFF,
                 $sformatf("ERROR after clearing bit %0d alone", b));
    end

    // the rows so far were paid for by hand, so setup owes nothing for them
    setup_held = 0;
    free_pct = 100;
    credit_hold = 1'b0;
    wait_idle();

    // The clock roots are switched only with both domains in reset, and the
    // core's release is not timed against clk while scan_clk drives it.
    step("Register reads in test mode, with scan_clk on both clock roots");
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_resets++;
    core_reset_asserted();
    check_reset_outputs();
    #(2.0 * PCLK_PERIOD);
    test_mode = 1'b1;
    #(8.0 * PCLK_PERIOD);
    awaiting_ready = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (12) @(posedge scan_clk);
    if (lw_ready !== 4'hF)
      fail($sformatf("lw_ready %b after reset in test mode", lw_ready));
    apb_expect(ID, DESIGN_ID, 32'hFFFF_FFFF, "ID in test mode");
    apb_expect(STATUS, 32'h0000_0030, STATUS_FIELDS, "STATUS in test mode");
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_resets++;
    core_reset_asserted();
    check_reset_outputs();
    #(2.0 * PCLK_PERIOD);
    test_mode = 1'b0;
    #(8.0 * clk_period + 4.0 * PCLK_PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;
    since_release = 0;
    wait_core_ready();
    repeat (2) @(posedge pclk);
    final_checks();
  endtask

  // Run

  initial begin
    string text;
    clk = 1'b0;
    pclk = 1'b0;
    scan_clk = 1'b0;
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
    credit_legal = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    errors = 0;
    cycle = 0;
    last_progress = 0;
    cycle_limit = 200000;
    dispatch_slot = 0;
    dispatch_open = 1'b0;
    presenting = 1'b0;
    current = '{default: '0};
    in_order = 1'b1;
    valid_pct = 100;
    hold_pct = 100;
    junk = 1'b0;
    reset_noise = 1'b0;
    beats_accepted = 0;
    setup_depth = 64;
    setup_held = 0;
    setup_owed = 0;
    setup_started = 1'b0;
    credit_hold = 1'b0;
    credit_pct = 100;
    free_pct = 100;
    direct_credits = 0;
    packer_credits = 0;
    credit_overflow = 1'b0;
    rows_out = 0;
    since_release = -1;
    awaiting_ready = 1'b1;
    core_running_since = 0.0;
    core_resets = 0;
    apb_resets = 0;
    row_starts_wg = 1'b1;
    ready_high_edges = 0;
    ready_drop_edge = 0;
    beats_at_drop = 0;
    low_counting = 1'b0;
    low_edges = 0;
    traffic_stop = 1'b0;
    weather_stop = 1'b0;
    watch_drop = 1'b0;
    apb_start_ready_count = 0;
    apb_done_ready_count = 0;
    last_pclk_rise = 0.0;
    for (int s = 0; s < 4; s++) begin
      low_due[s] = 1'b0;
      waiting_rise[s] = 1'b0;
      eow_edge[s] = 0;
    end

    clk_period = 0.943;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    rng = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    stim = new(rng);
    model = new();
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    fork
      run_core_clock();
      run_apb_clock();
      run_scan_clock();
      watchdog();
    join_none

    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "limits":     test_limits();
      "ring_full":  test_ring_full();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "bist":       test_bist();
      "bist_fault": test_bist_fault();
      "apb":        test_apb();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    stop_run();
  end

endmodule
