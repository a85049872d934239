`timescale 1ns/1ps

// Self-checking testbench of one partition, driven at its own ports
module mop_part_tb;

  localparam int LANES = mop_pkg::LANES;
  localparam int WORDS = mop_pkg::ATTR_WORDS;
  localparam int MAX_VERTICES = mop_pkg::MAX_VERTICES;
  localparam int MAX_PRIMITIVES = mop_pkg::MAX_PRIMITIVES;
  localparam bit HALF_RATE = mop_pkg::REBASE_WIDTH < mop_pkg::LANES;
  localparam int STREAMS = WORDS + 1;
  localparam int PRIM = WORDS;
  localparam int MAX_PIECES = 512;

  localparam int RESET_CYCLES = 8;
  localparam int GRANT_GAP = 7;
  localparam int FIRST_ROW = 4;
  localparam int BIST_WORDS = 256;
  localparam int BIST_LIMIT = 4000;
  localparam longint EDGE_LIMIT = 60000;

  // Ports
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
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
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

  typedef struct {
    bit         prim;
    bit [3:0]   word;
    bit [15:0]  mask;
    bit [511:0] data;
  } beat_t;

  typedef struct {
    longint     at;
    bit         valid;
    bit         last;
    bit [511:0] data;
  } drain_t;

  typedef struct {
    longint from;
    longint to;
    bit     seen;
  } window_t;

  typedef enum {BIST_CLEAR, BIST_RUN, BIST_DONE} bist_phase_t;

  typedef enum {
    DO_IDLE,
    DO_WORKGROUP,
    DO_BEAT,
    DO_GRANT,
    DO_GRANT_TIGHT,
    DO_RESET,
    DO_BIST,
    DO_WAIT_DRAINED,
    DO_WAIT_BIST,
    DO_CHECK_BUSY
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    int            extra;
    bit            grant;
    bit            beats;
  } command_t;

  // Workgroup shape: each word's lane total, whether the words share word 0's
  // lane counts, and how many beats are sent (all when negative)
  typedef struct {
    bit [WORDS-1:0][8:0] words;
    bit                  same;
    int                  np;
    int                  bad_percent;
    int                  empty_percent;
    int                  gap_percent;
    int                  word15;
    int                  sent;
  } shape_t;

  // Run settings
  string  test_name;
  int     seed;
  real    clk_period;
  int     errors = 0;
  longint edge_count = 0;
  bit     [63:0] random_state;

  // rst_n as sampled at the last two edges. Power-up counts as a fresh assertion.
  bit     rst_now = 1'b1;
  bit     rst_prev = 1'b1;
  bit     armed = 1'b0;

  // Outputs due, and the drain and beat edges that bound the next inputs
  drain_t      due[$];
  window_t     err_due[$];
  longint      drain_end = 0;
  longint      wg_last_beat = 0;
  bist_phase_t bist_phase = BIST_CLEAR;
  bit          bist_seen_busy = 1'b0;
  int          bist_waited = 0;
  bit [31:0]   clean_sig;
  int          drains = 0;
  int          rows_checked = 0;

  // Staged workgroup, as the partition holds it
  bit [31:0] vertex_lane[WORDS][MAX_VERTICES];
  int        word_total[WORDS];
  bit [23:0] prim_index[MAX_PRIMITIVES];
  int        prim_total;

  // Inputs queued by the test. A workgroup command takes its shape from
  // shapes and expands into beat commands, which take their beats from ready.
  command_t commands[$];
  shape_t   shapes[$];
  beat_t    ready[$];

  // Beats planned for the next workgroup, and the lane counts of each stream's beats
  beat_t plan[$];
  int    piece_lanes[STREAMS][MAX_PIECES];
  int    piece_count[STREAMS];
  int    word_target[WORDS];

  // Reports

  function automatic void fail(string message);
    errors++;
    $display("CHECK FAILED [edge %0d] %s", edge_count, message);
    if (errors >= 20)
      finish_run();
  endfunction

  function automatic void finish_run();
    $display("%0d drains, %0d rows checked, %0d edges", drains, rows_checked, edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Random source

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 32'd100) < percent;
  endfunction

  function automatic bit [511:0] random_row();
    bit [511:0] value;
    for (int i = 0; i < LANES; i++)
      value[32*i +: 32] = random_word();
    return value;
  endfunction

  // Exactly count lanes set, packed low or scattered
  function automatic bit [15:0] random_mask(int count);
    bit [15:0] mask;
    int placed;
    mask = '0;
    if (count >= LANES || chance(30)) begin
      for (int i = 0; i < count; i++)
        mask[i] = 1'b1;
      return mask;
    end
    placed = 0;
    while (placed < count) begin
      int lane;
      lane = random_range(0, LANES - 1);
      if (!mask[lane]) begin
        mask[lane] = 1'b1;
        placed++;
      end
    end
    return mask;
  endfunction

  // Signature of a clean March C- run
  function automatic bit [31:0] misr(bit [31:0] signature, bit [511:0] data);
    bit [31:0] fold;
    fold = '0;
    for (int lane = 0; lane < LANES; lane++)
      fold ^= data[32*lane +: 32];
    return {signature[30:0], 1'b0} ^ (signature[31] ? 32'h0040_0007 : 32'h0) ^ fold;
  endfunction

  function automatic bit [31:0] clean_signature();
    bit [31:0] signature;
    signature = '1;
    for (int element = 0; element < 5; element++)
      for (int address = 0; address < BIST_WORDS; address++)
        signature = misr(signature, (element % 2 == 1) ? {512{1'b1}} : {512{1'b0}});
    return signature;
  endfunction

  // Reference model

  function automatic void clear_staged();
    for (int w = 0; w < WORDS; w++)
      word_total[w] = 0;
    prim_total = 0;
  endfunction

  function automatic void accept(beat_t beat);
    for (int i = 0; i < LANES; i++) begin
      bit [31:0] lane;
      if (!beat.mask[i])
        continue;
      lane = beat.data[32*i +: 32];
      if (beat.prim) begin
        if (prim_total < MAX_PRIMITIVES) begin
          prim_index[prim_total] = lane[23:0];
          prim_total++;
        end
      end else if (beat.word != 4'd15 && word_total[beat.word] < MAX_VERTICES) begin
        vertex_lane[beat.word][word_total[beat.word]] = lane;
        word_total[beat.word]++;
      end
    end
  endfunction

  // Rows due for a grant sampled at edge granted. A vertex row leaves three
  // edges after it enters the address stage. At half rate a primitive row
  // holds that stage for two cycles and leaves four edges after it entered.
  function automatic void expect_drain(longint granted, bit [9:0] base);
    int     nv;
    int     np;
    int     blocks;
    int     prim_rows;
    int     total;
    int     made;
    longint entry;
    bit     mismatch;

    nv = word_total[0];
    np = prim_total;
    blocks = (nv + 15) / 16;
    prim_rows = (np + 15) / 16;
    total = WORDS * blocks + prim_rows;
    made = 0;
    entry = granted + 1;
    drains++;

    mismatch = 1'b0;
    for (int w = 1; w < WORDS; w++)
      if (word_total[w] != nv)
        mismatch = 1'b1;
    if (mismatch)
      err_due.push_back('{from: granted + 1, to: granted + FIRST_ROW, seen: 1'b0});

    if (total == 0) begin
      due.push_back('{at: granted + FIRST_ROW, valid: 1'b0, last: 1'b1, data: '0});
      drain_end = granted + FIRST_ROW;
      clear_staged();
      return;
    end

    // Vertex rows, word by word in blocks of 16
    for (int b = 0; b < blocks; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        drain_t row;
        int count;
        count = (nv - 16 * b < 16) ? nv - 16 * b : 16;
        row.data = '0;
        for (int i = 0; i < count; i++)
          if (16 * b + i < word_total[w])
            row.data[32*i +: 32] = vertex_lane[w][16 * b + i];
        made++;
        row.valid = 1'b1;
        row.last = (made == total);
        row.at = entry + 3;
        entry += 1;
        due.push_back(row);
      end
    end

    // Primitive rows, rebased
    for (int j = 0; j < prim_rows; j++) begin
      drain_t row;
      int count;
      count = (np - 16 * j < 16) ? np - 16 * j : 16;
      row.data = '0;
      for (int i = 0; i < count; i++) begin
        bit [23:0] index;
        bit        bad;
        index = prim_index[16 * j + i];
        bad = int'(index[7:0]) >= nv || int'(index[15:8]) >= nv || int'(index[23:16]) >= nv;
        row.data[32*i +: 32] = {bad, 1'b0, base + 10'(index[23:16]), base + 10'(index[15:8]),
                                base + 10'(index[7:0])};
      end
      made++;
      row.valid = 1'b1;
      row.last = (made == total);
      if (HALF_RATE) begin
        row.at = entry + 4;
        entry += 2;
      end else begin
        row.at = entry + 3;
        entry += 1;
      end
      due.push_back(row);
    end

    drain_end = due[due.size() - 1].at;
    clear_staged();
  endfunction

  // Port monitor, at the falling edge after each rising edge

  function automatic void check_drain(longint n);
    drain_t row;
    while (due.size() != 0 && due[0].at < n) begin
      fail($sformatf("drain output due at edge %0d was never checked", due[0].at));
      void'(due.pop_front());
    end
    if (due.size() == 0 || due[0].at != n) begin
      if (dr_valid !== 1'b0 || dr_last !== 1'b0)
        fail($sformatf("dr_valid %b dr_last %b with no drain due", dr_valid, dr_last));
      return;
    end
    row = due.pop_front();
    if (dr_valid !== row.valid || dr_last !== row.last) begin
      fail($sformatf("dr_valid %b dr_last %b, expected %b %b", dr_valid, dr_last, row.valid,
                     row.last));
      return;
    end
    if (!row.valid)
      return;
    rows_checked++;
    if (dr_data !== row.data) begin
      int shown;
      shown = 0;
      fail("dr_data differs from the row due");
      for (int i = 0; i < LANES && shown < 4; i++)
        if (dr_data[32*i +: 32] !== row.data[32*i +: 32]) begin
          $display("    lane %0d got %h expected %h", i, dr_data[32*i +: 32], row.data[32*i +: 32]);
          shown++;
        end
    end
  endfunction

  function automatic void check_err(longint n);
    if (err === 1'b1) begin
      bit matched;
      matched = 1'b0;
      foreach (err_due[i])
        if (!matched && !err_due[i].seen && n >= err_due[i].from && n <= err_due[i].to) begin
          err_due[i].seen = 1'b1;
          matched = 1'b1;
        end
      if (!matched)
        fail("err with no mismatched grant, or for more than one cycle");
    end else if (err !== 1'b0) begin
      fail("err unknown");
    end
    while (err_due.size() != 0 && err_due[0].to <= n) begin
      if (!err_due[0].seen)
        fail($sformatf("no err pulse for the mismatched grant at edge %0d", err_due[0].from - 1));
      void'(err_due.pop_front());
    end
  endfunction

  function automatic void check_bist();
    case (bist_phase)
      BIST_CLEAR:
        if (bist_busy !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 4'h0 || bist_sig !== 32'h0)
          fail($sformatf("BIST outputs not clear: busy %b done %b fail %b sig %h", bist_busy,
                         bist_done, bist_fail, bist_sig));
      BIST_DONE:
        if (bist_busy !== 1'b0 || bist_done !== 1'b1 || bist_fail !== 4'h0
            || bist_sig !== clean_sig)
          fail($sformatf("BIST result not held: busy %b done %b fail %b sig %h", bist_busy,
                         bist_done, bist_fail, bist_sig));
      default:
        if (bist_busy === 1'b1 && bist_done === 1'b1)
          fail("bist_busy and bist_done high together");
    endcase
  endfunction

  function automatic void check_outputs();
    longint n;
    n = edge_count;

    // First edge that samples rst_n low: the outputs still show the cycle
    // before it, and everything staged or due is dropped
    if (!rst_now && rst_prev) begin
      armed = 1'b1;
      while (due.size() != 0 && due[due.size() - 1].at >= n)
        void'(due.pop_back());
      err_due.delete();
      clear_staged();
      if (drain_end > n)
        drain_end = n;
      return;
    end
    if (!armed)
      return;

    // In reset
    if (!rst_prev) begin
      if ({dr_valid, dr_last, err, bist_busy, bist_done} !== 5'b0)
        fail($sformatf("in reset: dr_valid %b dr_last %b err %b bist_busy %b bist_done %b",
                       dr_valid, dr_last, err, bist_busy, bist_done));
      bist_phase = BIST_CLEAR;
      return;
    end

    check_drain(n);
    check_err(n);
    check_bist();
  endfunction

  // Clock and edge count

  task automatic run_clock();
    real high;
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    rst_prev = rst_now;
    rst_now = rst_n;
    if (edge_count > EDGE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d edges", EDGE_LIMIT));
      finish_run();
    end
  end

  // Driver. The tests queue commands without waiting. Once a cycle, after the
  // outputs are checked at the falling edge, the driver applies the commands
  // that take no time and then drives one cycle, which the next rising edge
  // samples. The reference model is updated as each input is driven.

  function automatic void quiet();
    rst_n = 1'b1;
    lw_valid = 1'b0;
    lw_prim = 1'(random_word());
    lw_word = 4'(random_word());
    lw_mask = 16'(random_word());
    lw_data = random_row();
    dr_grant = 1'b0;
    dr_vbase = 10'(random_word());
    bist_start = 1'b0;
  endfunction

  function automatic void drive_grant(bit [9:0] base);
    dr_grant = 1'b1;
    dr_vbase = base;
    expect_drain(edge_count + 1, base);
  endfunction

  // Earliest legal grant: 7 edges after the workgroup's last beat, and after the last dr_last
  function automatic longint tight_edge();
    longint sampled;
    sampled = drain_end + 1;
    if (wg_last_beat != 0 && wg_last_beat + GRANT_GAP > sampled)
      sampled = wg_last_beat + GRANT_GAP;
    return sampled;
  endfunction

  // Replaces a workgroup command by its beats and idle cycles
  function automatic void expand(command_t command);
    command_t cycles[$];
    shape_t   shape;
    int       count;
    shape = shapes.pop_front();
    for (int w = 0; w < WORDS; w++)
      word_target[w] = int'(shape.words[w]);
    plan_streams(shape.same, shape.np, shape.bad_percent, shape.empty_percent);
    add_word15(shape.word15);
    count = plan.size();
    if (shape.sent >= 0 && shape.sent < count)
      count = shape.sent;
    for (int i = 0; i < count; i++) begin
      command_t beat;
      beat = command;
      if (shape.gap_percent > 0 && chance(shape.gap_percent)) begin
        beat.kind = DO_IDLE;
        cycles.push_back(beat);
      end
      beat.kind = DO_BEAT;
      cycles.push_back(beat);
      ready.push_back(plan[i]);
    end
    for (int i = cycles.size() - 1; i >= 0; i--)
      commands.push_front(cycles[i]);
    plan.delete();
  endfunction

  // Applies the commands that take no time, and returns 0 at one that takes a cycle
  function automatic bit settle();
    command_t command;
    command = commands[0];
    case (command.kind)
      DO_WORKGROUP: begin
        void'(commands.pop_front());
        expand(command);
        return 1'b1;
      end
      DO_WAIT_DRAINED: begin
        if (edge_count < drain_end)
          return 1'b0;
        wg_last_beat = 0;
      end
      DO_WAIT_BIST: begin
        if (bist_busy === 1'b1)
          bist_seen_busy = 1'b1;
        bist_waited++;
        if (bist_waited <= BIST_LIMIT && !(bist_seen_busy && bist_busy === 1'b0))
          return 1'b0;
        if (!bist_seen_busy)
          fail("bist_busy never rose after bist_start");
        if (bist_busy !== 1'b0 || bist_done !== 1'b1)
          fail($sformatf("BIST not finished %0d cycles after bist_start: busy %b done %b",
                         bist_waited, bist_busy, bist_done));
        else if (bist_fail !== 4'h0 || bist_sig !== clean_sig)
          fail($sformatf("BIST on a clean partition gives fail %b signature %h, expected %h",
                         bist_fail, bist_sig, clean_sig));
        bist_phase = BIST_DONE;
      end
      DO_CHECK_BUSY: begin
        if (bist_busy !== 1'b1)
          fail("bist_busy low in mid-run");
      end
      default:
        return 1'b0;
    endcase
    void'(commands.pop_front());
    return 1'b1;
  endfunction

  function automatic void drive_cycle();
    command_t command;
    quiet();
    while (commands.size() != 0 && settle())
      ;
    if (commands.size() == 0)
      return;
    command = commands[0];
    case (command.kind)
      DO_BEAT: begin
        beat_t beat;
        beat = ready.pop_front();
        lw_valid = 1'b1;
        lw_prim = beat.prim;
        lw_word = beat.word;
        lw_mask = beat.mask;
        lw_data = beat.data;
        accept(beat);
        wg_last_beat = edge_count + 1;
      end
      DO_GRANT:
        drive_grant(random_base());
      DO_GRANT_TIGHT: begin
        if (edge_count + 1 < tight_edge() + command.extra)
          return;
        drive_grant(random_base());
      end
      DO_RESET: begin
        rst_n = 1'b0;
        dr_grant = command.grant;
        lw_valid = command.beats;
        wg_last_beat = 0;
      end
      DO_BIST: begin
        bist_start = 1'b1;
        bist_phase = BIST_RUN;
        bist_seen_busy = 1'b0;
        bist_waited = 0;
      end
      DO_WAIT_DRAINED, DO_WAIT_BIST:
        return;
      default:
        ;
    endcase
    void'(commands.pop_front());
  endfunction

  always @(negedge clk) begin
    check_outputs();
    drive_cycle();
  end

  // Command queue

  function automatic void queue(command_kind_t kind);
    command_t command;
    command.kind = kind;
    command.extra = 0;
    command.grant = 1'b0;
    command.beats = 1'b0;
    commands.push_back(command);
  endfunction

  function automatic void idle(int cycles);
    repeat (cycles)
      queue(DO_IDLE);
  endfunction

  function automatic void queue_shape(bit [WORDS-1:0][8:0] words, bit same, int np,
                                      int bad_percent, int empty_percent, int gap_percent,
                                      int word15, int sent);
    shape_t shape;
    shape.words = words;
    shape.same = same;
    shape.np = np;
    shape.bad_percent = bad_percent;
    shape.empty_percent = empty_percent;
    shape.gap_percent = gap_percent;
    shape.word15 = word15;
    shape.sent = sent;
    shapes.push_back(shape);
    queue(DO_WORKGROUP);
  endfunction

  // nv vertices whose 15 words share one sequence of lane counts, and np primitives
  function automatic void workgroup(int nv, int np, int gap_percent, int empty_percent);
    queue_shape({WORDS{9'(nv)}}, 1'b1, np, 15, empty_percent, gap_percent, 0, -1);
  endfunction

  // The first beats of a workgroup only
  function automatic void workgroup_cut(int nv, int np, int sent);
    queue_shape({WORDS{9'(nv)}}, 1'b1, np, 15, 5, 0, 0, sent);
  endfunction

  // Each word with its own total, for the error cases
  function automatic void workgroup_words(bit [WORDS-1:0][8:0] words, int np, int bad_percent,
                                          int gap_percent, int word15);
    queue_shape(words, 1'b0, np, bad_percent, 5, gap_percent, word15, -1);
  endfunction

  function automatic void grant_now();
    queue(DO_GRANT);
  endfunction

  function automatic void grant_after(int extra);
    queue(DO_GRANT_TIGHT);
    commands[commands.size() - 1].extra = extra;
  endfunction

  // Holds the inputs quiet until the edge that drives the last dr_last due
  function automatic void wait_drained();
    queue(DO_WAIT_DRAINED);
  endfunction

  // Reset for the given cycles, with dr_grant in its first, last or every low cycle
  function automatic void reset_partition(int cycles, bit grant_first, bit grant_last,
                                          bit grant_every, bit beats);
    for (int c = 0; c < cycles; c++) begin
      queue(DO_RESET);
      commands[commands.size() - 1].grant = grant_every || (grant_first && c == 0)
                                            || (grant_last && c == cycles - 1);
      commands[commands.size() - 1].beats = beats;
    end
  endfunction

  function automatic void run_bist();
    queue(DO_BIST);
    queue(DO_WAIT_BIST);
  endfunction

  // Workgroup plans

  // Lane counts of one stream's beats, adding up to total, with some empty beats
  function automatic void split(int stream, int total, int empty_percent);
    int left;
    piece_count[stream] = 0;
    left = total;
    while (left > 0 && piece_count[stream] < MAX_PIECES - 1) begin
      int lanes;
      if (chance(empty_percent))
        lanes = 0;
      else if (chance(40))
        lanes = (left < 16) ? left : 16;
      else
        lanes = random_range(1, (left < 16) ? left : 16);
      piece_lanes[stream][piece_count[stream]] = lanes;
      piece_count[stream]++;
      left -= lanes;
    end
  endfunction

  function automatic bit [7:0] random_index(int nv, int bad_percent);
    if (nv > 0 && !chance(bad_percent))
      return 8'(random_range(0, nv - 1));
    return 8'(random_range(0, 255));
  endfunction

  // Interleaves the streams' beats at random, each stream in its own order
  function automatic void build_plan(int bad_percent);
    int next_piece[STREAMS];
    int left;
    int nv;
    nv = word_target[0] < MAX_VERTICES ? word_target[0] : MAX_VERTICES;
    plan.delete();
    left = 0;
    for (int s = 0; s < STREAMS; s++) begin
      next_piece[s] = 0;
      left += piece_count[s];
    end
    while (left > 0) begin
      int stream;
      beat_t beat;
      int lanes;
      stream = random_range(0, STREAMS - 1);
      while (next_piece[stream] >= piece_count[stream])
        stream = (stream + 1) % STREAMS;
      lanes = piece_lanes[stream][next_piece[stream]];
      next_piece[stream]++;
      left--;
      beat.prim = (stream == PRIM);
      beat.word = beat.prim ? 4'(random_word()) : 4'(stream);
      beat.mask = random_mask(lanes);
      beat.data = random_row();
      if (beat.prim)
        for (int i = 0; i < LANES; i++)
          beat.data[32*i +: 24] = {random_index(nv, bad_percent), random_index(nv, bad_percent),
                                   random_index(nv, bad_percent)};
      plan.push_back(beat);
    end
  endfunction

  // Words with word_target lanes each, sharing word 0's lane counts where same is set
  function automatic void plan_streams(bit same, int np, int bad_percent, int empty_percent);
    for (int w = 0; w < WORDS; w++) begin
      if (same && w > 0) begin
        piece_count[w] = piece_count[0];
        for (int p = 0; p < piece_count[0]; p++)
          piece_lanes[w][p] = piece_lanes[0][p];
      end else begin
        split(w, word_target[w], empty_percent);
      end
    end
    split(PRIM, np, empty_percent);
    build_plan(bad_percent);
  endfunction

  // Word-15 vertex beats at random places in the plan
  function automatic void add_word15(int beats);
    repeat (beats) begin
      beat_t beat;
      beat.prim = 1'b0;
      beat.word = 4'd15;
      beat.mask = 16'(random_word());
      beat.data = random_row();
      plan.insert(random_range(0, plan.size()), beat);
    end
  endfunction

  function automatic bit [9:0] random_base();
    if (chance(30))
      return 10'(random_range(1000, 1023));
    return 10'(random_word());
  endfunction

  function automatic void workgroup_tight(int nv, int np);
    workgroup(nv, np, 0, 5);
    grant_after(0);
    wait_drained();
  endfunction

  // Tests

  function automatic void test_reset_grant();
    // Power-up reset, dr_grant in its last low cycle, a beat in the first cycle after it
    reset_partition(RESET_CYCLES, 1'b0, 1'b1, 1'b0, 1'b0);
    workgroup_tight(19, 9);
    idle(6);

    // A workgroup staged, then the same reset
    workgroup(37, 21, 20, 5);
    idle(3);
    reset_partition(RESET_CYCLES, 1'b0, 1'b1, 1'b0, 1'b0);
    idle(16);
    workgroup_tight(3, 40);

    // Longer reset with dr_grant in its first low cycle
    workgroup(60, 0, 0, 5);
    idle(8);
    reset_partition(12, 1'b1, 1'b0, 1'b0, 1'b0);
    idle(12);
    workgroup_tight(16, 16);

    // dr_grant and beats in every low cycle, then a beat in the first cycle after
    reset_partition(9, 1'b0, 1'b0, 1'b1, 1'b1);
    workgroup_tight(45, 70);

    // Reset in mid-drain, then a grant in the first cycle after it, which drains an empty workgroup
    workgroup(64, 40, 0, 5);
    grant_after(0);
    idle(FIRST_ROW + 10);
    reset_partition(RESET_CYCLES, 1'b0, 1'b1, 1'b0, 1'b0);
    grant_now();
    wait_drained();
    workgroup_tight(30, 5);

    // Reset in mid-beats with dr_grant in its first and last low cycles
    workgroup_cut(120, 100, 40);
    reset_partition(RESET_CYCLES, 1'b1, 1'b1, 1'b0, 1'b1);
    workgroup_tight(8, 3);

    // Long reset with dr_grant throughout, then an empty workgroup on its own
    reset_partition(20, 1'b0, 1'b0, 1'b1, 1'b0);
    idle(20);
    grant_now();
    wait_drained();
    idle(4);
    workgroup_tight(1, 1);

    // Reset in the cycle after a grant, with dr_grant in its last low cycle
    workgroup(16, 16, 0, 5);
    grant_after(0);
    reset_partition(RESET_CYCLES, 1'b0, 1'b1, 1'b0, 1'b0);
    idle(24);
  endfunction

  function automatic void test_grant_spacing();
    int shapes[14][2] = '{'{0, 1}, '{0, 16}, '{0, 17}, '{0, 256}, '{1, 0}, '{16, 0}, '{17, 0},
                          '{240, 0}, '{0, 0}, '{5, 3}, '{33, 50}, '{239, 255}, '{240, 256},
                          '{0, 0}};
    reset_partition(RESET_CYCLES, 1'b0, 1'b0, 1'b0, 1'b0);

    // Spaced out
    foreach (shapes[i]) begin
      workgroup_tight(shapes[i][0], shapes[i][1]);
      idle(random_range(1, 6));
    end

    // Back to back: the next workgroup's first beat in the cycle after dr_last
    foreach (shapes[i])
      workgroup_tight(shapes[i][0], shapes[i][1]);

    // Back to back in reverse, with gaps between the beats
    for (int i = $size(shapes) - 1; i >= 0; i--) begin
      workgroup(shapes[i][0], shapes[i][1], 25, 10);
      grant_after(0);
      wait_drained();
    end
  endfunction

  function automatic void test_errors();
    bit [WORDS-1:0][8:0] words;
    bit [WORDS-1:0][8:0] cases[4];
    int                  prims[4] = '{20, 0, 0, 270};
    int                  bad[4] = '{30, 0, 0, 20};
    int                  gaps[4] = '{10, 0, 0, 0};
    int                  word15[4] = '{4, 0, 0, 0};

    // Four cases: one word short of nv and one beyond it, word 0 short of the
    // rest, only word 0 empty (an empty drain), and 250 lanes a word with 270
    // primitives
    for (int w = 0; w < WORDS; w++) begin
      cases[0][w] = 9'(w == 4 ? 25 : (w == 11 ? 48 : 40));
      cases[1][w] = 9'(w == 0 ? 10 : 20);
      cases[2][w] = 9'(w == 0 ? 0 : 7);
      cases[3][w] = 9'd250;
    end

    reset_partition(RESET_CYCLES, 1'b0, 1'b0, 1'b0, 1'b0);
    for (int c = 0; c < 4; c++) begin
      workgroup_words(cases[c], prims[c], bad[c], gaps[c], word15[c]);
      grant_after(0);
      wait_drained();
    end

    // Word-15 beats alone, then with primitives
    words = '0;
    workgroup_words(words, 0, 0, 0, 5);
    grant_after(0);
    wait_drained();
    workgroup_words(words, 33, 0, 0, 3);
    grant_after(0);
    wait_drained();

    // Indices mostly out of range
    for (int w = 0; w < WORDS; w++)
      words[w] = 9'd9;
    workgroup_words(words, 64, 80, 0, 0);
    grant_after(0);
    wait_drained();
    idle(8);
  endfunction

  function automatic void test_bist();
    reset_partition(RESET_CYCLES, 1'b0, 1'b0, 1'b0, 1'b0);
    idle(4);
    run_bist();

    // A grant in the cycle after bist_done: an empty drain
    grant_now();
    wait_drained();

    // Staging after a run
    workgroup_tight(100, 80);
    workgroup_tight(16, 0);

    // A second run clears done, and the result holds through the next drains
    run_bist();
    workgroup_tight(240, 256);
    idle(4);

    // Reset in mid-run, with dr_grant in its last low cycle
    queue(DO_BIST);
    idle(300);
    queue(DO_CHECK_BUSY);
    reset_partition(RESET_CYCLES, 1'b0, 1'b1, 1'b0, 1'b0);
    idle(8);
    workgroup_tight(20, 20);
    run_bist();
    idle(8);
  endfunction

  // Random workgroups, spacings, resets and BIST runs, all legal
  function automatic void test_random();
    reset_partition(RESET_CYCLES + random_range(0, 4), 1'b0, chance(50), 1'b0, 1'b0);
    for (int n = 0; n < 40; n++) begin
      int nv;
      int np;
      int choice;
      nv = chance(20) ? 0 : (chance(30) ? MAX_VERTICES : random_range(1, MAX_VERTICES));
      np = chance(20) ? 0 : (chance(20) ? MAX_PRIMITIVES : random_range(1, MAX_PRIMITIVES));
      if (chance(20)) begin
        nv = nv % 40;
        np = np % 40;
      end
      choice = random_range(0, 99);

      if (choice < 10) begin
        // Reset in mid-beats
        workgroup_cut(nv, np, random_range(0, 60));
        reset_partition(random_range(RESET_CYCLES, RESET_CYCLES + 6), chance(50), chance(70),
                        chance(30), chance(50));
      end else if (choice < 20) begin
        // Reset in mid-drain or just after the grant
        workgroup(nv, np, random_range(0, 30), 8);
        grant_after(random_range(0, 3));
        idle(random_range(0, 30));
        reset_partition(random_range(RESET_CYCLES, RESET_CYCLES + 6), chance(50), chance(70),
                        chance(30), chance(50));
        if (chance(50)) begin
          grant_now();
          wait_drained();
        end
      end else begin
        workgroup(nv, np, chance(50) ? 0 : random_range(1, 40), 8);
        grant_after(chance(50) ? 0 : random_range(1, 8));
        wait_drained();
      end

      if (chance(8))
        run_bist();
      if (chance(50))
        idle(random_range(1, 10));
    end
    wait_drained();
    idle(8);
  endfunction

  // Run

  initial begin
    string text;
    clk_period = 0.943;
    if ($value$plusargs("period_ns=%s", text))
      clk_period = text.atoreal();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "grant_spacing";
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    random_state = 64'(seed) * 64'd1000003 + 64'(test_name.len()) + 64'h9E37_79B9_7F4A_7C15;
    repeat (8)
      void'(random_word());
    clean_sig = clean_signature();
    clear_staged();
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    case (test_name)
      "reset_grant":   test_reset_grant();
      "grant_spacing": test_grant_spacing();
      "errors":        test_errors();
      "bist":          test_bist();
      "random":        test_random();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    fork
      run_clock();
    join_none
    while (commands.size() != 0 || due.size() != 0 || err_due.size() != 0)
      @(negedge clk);
    @(negedge clk);
    finish_run();
  end

endmodule
