// PPM lane testbench

module ppmrx_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_DEPTH = 1 << 17;
  localparam int SYMBOL_DEPTH = 1 << 13;
  localparam int WINDOW_DEPTH = 1 << 17;
  localparam logic [63:0] EMPTY = '1;
  localparam int META_WORDS = 10;

  // Keep the window read bounds fixed, since the register file's SPI budget for a window read
  // rests on them: the interface's first acknowledge in cycle c + 5 and the specification's
  // 24 cycles.
  localparam int DIAG_FIRST = 5;
  localparam int DIAG_LIMIT = 24;
  localparam int MAX_ERRORS = 10;
  localparam logic [23:0] FREQ_RESET = 24'h800000;

  // Run settings
  string case_name = "nominal";
  string case_root = "tests/cases/lane/";
  string case_dir = "";
  real period_ns = 0.0;
  bit backpressure = 1'b0;
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;

  // Case files
  logic [31:0] meta [META_WORDS];
  logic [39:0] stim [STIM_DEPTH];
  logic [63:0] decision [SYMBOL_DEPTH];
  logic [63:0] loop_word [SYMBOL_DEPTH];
  logic [63:0] freeze_word [SYMBOL_DEPTH];
  logic [63:0] window_word [WINDOW_DEPTH];
  int first_entry [SYMBOL_DEPTH];
  int sample_count = 0;
  int decision_count = 0;
  int loop_count = 0;
  int freeze_count = 0;
  int window_count = 0;
  int window_symbols = 0;
  bit freeze_present = 1'b0;

  // Lane ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [3:0]  hit_flag = '0;
  logic [11:0] hit_fine = '0;
  logic [2:0]  cfg_k = 3'd4;
  logic [3:0]  cfg_kp = 4'd11;
  logic [3:0]  cfg_ki = 4'd6;
  logic        cfg_freeze = 1'b0;
  logic        cfg_slip_req = 1'b0;
  logic [5:0]  cfg_slip = '0;
  logic        dec_valid;
  logic [35:0] dec_slots;
  logic [2:0]  dec_k;
  logic        dec_erased;
  logic [1:0]  dec_seq;
  logic        dec_ready = 1'b0;
  logic        diag_req = 1'b0;
  logic [8:0]  diag_addr = '0;
  logic        diag_ack;
  logic [31:0] diag_data;
  logic        stat_window_done;
  logic        stat_nco_load;
  logic        stat_dec_lost;
  logic        stat_slip_done;
  logic        stat_slip_pending;
  logic        stat_frozen;
  logic [15:0] stat_freeze_symbol;
  logic [15:0] stat_symbol;
  logic [23:0] stat_freq;
  logic        scan_out;

  // Lane cycle: the number of the last edge counted from edge 0
  int cycle = -1;

  // Decision state
  int decisions_seen = 0;
  int next_decision = 0;
  int take_allowed = 0;
  bit lost [SYMBOL_DEPTH];
  int lost_count = 0;

  // Withhold dec_ready from the window done of symbol hold_start to that of hold_end
  localparam int HOLDS = 3;
  int hold_start [HOLDS] = '{40, 150, 250};
  int hold_end [HOLDS] = '{52, 153, 251};
  int hold_armed = -1;
  bit withholding = 1'b0;
  int withhold_first = 0;

  // Loop state
  int done_count = 0;
  int next_done = 0;
  int next_load = 0;
  int window_done_cycle [$];
  int loop_cycles_max = 0;
  int window_done_delay = 0;
  int nco_load_delay = 0;
  int decision_push_delay = 0;
  logic [23:0] freq_now = FREQ_RESET;
  logic [23:0] freq_before = FREQ_RESET;

  // Status state
  int freeze_shown_delay = 0;
  int symbol_shown_delay = 0;
  int frozen_entry = -1;
  int symbols_counted = 0;

  // Slip state
  int slip_pending_delay = 0;
  int slip_done_delay = 0;
  bit slip_waiting = 1'b0;
  int slip_target = 0;
  int slip_request_cycle = -100;
  int slip_done_cycle = 0;
  int slips_requested = 0;
  int slips_done = 0;

  // Window read state
  bit diag_busy = 1'b0;
  int diag_reads = 0;
  int frozen_reads = 0;
  int diag_request_cycle = 0;
  int diag_longest = 0;
  int diag_entry = 0;
  logic [31:0] diag_last = '0;
  bit diag_seen = 1'b0;
  int frozen_symbol = -1;
  int frozen_word = 0;

  ppmrx_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .hit_flag(hit_flag),
    .hit_fine(hit_fine),
    .cfg_k(cfg_k),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_freeze(cfg_freeze),
    .cfg_slip_req(cfg_slip_req),
    .cfg_slip(cfg_slip),
    .dec_valid(dec_valid),
    .dec_slots(dec_slots),
    .dec_k(dec_k),
    .dec_erased(dec_erased),
    .dec_seq(dec_seq),
    .dec_ready(dec_ready),
    .diag_req(diag_req),
    .diag_addr(diag_addr),
    .diag_ack(diag_ack),
    .diag_data(diag_data),
    .stat_window_done(stat_window_done),
    .stat_nco_load(stat_nco_load),
    .stat_dec_lost(stat_dec_lost),
    .stat_slip_done(stat_slip_done),
    .stat_slip_pending(stat_slip_pending),
    .stat_frozen(stat_frozen),
    .stat_freeze_symbol(stat_freeze_symbol),
    .stat_symbol(stat_symbol),
    .stat_freq(stat_freq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out)
  );

  // Record a failure
  task automatic fail(input string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Stop after a handful of failures
  always @(errors) begin
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  end

  function automatic int s_close(input int symbol);
    return int'(loop_word[symbol][63:32]);
  endfunction

  // Close and end samples of the symbols in freeze.hex, which lists one symbol more
  function automatic int status_close(input int entry);
    return int'(freeze_word[entry][63:32]);
  endfunction

  function automatic int status_end(input int entry);
    return int'(freeze_word[entry][63:32]) + int'(freeze_word[entry][31:24]);
  endfunction

  // Take one word of meta.hex, and fail a case without it
  bit meta_missing = 1'b0;

  task automatic meta_word(input int index, input string name, output int value);
    value = int'(meta[index]);
    if (meta[index] === '1) begin
      fail($sformatf("case %s: %smeta.hex has no %s in word %0d", case_name, case_dir, name,
                     index));
      meta_missing = 1'b1;
    end
  endtask

  // Load the case files
  task automatic load_case();
    case_dir = {case_root, case_name, "/"};
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = '0;
    end
    for (int i = 0; i < SYMBOL_DEPTH; i++) begin
      decision[i] = EMPTY;
      loop_word[i] = EMPTY;
      freeze_word[i] = EMPTY;
      first_entry[i] = -1;
      lost[i] = 1'b0;
    end
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      window_word[i] = EMPTY;
    end
    for (int i = 0; i < META_WORDS; i++) begin
      meta[i] = '1;
    end
    $readmemh({case_dir, "meta.hex"}, meta);
    $readmemh({case_dir, "stim.hex"}, stim);
    $readmemh({case_dir, "decisions.hex"}, decision);
    $readmemh({case_dir, "loop.hex"}, loop_word);
    $readmemh({case_dir, "freeze.hex"}, freeze_word);
    $readmemh({case_dir, "window.hex"}, window_word);
    sample_count = int'(meta[0]);
    decision_count = int'(meta[1]);

    // count entries up to the first unwritten one
    while (loop_count < SYMBOL_DEPTH && loop_word[loop_count] !== EMPTY) begin
      loop_count++;
    end
    while (freeze_count < SYMBOL_DEPTH && freeze_word[freeze_count] !== EMPTY) begin
      if (freeze_word[freeze_count][16]) begin
        freeze_present = 1'b1;
      end
      freeze_count++;
    end
    while (window_count < WINDOW_DEPTH && window_word[window_count] !== EMPTY) begin
      window_count++;
    end

    // index the window words by symbol
    for (int i = 0; i < window_count; i++) begin
      int symbol = int'(window_word[i][63:48]);
      if (symbol < SYMBOL_DEPTH && first_entry[symbol] < 0) begin
        first_entry[symbol] = i;
      end
      if (symbol + 1 > window_symbols) begin
        window_symbols = symbol + 1;
      end
    end

    if (sample_count == 0 || sample_count > STIM_DEPTH || decision_count == 0
        || decision_count > SYMBOL_DEPTH) begin
      fail($sformatf("case %s missing or out of range (%0d samples, %0d decisions)",
                     case_name, sample_count, decision_count));
      finish_run();
    end
    if (decision[decision_count - 1] === EMPTY || loop_count == 0 || window_count == 0) begin
      fail($sformatf("case %s: decisions.hex, loop.hex or window.hex is short", case_name));
      finish_run();
    end
    if (freeze_count != loop_count + 1
        || status_close(loop_count - 1) != s_close(loop_count - 1)) begin
      fail($sformatf("case %s: freeze.hex has %0d symbols, not the %0d of loop.hex and one more",
                     case_name, freeze_count, loop_count));
      finish_run();
    end
    $display("case %s: %0d samples, %0d decisions, %0d symbol ends, %0d window words",
             case_name, sample_count, decision_count, loop_count, window_count);

    // Take the strobe cycles after s_close from meta words 2 and 3 alone, and fail a case
    // without them, because a default would hold the bench to one release's loop schedule.
    window_done_delay = int'(meta[2]);
    nco_load_delay = int'(meta[3]);
    if (meta[2] === '1 || meta[3] === '1) begin
      fail($sformatf("case %s: %smeta.hex has no loop schedule in words 2 and 3", case_name,
                     case_dir));
      finish_run();
    end else if (window_done_delay <= 0 || nco_load_delay <= window_done_delay) begin
      fail($sformatf("case %s: loop schedule %0d and %0d out of range", case_name,
                     window_done_delay, nco_load_delay));
      finish_run();
    end else begin
      $display("case %s: window done at s_close + %0d, NCO load at s_close + %0d",
               case_name, window_done_delay, nco_load_delay);
    end

    // Take the decision push and the status cycles from words 4 to 8 in the same way
    meta_word(4, "decision push", decision_push_delay);
    meta_word(5, "freeze status cycle", freeze_shown_delay);
    meta_word(6, "symbol count cycle", symbol_shown_delay);
    meta_word(7, "slip pending cycle", slip_pending_delay);
    meta_word(8, "slip done cycle", slip_done_delay);
    if (meta_missing) begin
      finish_run();
    end else if (decision_push_delay <= window_done_delay
                 || decision_push_delay >= nco_load_delay) begin
      fail($sformatf("case %s: decision push at s_close + %0d, outside the loop from %0d to %0d",
                     case_name, decision_push_delay, window_done_delay, nco_load_delay));
      finish_run();
    end else if (freeze_shown_delay < 1 || symbol_shown_delay < 1 || slip_pending_delay < 1
                 || slip_done_delay < 1) begin
      fail($sformatf("case %s: status cycles %0d, %0d, %0d and %0d, below the output register",
                     case_name, freeze_shown_delay, symbol_shown_delay, slip_pending_delay,
                     slip_done_delay));
      finish_run();
    end else begin
      $display("case %s: decision push at s_close + %0d, freeze status at s_close + %0d",
               case_name, decision_push_delay, freeze_shown_delay);
      $display("case %s: symbol count at the end + %0d, slip pending at the request + %0d, %s",
               case_name, symbol_shown_delay, slip_pending_delay,
               $sformatf("slip done at the end + %0d", slip_done_delay));
    end
  endtask

  // Fail a run whose clock is not the one that the case was made for
  task automatic check_period();
    int case_period_ps;
    meta_word(9, "core_clk period", case_period_ps);
    if (meta_missing) begin
      finish_run();
    end else if (longint'(period_ns * 1000.0) != longint'(case_period_ps)) begin
      fail($sformatf("clock %.3f ns, but the case in %s is made for %0d ps", period_ns, case_dir,
                     case_period_ps));
      finish_run();
    end
  endtask

  // Clock
  initial begin
    wait (period_ns > 0.0);
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // Reset, run and finish
  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_root=%s", case_root));
    backpressure = $test$plusargs("backpressure");

    // The clock period has no default, because the bench serves both speed grades.
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      fail("no clock period given (+period_ns)");
      finish_run();
    end
    $display("lane bench: case %s%s, clock %.3f ns", case_name,
             backpressure ? " with backpressure" : "", period_ns);
    load_case();
    check_period();

    // Assert the reset after time 0, so that every simulator sees its falling edge
    #(period_ns * 0.25ns);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    $display("reset released at %.1f ns", $realtime);
    while (!(cycle >= sample_count + 64 && run_complete())) begin
      @(negedge clk);
    end
    reset_in_flight();
    finish_run();
  end

  // Stop a hung run
  initial begin
    int limit;
    wait (sample_count > 0);
    limit = sample_count + 4000;
    wait (cycle >= limit);
    fail($sformatf("watchdog: %0d of %0d decisions after %0d cycles",
                   decisions_seen + lost_count, decision_count, limit));
    finish_run();
  end

  // Work of one cycle, in a fixed order, until the closing resets take over
  bit closing = 1'b0;

  always @(negedge clk) begin
    if (!closing) begin
      run_cycle();
    end
  end

  task automatic run_cycle();
    check_idle();
    if (cycle >= 0) begin
      check_loop();
      check_lost();
      update_hold();
      take_decision();
      check_status();
      check_slip();
      serve_window_read();
    end
    drive_sample();
  endtask

  // Drive sample s after edge s-1
  task automatic drive_sample();
    logic [39:0] word;
    int next_sample;
    next_sample = cycle + 1;
    if (next_sample < sample_count) begin
      word = stim[next_sample];
      cfg_slip_req = word[39];
      cfg_slip = word[37:32];
      cfg_freeze = word[31];
      cfg_k = word[30:28];
      cfg_kp = word[27:24];
      cfg_ki = word[23:20];
      hit_flag = word[15:12];
      hit_fine = word[11:0];
    end else begin
      cfg_slip_req = 1'b0;
      hit_flag = '0;
      hit_fine = '0;
    end

    // Inputs that no flag qualifies carry random values, which the lane must ignore.
    if (!cfg_slip_req) begin
      cfg_slip = 6'($urandom_range(1, 63));
    end
    for (int p = 0; p < 4; p++) begin
      if (!hit_flag[p]) begin
        hit_fine[3 * p +: 3] = 3'($urandom_range(0, 7));
      end
    end
  endtask

  // Check reset state and unknown outputs
  task automatic check_idle();
    if (!rst_n && $realtime > period_ns * 1.0ns) begin
      if (dec_valid !== 1'b0 || diag_ack !== 1'b0 || stat_window_done !== 1'b0
          || stat_nco_load !== 1'b0 || stat_dec_lost !== 1'b0 || stat_slip_done !== 1'b0) begin
        fail("an output is not idle in reset");
      end
    end
    if (cycle >= 0) begin
      if ($isunknown({dec_valid, diag_ack, stat_window_done, stat_nco_load, stat_dec_lost,
                      stat_slip_done, stat_slip_pending, stat_frozen, stat_freeze_symbol,
                      stat_symbol, stat_freq})) begin
        fail("a status output is unknown after reset");
      end
      if (dec_valid === 1'b1 && $isunknown({dec_slots, dec_k, dec_erased, dec_seq})) begin
        fail("a decision field is unknown while dec_valid is high");
      end
    end
  endtask

  // Check the loop strobes and the frequency word
  task automatic check_loop();
    bit expect_done;
    bit expect_load;
    int distance;

    // window done strobe
    expect_done = next_done < loop_count && cycle == s_close(next_done) + window_done_delay;
    if (cycle <= s_close(loop_count - 1) + window_done_delay
        && stat_window_done !== expect_done) begin
      fail($sformatf("stat_window_done is %b, expected %b (symbol %0d closes at %0d)",
                     stat_window_done, expect_done, next_done, s_close(next_done)));
    end
    if (expect_done) begin
      next_done++;
    end
    if (stat_window_done === 1'b1) begin
      window_done_cycle.push_back(cycle);
      done_count++;
      if (done_count % 100 == 0) begin
        $display("cycle %0d: %0d symbols, %0d decisions, %0d window reads",
                 cycle, done_count, decisions_seen, diag_reads);
      end
    end

    // NCO load strobe
    expect_load = next_load < loop_count && cycle == s_close(next_load) + nco_load_delay;
    if (cycle <= s_close(loop_count - 1) + nco_load_delay && stat_nco_load !== expect_load) begin
      fail($sformatf("stat_nco_load is %b, expected %b (symbol %0d closes at %0d)",
                     stat_nco_load, expect_load, next_load, s_close(next_load)));
    end
    if (expect_load) begin
      freq_before = freq_now;
      freq_now = loop_word[next_load][23:0];
      next_load++;
    end
    if (stat_nco_load === 1'b1) begin
      if (window_done_cycle.size() == 0) begin
        fail("stat_nco_load without a window done before it");
      end else begin
        distance = cycle - window_done_cycle.pop_front();
        if (distance > loop_cycles_max) begin
          loop_cycles_max = distance;
        end
      end
    end

    // The port may show the new word one cycle after stat_nco_load.
    if (cycle <= s_close(loop_count - 1) + nco_load_delay + 30 && stat_freq !== freq_now
        && !(expect_load && stat_freq === freq_before)) begin
      fail($sformatf("stat_freq %h, expected %h", stat_freq, freq_now));
    end
  endtask

  // Map a lost strobe to the symbol whose decision is pushed in its cycle
  function automatic int symbol_deciding(input int at_cycle);
    for (int n = 0; n < loop_count; n++) begin
      if (s_close(n) + decision_push_delay == at_cycle) return n;
      if (s_close(n) + decision_push_delay > at_cycle) break;
    end
    return -1;
  endfunction

  // Check lost decisions against the withheld handshake
  task automatic check_lost();
    int symbol;
    if (stat_dec_lost !== 1'b1) return;
    symbol = symbol_deciding(cycle);
    if (symbol < 0) begin
      fail($sformatf("stat_dec_lost in a cycle without a decision push (s_close + %0d)",
                     decision_push_delay));
    end else if (!backpressure || !withholding) begin
      fail($sformatf("stat_dec_lost while decisions are taken, near symbol %0d", symbol));
    end else if (symbol < withhold_first + 2) begin
      fail($sformatf("decision of symbol %0d lost with fewer than two queued", symbol));
    end else if (symbol < SYMBOL_DEPTH) begin
      if (lost[symbol]) begin
        fail($sformatf("two lost strobes for symbol %0d", symbol));
      end
      if (symbol != withhold_first + 2 && !lost[symbol - 1]) begin
        fail($sformatf("lost decisions not contiguous at symbol %0d", symbol));
      end
      lost[symbol] = 1'b1;
      if (symbol < decision_count) begin
        lost_count++;
      end
      $display("cycle %0d: decision of symbol %0d lost", cycle, symbol);
    end
  endtask

  // Skip decisions known to be lost
  task automatic skip_lost();
    while (next_decision < decision_count && lost[next_decision]) begin
      next_decision++;
    end
  endtask

  // Withhold the handshake once the queue is empty
  task automatic update_hold();
    if (!backpressure) return;
    if (stat_window_done === 1'b1) begin
      for (int h = 0; h < HOLDS; h++) begin
        if (done_count == hold_start[h] + 1) begin
          hold_armed = h;
        end
        if (done_count == hold_end[h] + 1 && withholding) begin
          withholding = 1'b0;
          $display("cycle %0d: dec_ready released", cycle);
        end
      end
    end
    if (hold_armed >= 0 && dec_valid === 1'b0 && cycle >= take_allowed) begin
      skip_lost();
      withholding = 1'b1;
      withhold_first = next_decision;
      hold_armed = -1;
      $display("cycle %0d: dec_ready withheld from symbol %0d", cycle, withhold_first);
    end
  endtask

  // Take a decision as the demapper does
  task automatic take_decision();
    logic [63:0] expected;
    dec_ready = 1'b0;

    // A pulse while dec_valid is low must be ignored.
    if (dec_valid === 1'b0 && cycle >= take_allowed && $urandom_range(0, 15) == 0) begin
      dec_ready = 1'b1;
      take_allowed = cycle + 3;
      return;
    end
    if (dec_valid !== 1'b1 || cycle < take_allowed || withholding || hold_armed >= 0) return;
    if ($urandom_range(0, 2) == 0) return;
    skip_lost();
    if (next_decision < decision_count) begin
      expected = decision[next_decision];
      if (dec_slots !== expected[35:0] || dec_k !== expected[42:40]
          || dec_erased !== expected[36] || dec_seq !== expected[49:48]) begin
        fail($sformatf("symbol %0d: slots %h k %0d erased %0d seq %0d, expected slots %h k %0d erased %0d seq %0d",
                       next_decision, dec_slots, dec_k, dec_erased, dec_seq,
                       expected[35:0], expected[42:40], expected[36], expected[49:48]));
      end
      next_decision++;
      decisions_seen++;
    end
    dec_ready = 1'b1;
    take_allowed = cycle + 3;
  endtask

  // Check the freeze status and the symbol count in every cycle up to the last symbol listed
  task automatic check_status();
    logic [63:0] word;

    // settings shown from s_close + freeze_shown_delay, count from the end + symbol_shown_delay
    while (frozen_entry + 1 < freeze_count
           && cycle >= status_close(frozen_entry + 1) + freeze_shown_delay) begin
      frozen_entry++;
    end
    while (symbols_counted < freeze_count
           && cycle >= status_end(symbols_counted) + symbol_shown_delay) begin
      symbols_counted++;
    end

    if (frozen_entry >= 0 && cycle <= status_close(freeze_count - 1) + freeze_shown_delay) begin
      word = freeze_word[frozen_entry];
      if (stat_frozen !== word[16] || stat_freeze_symbol !== word[15:0]) begin
        fail($sformatf("after symbol %0d: stat_frozen %b freeze symbol %0d, expected %b and %0d",
                       frozen_entry, stat_frozen, stat_freeze_symbol, word[16], word[15:0]));
      end
    end
    if (cycle <= status_end(freeze_count - 1) + symbol_shown_delay
        && stat_symbol !== 16'(symbols_counted)) begin
      fail($sformatf("stat_symbol %0d, expected %0d", stat_symbol, symbols_counted));
    end
  endtask

  function automatic int first_close_from(input int sample);
    for (int n = 0; n < freeze_count; n++) begin
      if (status_close(n) >= sample) return n;
    end
    return -1;
  endfunction

  // Follow slip requests and check their strobes
  task automatic check_slip();
    logic [39:0] word;
    bit pending;

    // done strobe in its cycle after the slipped symbol's end
    if (stat_slip_done === 1'b1) begin
      slips_done++;
    end
    if (slip_waiting && cycle == slip_done_cycle) begin
      if (stat_slip_done !== 1'b1) begin
        fail($sformatf("no stat_slip_done after symbol %0d, which ends at %0d", slip_target,
                       status_end(slip_target)));
      end
      slip_waiting = 1'b0;
    end else if (stat_slip_done === 1'b1) begin
      if (slip_waiting) begin
        fail($sformatf("stat_slip_done for symbol %0d, which ends at %0d", slip_target,
                       status_end(slip_target)));
      end else begin
        fail("stat_slip_done without a slip request");
      end
    end

    // Take a request registered at this edge unless a slip waits. The lane ignores a request
    // up to the slipped symbol's end, so one in the cycle of the done strobe is taken.
    if (cycle < sample_count) begin
      word = stim[cycle];
      if (word[39] && word[37:32] != 0 && !slip_waiting) begin
        slip_target = first_close_from(cycle + 1);
        if (slip_target < 0) begin
          fail($sformatf("slip request at %0d after the last symbol listed", cycle));
        end else begin
          slip_waiting = 1'b1;
          slip_request_cycle = cycle;
          slip_done_cycle = status_end(slip_target) + slip_done_delay;
          slips_requested++;
        end
      end
    end

    // pending flag from the request until the done strobe
    pending = slip_waiting && cycle >= slip_request_cycle + slip_pending_delay;
    if (stat_slip_pending !== pending) begin
      fail(pending ? "stat_slip_pending low while a slip waits"
                   : "stat_slip_pending high with no slip waiting");
    end
  endtask

  // Find the window word of a symbol
  function automatic int entry_of(input int symbol, input int word);
    int first;
    if (symbol < 0 || symbol >= SYMBOL_DEPTH) return -1;
    first = first_entry[symbol];
    if (first < 0) return -1;
    for (int i = first; i < window_count && i < first + 16; i++) begin
      if (int'(window_word[i][43:40]) == word && int'(window_word[i][63:48]) == symbol) begin
        return i;
      end
    end
    return -1;
  endfunction

  // A word is stable when no symbol that can be written during the read reuses its place
  function automatic bit entry_stable(input int entry);
    logic [8:0] place;
    int symbol;
    place = {window_word[entry][32], window_word[entry][47:40]};
    symbol = int'(window_word[entry][63:48]);
    if (symbol > done_count - 2) return 1'b0;
    for (int i = entry + 1; i < window_count; i++) begin
      if ({window_word[i][32], window_word[i][47:40]} == place) begin
        return int'(window_word[i][63:48]) >= done_count + 2;
      end
    end
    return done_count + 2 < window_symbols;
  endfunction

  // Pick frozen symbols while frozen, else a recent symbol
  function automatic int pick_entry();
    int symbol;
    int entry;
    if (stat_frozen === 1'b1) begin
      if (frozen_symbol < 0 || frozen_word == 16) begin
        frozen_symbol = int'(stat_freeze_symbol) - int'($urandom_range(0, 29));
        frozen_word = 0;
      end
      entry = entry_of(frozen_symbol, frozen_word);
      frozen_word++;
      if (entry >= 0 && entry_stable(entry)) begin
        frozen_reads++;
        return entry;
      end
      return -1;
    end
    frozen_symbol = -1;
    symbol = done_count - 2 - int'($urandom_range(0, 24));
    entry = entry_of(symbol, int'($urandom_range(0, 15)));
    if (entry >= 0 && entry_stable(entry)) return entry;
    return -1;
  endfunction

  // Read window words and compare them with the case
  task automatic serve_window_read();
    logic [63:0] word;
    int took;
    diag_req = 1'b0;
    diag_addr = 9'($urandom_range(0, 511));

    // acknowledge
    if (diag_ack === 1'b1) begin
      if (!diag_busy) begin
        fail("diag_ack without a request");
      end else begin
        word = window_word[diag_entry];
        took = cycle - diag_request_cycle;
        if (took < DIAG_FIRST || took > DIAG_LIMIT) begin
          fail($sformatf("window read took %0d cycles", took));
        end
        if (took > diag_longest) begin
          diag_longest = took;
        end
        if (diag_data !== word[31:0]) begin
          fail($sformatf("window read of symbol %0d bank %0d address %h: %h, expected %h",
                         word[63:48], word[32], word[47:40], diag_data, word[31:0]));
        end
        diag_reads++;
      end
      diag_busy = 1'b0;
      diag_last = diag_data;
      diag_seen = 1'b1;
    end else begin
      if (diag_seen && diag_data !== diag_last) begin
        fail("diag_data changed without diag_ack");
      end
      if (diag_busy && cycle - diag_request_cycle > DIAG_LIMIT) begin
        fail("window read not acknowledged");
        diag_busy = 1'b0;
      end
    end

    // A second pulse while the first read is outstanding must be ignored.
    if (diag_busy && cycle == diag_request_cycle + 1 && diag_reads % 8 == 3) begin
      diag_req = 1'b1;
      diag_addr = ~diag_addr;
    end else if (!diag_busy && diag_ack !== 1'b1 && done_count >= 3
                 && done_count + 2 < window_symbols && $urandom_range(0, 3) == 0) begin
      diag_entry = pick_entry();
      if (diag_entry >= 0) begin
        word = window_word[diag_entry];
        diag_addr = {word[32], word[47:40]};
        diag_req = 1'b1;
        diag_busy = 1'b1;
        diag_request_cycle = cycle;
      end else begin
        diag_entry = 0;
      end
    end
  endtask

  // Check every output against its reset value while rst_n is low
  task automatic check_reset_values(input string moment);
    if (dec_valid !== 1'b0 || diag_ack !== 1'b0 || stat_window_done !== 1'b0
        || stat_nco_load !== 1'b0 || stat_dec_lost !== 1'b0 || stat_slip_done !== 1'b0
        || stat_slip_pending !== 1'b0 || stat_frozen !== 1'b0 || stat_freeze_symbol !== 16'd0
        || stat_symbol !== 16'd0 || stat_freq !== FREQ_RESET) begin
      fail($sformatf("%s: outputs not at their reset values", moment));
    end
  endtask

  // Pulse rst_n for a quarter period, starting an eighth of a period from now. The call must lie
  // early in the high phase of clk, so that the pulse ends before the falling edge.
  task automatic reset_pulse(input string moment);
    #(period_ns * 0.125ns);
    rst_n = 1'b0;
    #(period_ns * 0.125ns);
    check_reset_values(moment);
    #(period_ns * 0.125ns);
    rst_n = 1'b1;
  endtask

  // Watch diag_ack for a number of cycles, count its pulses and note the cycle of the first
  task automatic count_acknowledges(input int cycles, output int pulses, output int first);
    pulses = 0;
    first = 0;
    for (int i = 1; i <= cycles; i++) begin
      @(negedge clk);
      if (diag_ack === 1'b1) begin
        pulses++;
        if (first == 0) begin
          first = i;
        end
      end
    end
  endtask

  // Reset the lane in the middle of a window read, once in the cycle after the request and once
  // in the cycle of its acknowledge, and again before a read in the first cycle after reset
  task automatic reset_in_flight();
    int pulses;
    int first;
    int waited;
    closing = 1'b1;
    hit_flag = '0;
    cfg_slip_req = 1'b0;
    dec_ready = 1'b0;
    $display("cycle %0d: resets during window reads", cycle);

    // reset just after the lane has registered a request
    @(negedge clk);
    diag_addr = 9'h0A5;
    diag_req = 1'b1;
    @(posedge clk);
    #(period_ns * 0.0625ns);
    diag_req = 1'b0;
    reset_pulse("reset after a window read request");
    count_acknowledges(40, pulses, first);
    if (pulses != 0) begin
      fail($sformatf("%0d window read acknowledges after a reset that followed the request",
                     pulses));
    end

    // reset in the cycle of the acknowledge
    @(negedge clk);
    diag_addr = 9'h15A;
    diag_req = 1'b1;
    @(negedge clk);
    diag_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      #(period_ns * 0.0625ns);
      waited++;
    end while (diag_ack !== 1'b1 && waited < 40);
    if (diag_ack !== 1'b1) begin
      fail("window read not acknowledged before the reset");
    end
    reset_pulse("reset in the cycle of a window read acknowledge");
    count_acknowledges(40, pulses, first);
    if (pulses != 0) begin
      fail($sformatf("%0d window read acknowledges after a reset in the acknowledge cycle",
                     pulses));
    end

    // read in the first cycle after a reset
    @(posedge clk);
    reset_pulse("reset before a read in its first cycle");
    @(negedge clk);
    diag_addr = 9'h1F0;
    diag_req = 1'b1;
    @(negedge clk);
    diag_req = 1'b0;
    count_acknowledges(DIAG_LIMIT, pulses, first);
    if (pulses != 1) begin
      fail($sformatf("%0d acknowledges of a window read in the first cycle after reset", pulses));
    end else if (first + 1 < DIAG_FIRST || first + 1 > DIAG_LIMIT) begin
      fail($sformatf("window read in the first cycle after reset took %0d cycles", first + 1));
    end
  endtask

  function automatic bit run_complete();
    return decisions_seen + lost_count >= decision_count && !diag_busy;
  endfunction

  // Report and stop
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      if (next_done < loop_count) begin
        fail($sformatf("%0d of %0d window done strobes", next_done, loop_count));
      end
      if (diag_reads < 20) begin
        fail($sformatf("only %0d window reads", diag_reads));
      end
      if (freeze_present && frozen_reads < 16) begin
        fail($sformatf("only %0d reads of frozen symbols", frozen_reads));
      end
      if (backpressure && lost_count == 0) begin
        fail("no decision was lost with dec_ready withheld");
      end
      if (slips_done != slips_requested) begin
        fail($sformatf("%0d slips done, %0d requested", slips_done, slips_requested));
      end
    end
    $display("decisions %0d, lost %0d, window reads %0d (%0d frozen, longest %0d cycles), %s",
             decisions_seen, lost_count, diag_reads, frozen_reads, diag_longest,
             $sformatf("slips %0d", slips_done));
    $display("FIGURE loop_cycles %0d", loop_cycles_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
  endtask

endmodule
