// PPM receiver chip testbench

module ppmrx_chip_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int SEGMENT_DEPTH = 1 << 14;
  localparam int WINDOW_DEPTH = 1 << 18;
  localparam int SENT_DEPTH = 1 << 13;
  localparam int MAX_ERRORS = 10;
  localparam int WATCHDOG_SYMBOLS = 1600;
  localparam realtime SPI_HALF = 20ns;
  localparam realtime SPI_GAP = 60ns;
  localparam longint PULSE_PS = 1000;

  // 64 bits, the half period before spi_cs_n rises and the gap
  localparam realtime FRAME_TIME = 129 * SPI_HALF + SPI_GAP;

  // A busy register must answer within this many core cycles of retries, 40 frames at 7.5 ns.
  localparam int BUSY_CYCLES = 14080;

  // A request toggle that changes 2 ns after core_clk edge E is first sampled at E + 1, and
  // the register file carries the access out at E + 4.
  localparam int ACCESS_EDGES = 4;

  // Registers
  localparam logic [14:0] REG_ID = 15'h0000;
  localparam logic [14:0] REG_CONTROL = 15'h0001;
  localparam logic [14:0] REG_SYMBOL_K = 15'h0002;
  localparam logic [14:0] REG_LOOP_GAIN = 15'h0003;
  localparam logic [14:0] REG_FREEZE = 15'h0004;
  localparam logic [14:0] REG_STATUS = 15'h0005;
  localparam logic [14:0] REG_EVENTS = 15'h0006;
  localparam logic [14:0] REG_IRQ_ENABLE = 15'h0007;
  localparam logic [14:0] REG_FE_CONFIG = 15'h0008;
  localparam logic [14:0] REG_FIFO_LEVEL = 15'h0009;
  localparam logic [14:0] REG_LANE_ENABLE = 15'h000A;
  localparam logic [14:0] REG_REVISION = 15'h000B;
  localparam logic [14:0] REG_UNUSED = 15'h0100;
  localparam int LANE_STATUS = 0;
  localparam int LANE_SYMBOL = 1;
  localparam int LANE_FREEZE_SYM = 2;
  localparam int LANE_FREQ = 3;
  localparam int LANE_SLIP = 4;

  // Release 2.1's chip, which its four-word release file describes
  localparam logic [31:0] RELEASE_2_1_ID = 32'h50504D31;
  localparam int RELEASE_2_1_DEPTH = 256;
  localparam logic [15:0] FE_CONFIG_RESET = 16'h00F0;
  localparam logic [3:0] LANE_ENABLE_RESET = 4'hF;

  // Status byte flags
  localparam int DONE = 0;
  localparam int BUSY = 1;

  // Run settings
  string case_name = "workload";
  string case_dir = "";
  string case_root = "tests/cases/chip/";
  real core_period_ns = 0.0;
  real functional_period_ns = 0.0;
  real out_period_ns = 10.0;
  logic [31:0] expected_revision = '0;
  int expected_loop_latency = 0;
  int loss_edge = 0;
  logic [31:0] chip_id = RELEASE_2_1_ID;
  int fifo_depth = RELEASE_2_1_DEPTH;
  int overflow_point = RELEASE_2_1_DEPTH;
  logic [31:0] level_mask = 32'h1FF;
  bit release_2_1 = 1'b1;
  bit settings_read = 1'b0;
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;
  realtime deadline = 0;

  // Pads
  logic       core_clk = 1'b0;
  logic       out_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       out_ready = 1'b1;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b0;
  logic       spi_mosi = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [15:0] det;
  wire [7:0]  out_data;
  wire        out_valid;
  wire        out_last;
  wire        out_clk_fwd;
  wire        spi_miso;
  wire        spi_irq;
  wire [1:0]  status;
  wire [3:0]  scan_out;

  // Detector pulses
  logic [15:0] det_drive = '0;
  int unsigned stream_generation = 0;
  longint pixel_times [16][$];

  assign det = det_drive;

  ppmrx_chip dut (
    .det(det),
    .core_clk(core_clk),
    .out_clk(out_clk),
    .rst_n(rst_n),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_clk_fwd(out_clk_fwd),
    .out_ready(out_ready),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_irq(spi_irq),
    .status(status),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Segment data
  int segment = -1;
  int segment_k = 4;
  int record_bits = 19;
  logic [31:0] meta [8];
  logic [31:0] record_word [SEGMENT_DEPTH];
  int lane_first [LANES];
  int lane_count [LANES];
  logic [63:0] load_buffer [WINDOW_DEPTH];
  logic [31:0] window_data [longint];
  logic [26:0] sent_index [LANES][SENT_DEPTH];
  int sent_count [LANES];
  realtime segment_start = 0;

  // LANE_ENABLE writes of the enable cases
  localparam int ENABLE_DEPTH = 16;
  bit enable_case = 1'b0;
  logic [63:0] enable_entry [ENABLE_DEPTH];
  int enable_count = 0;
  bit lane_closed [LANES];
  bit records_forbidden = 1'b0;

  // Record checking per lane
  int record_pointer [LANES];
  int records_seen [LANES];
  int records_skipped [LANES];
  logic [1:0] last_seq [LANES];
  bit seq_valid [LANES];
  bit gap_allowed [LANES];
  bit resume_pending [LANES];
  int aligned_from [LANES];
  int before_slip [LANES];
  int sent_offset [LANES];
  bit sent_offset_known [LANES];
  int sent_matched [LANES];
  int records_total = 0;
  int records_started = 0;
  int records_checked = 0;
  logic [31:0] received [LANES][SEGMENT_DEPTH];

  // Output bus state
  logic [31:0] assembling = '0;
  int byte_index = 0;
  realtime record_start = 0;
  realtime first_byte_time = -1;
  realtime last_byte_time = 0;
  int bytes_after_ready_fall = 0;
  bit output_held = 1'b0;
  bit output_checks = 1'b0;
  bit output_resetting = 1'b0;
  realtime reset_fall_time = 0;
  realtime reset_rise_time = 0;

  // Bytes seen in mode shift with scan_en low
  bit capture_counting = 1'b0;
  int capture_bytes = 0;

  // Interrupt and SPI state
  bit irq_allowed = 1'b0;
  int frames = 0;
  bit in_shift = 1'b0;

  // Loops over SPI accesses run to these variables so that the compiler does not unroll them.
  int lane_limit = LANES;
  int word_limit = 16;
  int poll_limit = 10;
  int slot_limit = 64;
  int busy_limit = 0;

  // Record a failure
  task automatic fail(input string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %0.1f ns: %s", $realtime, text);
    end
  endtask

  // Stop after a handful of failures
  always @(errors) begin
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  end

  // Clocks. A held core_clk finishes its high phase and then stays low.
  bit core_clk_held = 1'b0;

  initial begin
    wait (settings_read);
    forever begin
      #(core_period_ns * 0.5ns);
      if (core_clk || !core_clk_held) begin
        core_clk = ~core_clk;
      end
    end
  end

  // Raise spi_cs_n after time 0, so that the frame logic sees its reset edge
  initial begin
    #(2ns);
    spi_cs_n = 1'b1;
  end

  // Start out_clk off the core clock's grid, as the two are asynchronous. A run can stretch
  // one low phase to move out_clk against core_clk, as two free-running clocks drift.
  realtime out_clk_drift = 0;

  initial begin
    #(1.37ns);
    forever begin
      #(out_period_ns * 0.5ns);
      out_clk = ~out_clk;
      if (!out_clk && out_clk_drift > 0) begin
        #(out_clk_drift);
        out_clk_drift = 0;
      end
    end
  end

  // Case files

  function automatic int bits_per_record(input int k);
    longint combinations;
    int bits;
    combinations = 1;
    for (int i = 0; i < k; i++) begin
      combinations = combinations * (64 - i) / (i + 1);
    end
    bits = 0;
    while ((longint'(1) << (bits + 1)) <= combinations) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic longint window_key(input int lane, input int symbol, input int word);
    return (longint'(lane) << 24) | (longint'(symbol) << 4) | longint'(word);
  endfunction

  // Load a segment's expected records, windows and sent symbols
  task automatic load_segment(input int number);
    int count;
    int lane;
    int symbol;
    for (int i = 0; i < 8; i++) begin
      meta[i] = '0;
    end
    for (int i = 0; i < SEGMENT_DEPTH; i++) begin
      record_word[i] = 'x;
    end
    $readmemh($sformatf("%smeta_%0d.hex", case_dir, number), meta);
    count = int'(meta[1]);
    if (meta[0] == 0 || count == 0 || count > SEGMENT_DEPTH) begin
      fail($sformatf("case %s segment %0d missing or out of range", case_name, number));
      finish_run();
    end
    $readmemh($sformatf("%srecords_%0d.hex", case_dir, number), record_word, 0, count - 1);
    segment_k = meta[2] != 0 ? int'(meta[2]) : 4;
    record_bits = bits_per_record(segment_k);

    // split the records by lane
    for (int l = 0; l < LANES; l++) begin
      lane_first[l] = 0;
      lane_count[l] = 0;
    end
    for (int i = count - 1; i >= 0; i--) begin
      lane = int'(record_word[i][31:30]);
      lane_first[lane] = i;
      lane_count[lane]++;
    end

    // windows by lane, symbol and word
    window_data.delete();
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      load_buffer[i] = '1;
    end
    $readmemh($sformatf("%swindows_%0d.hex", case_dir, number), load_buffer);
    for (int i = 0; i < WINDOW_DEPTH && load_buffer[i] !== '1; i++) begin
      window_data[window_key(int'(load_buffer[i][57:56]), int'(load_buffer[i][55:40]),
                             int'(load_buffer[i][35:32]))] = load_buffer[i][31:0];
    end

    // transmitted patterns by lane and stream symbol
    for (int i = 0; i < WINDOW_DEPTH && i < LANES * SENT_DEPTH; i++) begin
      load_buffer[i] = '1;
    end
    for (int l = 0; l < LANES; l++) begin
      sent_count[l] = 0;
    end
    $readmemh($sformatf("%ssent_%0d.hex", case_dir, number), load_buffer);
    for (int i = 0; i < LANES * SENT_DEPTH && load_buffer[i] !== '1; i++) begin
      lane = int'(load_buffer[i][57:56]);
      symbol = int'(load_buffer[i][55:40]);
      if (symbol < SENT_DEPTH) begin
        sent_index[lane][symbol] = load_buffer[i][26:0];
        if (symbol + 1 > sent_count[lane]) begin
          sent_count[lane] = symbol + 1;
        end
      end
    end

    $display("segment %0d: %0d photons, %0d records (%0d %0d %0d %0d by lane), k %0d, %0d window words",
             number, meta[0], count, lane_count[0], lane_count[1], lane_count[2], lane_count[3],
             segment_k, window_data.num());
    if (enable_case) begin
      load_enables(number);
    end
  endtask

  // Load the LANE_ENABLE writes of a segment, the first of which holds the mask at edge 0
  task automatic load_enables(input int number);
    logic [3:0] last_mask;
    for (int i = 0; i < ENABLE_DEPTH; i++) begin
      enable_entry[i] = '1;
    end
    $readmemh($sformatf("%senables_%0d.hex", case_dir, number), enable_entry);
    enable_count = 0;
    while (enable_count < ENABLE_DEPTH && enable_entry[enable_count] !== '1) begin
      enable_count++;
    end
    if (enable_count == 0) begin
      fail($sformatf("case %s segment %0d has no LANE_ENABLE list", case_name, number));
      finish_run();
    end
    last_mask = enable_entry[enable_count - 1][19:16];
    for (int l = 0; l < LANES; l++) begin
      lane_closed[l] = !last_mask[l];
    end
    $display("segment %0d: %0d LANE_ENABLE writes, mask %h at edge 0 and %h at the end", number,
             enable_count - 1, enable_entry[0][19:16], last_mask);
  endtask

  function automatic int k_of_segment(input int number);
    logic [31:0] words [8];
    for (int i = 0; i < 8; i++) begin
      words[i] = '0;
    end
    $readmemh($sformatf("%smeta_%0d.hex", case_dir, number), words);
    return words[2] != 0 ? int'(words[2]) : 4;
  endfunction

  // Start a segment at the next core_clk edge, which must be the lanes' edge 0
  task automatic begin_segment(input int number);
    int photons;
    load_segment(number);
    photons = int'(meta[0]);
    segment = number;
    for (int l = 0; l < LANES; l++) begin
      record_pointer[l] = 0;
      records_seen[l] = 0;
      records_skipped[l] = 0;
      seq_valid[l] = 1'b0;
      gap_allowed[l] = 1'b0;
      resume_pending[l] = 1'b0;
      aligned_from[l] = -1;
      before_slip[l] = -1;
      sent_offset_known[l] = 1'b0;
      sent_matched[l] = 0;
    end
    segment_start = $realtime + core_period_ns * 0.5ns;
    start_stream($sformatf("%sphotons_%0d.hex", case_dir, number), photons, segment_start);
    deadline = segment_start
             + (photon_stream_pkg::photon[photons - 1][43:0] * 1ps) + symbol_span(WATCHDOG_SYMBOLS);
    $display("%0.1f ns: segment %0d starts at the next edge", $realtime, number);
  endtask

  // Photon streams

  // Load a segment's photons and pulse each pixel's pad from origin on
  task automatic start_stream(input string path, input int unsigned count, input realtime origin);
    int pixel;
    longint time_ps;
    stop_stream();
    $readmemh(path, photon_stream_pkg::photon);
    photon_stream_pkg::photon_count = count;

    // Two photons of a pixel less than 2 ps apart lie in one macro cycle, since no photon
    // lies on a core_clk edge, so the later one is left out.
    for (int p = 0; p < 16; p++) begin
      pixel_times[p].delete();
    end
    for (int i = 0; i < int'(count); i++) begin
      pixel = int'(photon_stream_pkg::photon[i][47:44]);
      time_ps = longint'(photon_stream_pkg::photon[i][43:0]);
      if (pixel_times[pixel].size() == 0 || time_ps - pixel_times[pixel][$] >= 2) begin
        pixel_times[pixel].push_back(time_ps);
      end
    end

    for (int p = 0; p < 16; p++) begin
      automatic int pixel_number = p;
      fork
        drive_pixel(pixel_number, stream_generation, origin);
      join_none
    end
  endtask

  // Each photon is a pulse of PULSE_PS, cut to half the gap when the pixel's next photon
  // comes sooner, so that every photon gives the front end a rising edge.
  task automatic drive_pixel(input int pixel, input int unsigned generation,
                             input realtime origin);
    longint rise_ps;
    longint width_ps;
    for (int i = 0; i < pixel_times[pixel].size(); i++) begin
      rise_ps = pixel_times[pixel][i];
      width_ps = PULSE_PS;
      if (i + 1 < pixel_times[pixel].size()) begin
        if ((pixel_times[pixel][i + 1] - rise_ps) / 2 < width_ps) begin
          width_ps = (pixel_times[pixel][i + 1] - rise_ps) / 2;
        end
      end
      if (origin + rise_ps * 1ps > $realtime) begin
        #(origin + rise_ps * 1ps - $realtime);
      end
      if (generation != stream_generation) return;
      det_drive[pixel] = 1'b1;
      #(width_ps * 1ps);
      if (generation != stream_generation) return;
      det_drive[pixel] = 1'b0;
    end
  endtask

  // Stop every pixel's pulses
  task automatic stop_stream();
    stream_generation++;
    det_drive = '0;
  endtask

  // Resets

  // Release rst_n between edges and start a segment at the fourth edge after it
  task automatic release_pin_reset(input int number);
    @(negedge core_clk);
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    $display("%0.1f ns: rst_n released", $realtime);
    fork
      begin
        repeat (3) @(posedge core_clk);
        @(negedge core_clk);
        begin_segment(number);
      end
      check_configuration_write();
    join_none
  endtask

  task automatic assert_pin_reset();
    @(negedge core_clk);
    #(1.1ns);
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    byte_index = 0;
    stop_stream();
    $display("%0.1f ns: rst_n asserted", $realtime);
  endtask

  // Check that the reset configuration reaches the macro after every reset
  task automatic check_configuration_write();
    int writes_before;
    writes_before = photon_stream_pkg::fe_config_writes;
    repeat (200) @(posedge core_clk);
    if (photon_stream_pkg::fe_config_writes == writes_before) begin
      fail("no configuration write to the macro after rst_n");
    end else if (photon_stream_pkg::fe_config !== FE_CONFIG_RESET) begin
      fail($sformatf("macro holds %h after rst_n, expected %h",
                     photon_stream_pkg::fe_config, FE_CONFIG_RESET));
    end
  endtask

  // Assert the core soft reset and stop the segment's photons with it
  task automatic assert_core_reset();
    write_done(REG_CONTROL, 32'h1, "CONTROL core reset");
    stop_stream();
    expect_read(REG_FIFO_LEVEL, 32'h0, level_mask, "FIFO_LEVEL in core reset");
  endtask

  // Start the next segment at the first edge that samples status[1] high
  task automatic start_when_ready(input int number);
    do begin
      @(negedge core_clk);
    end while (status[1] !== 1'b1);
    begin_segment(number);
  endtask

  // SPI host

  // SPI host requests
  bit host_pending = 1'b0;
  bit host_raw = 1'b0;
  bit host_write = 1'b0;
  bit host_retry = 1'b0;
  bit host_check_flags = 1'b0;
  int host_bits = 64;
  logic [14:0] host_address = '0;
  logic [31:0] host_data = '0;
  logic [2:0] host_flags_expected = '0;
  logic [31:0] host_expected = '0;
  logic [31:0] host_mask = '0;
  string host_name = "";
  logic [63:0] host_mosi_word = '0;
  logic [63:0] host_miso_word = '0;
  logic [7:0] host_flags = '0;
  logic [31:0] host_read_data = '0;

  // An access may aim its request edge (spi_sck edge 15 of a read, 47 of a write or of a
  // raw frame) at a given time, which the host reaches by stretching the low phase of
  // spi_sck before that edge.
  realtime host_request_time = 0;
  realtime host_stretch = 0;
  bit host_late = 1'b0;

  // Post a request and wait for the host process to serve it
  task automatic host_request(input bit write, input logic [14:0] address, input logic [31:0] data,
                              input bit retry, input bit check_flags, input logic [2:0] flags,
                              input logic [31:0] expected, input logic [31:0] mask,
                              input string name);
    host_raw = 1'b0;
    host_write = write;
    host_address = address;
    host_data = data;
    host_retry = retry;
    host_check_flags = check_flags;
    host_flags_expected = flags;
    host_expected = expected;
    host_mask = mask;
    host_name = name;
    host_bits = 64;
    host_pending = 1'b1;
    wait (!host_pending);
  endtask

  // Shift a frame, or its first bits, and check nothing
  task automatic spi_shift(input logic [63:0] mosi_word, input int bits);
    host_raw = 1'b1;
    host_mosi_word = mosi_word;
    host_bits = bits;
    host_pending = 1'b1;
    wait (!host_pending);
  endtask

  // Shift one frame and return its status and data
  task automatic spi_access(input bit write, input logic [14:0] address, input logic [31:0] data,
                            output logic [7:0] flags, output logic [31:0] read_data);
    host_request(write, address, data, 1'b0, 1'b0, 3'b000, '0, '0, "");
    flags = host_flags;
    read_data = host_read_data;
  endtask

  // Read, repeating while busy
  task automatic reg_read(input logic [14:0] address, output logic [31:0] data,
                          output logic [7:0] flags);
    host_request(1'b0, address, '0, 1'b1, 1'b0, 3'b000, '0, '0, "");
    flags = host_flags;
    data = host_read_data;
  endtask

  // Read and compare the bits under mask
  task automatic expect_read(input logic [14:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string name);
    host_request(1'b0, address, '0, 1'b1, 1'b1, 3'b001, expected, mask, name);
  endtask

  task automatic read_value(input logic [14:0] address, output logic [31:0] data,
                            input string name);
    host_request(1'b0, address, '0, 1'b1, 1'b1, 3'b001, '0, '0, name);
    data = host_read_data;
  endtask

  // Write, repeating while busy, and expect done
  task automatic write_done(input logic [14:0] address, input logic [31:0] data,
                            input string name);
    host_request(1'b1, address, data, 1'b1, 1'b1, 3'b001, '0, '0, name);
  endtask

  // Access once and compare the status flags
  task automatic write_status(input logic [14:0] address, input logic [31:0] data,
                              input logic [2:0] flags, input string name);
    host_request(1'b1, address, data, 1'b0, 1'b1, flags, '0, '0, name);
  endtask

  task automatic read_status(input logic [14:0] address, input logic [2:0] flags,
                             input string name);
    host_request(1'b0, address, '0, 1'b0, 1'b1, flags, '0, '0, name);
  endtask

  // Serve requests one at a time
  initial begin
    forever begin
      wait (host_pending);
      if (host_raw) begin
        shift_frame();
      end else begin
        serve_access();
      end
      host_pending = 1'b0;
    end
  end

  // Shift in mode 0, most significant bit first, sampling spi_miso before each rising edge
  task automatic shift_frame();
    int request_bit;
    request_bit = (host_raw || host_write) ? 47 : 15;
    host_miso_word = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < host_bits; i++) begin
      spi_mosi = host_mosi_word[63 - i];
      #(SPI_HALF);
      host_miso_word[63 - i] = spi_miso;
      // A request time from a period such as 6.666 ns can lie a fraction of the 1 ps precision
      // before the edge that the simulator places for it, which is not late.
      if (i == request_bit && host_request_time > 0) begin
        if (host_request_time > $realtime - 0.5ps) begin
          host_stretch = host_request_time > $realtime ? host_request_time - $realtime : 0;
          #(host_stretch);
        end else begin
          host_late = 1'b1;
        end
      end
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP);
  endtask

  task automatic serve_access();
    string kind;
    kind = host_write ? "write" : "read";
    host_mosi_word = host_write ? {1'b0, host_address, host_data, 16'h0000}
                                : {1'b1, host_address, 48'h0};
    for (int attempt = 0; attempt < busy_limit; attempt++) begin
      shift_frame();
      frames++;

      // check that spi_miso is low outside the status and data fields
      if (host_write) begin
        host_flags = host_miso_word[7:0];
        host_read_data = '0;
        if (host_miso_word[63:8] !== '0) begin
          fail($sformatf("write of %h: spi_miso not low outside the status byte (%h)",
                         host_address, host_miso_word));
        end
      end else begin
        host_flags = host_miso_word[39:32];
        host_read_data = host_miso_word[31:0];
        if (host_miso_word[63:40] !== '0) begin
          fail($sformatf("read of %h: spi_miso not low before the status byte (%h)",
                         host_address, host_miso_word));
        end
      end
      if (host_flags[7:3] !== 5'b10100) begin
        fail($sformatf("%s of %h: status byte %h", kind, host_address, host_flags));
      end
      if (!host_retry || host_flags[BUSY] !== 1'b1) break;
    end
    if (host_retry && host_flags[BUSY] === 1'b1) begin
      fail($sformatf("%s of %h still busy after %0d attempts", kind, host_address, busy_limit));
    end

    // compare the outcome
    if (host_check_flags && host_flags[2:0] !== host_flags_expected) begin
      fail($sformatf("%s of %s: flags %b, expected %b", kind, host_name, host_flags[2:0],
                     host_flags_expected));
    end else if (host_check_flags && !host_write
                 && (host_read_data & host_mask) !== (host_expected & host_mask)) begin
      fail($sformatf("read of %s: %h, expected %h", host_name, host_read_data & host_mask,
                     host_expected & host_mask));
    end
  endtask

  function automatic logic [14:0] lane_register(input int lane, input int offset);
    return 15'(16 + 16 * lane + offset);
  endfunction

  function automatic logic [14:0] window_address(input int lane, input int symbol, input int word);
    return 15'h1000 | 15'(lane << 9) | 15'((symbol & 1) << 8) | 15'(((symbol >> 1) & 15) << 4)
         | 15'(word);
  endfunction

  // Output bus receiver

  always @(posedge out_clk_fwd) begin
    if (rst_n === 1'b1 && !in_shift && output_checks) begin
      if ($isunknown(out_valid)) begin
        fail("out_valid unknown");
      end
      if (output_held && out_valid === 1'b1) begin
        fail("out_valid high in the output soft reset");
      end
      if (out_valid === 1'b1) begin
        receive_byte();
      end
    end
  end

  task automatic receive_byte();
    if ($isunknown({out_data, out_last})) begin
      fail("out_data or out_last unknown with out_valid high");
    end
    if (records_forbidden) begin
      fail("out_valid high with every lane disabled and the FIFO empty");
    end
    if (out_ready === 1'b0) begin
      bytes_after_ready_fall++;
      if (bytes_after_ready_fall > 3) begin
        fail($sformatf("%0d bytes after out_ready fell", bytes_after_ready_fall));
      end
    end
    if (byte_index == 0) begin
      record_start = $realtime;
      records_started++;
    end
    assembling = {assembling[23:0], out_data};
    if (out_last !== (byte_index == 3)) begin
      fail($sformatf("out_last %b on byte %0d of a record", out_last, byte_index));
    end
    if (byte_index == 3) begin
      byte_index = 0;
      check_record(assembling);
    end else begin
      byte_index++;
    end
  endtask

  // Check that the bus launches on the rising edge of out_clk and that out_clk_fwd is its
  // inverse. An output soft reset may clear the bus at any time.
  always @(out_valid or out_last or out_data) begin
    if (rst_n === 1'b1 && output_checks && !in_shift && !output_resetting && out_clk !== 1'b1) begin
      fail("the output bus changed while out_clk was low");
    end
  end

  always @(posedge out_clk_fwd) begin
    if (rst_n === 1'b1 && output_checks && !in_shift && out_clk !== 1'b0) begin
      fail("out_clk_fwd rose while out_clk was high");
    end
  end

  // Check that status[0] follows the macro's lock through its synchronizer. The model
  // moves lock_time_ps to the end of each drop that a run asks for. A drop that ends on a
  // core_clk edge lowers the drop count and moves lock_time_ps in the same time step, in
  // either order, so the check samples half a cycle after each edge.
  always @(negedge core_clk) begin
    if (output_checks && !in_shift) begin
      if (photon_stream_pkg::lock_time_ps < 0 && status[0] !== 1'b0) begin
        fail("status[0] high before the macro locked");
      end
      if (photon_stream_pkg::lock_time_ps >= 0 && rst_n === 1'b1 && photon_fe_lock_pkg::dropped == 0
          && $realtime > photon_stream_pkg::lock_time_ps * 1ps + 5 * core_period_ns * 1ns
          && $realtime > reset_rise_time + 5 * core_period_ns * 1ns && status[0] !== 1'b1) begin
        fail("status[0] low after the macro locked");
      end
    end
  end

  // Count the bytes that leave on the core clock in mode shift
  always @(posedge out_clk_fwd) begin
    if (capture_counting && out_valid === 1'b1) begin
      capture_bytes++;
    end
  end

  // Check that out_valid stays low while rst_n is low
  always @(posedge out_clk or negedge out_clk) begin
    if (rst_n === 1'b0 && $realtime - reset_fall_time > 0.5ns && out_valid !== 1'b0) begin
      fail("out_valid not low in reset");
    end
  end

  // Check that the interrupt stays low unless a run provokes an event
  always @(posedge core_clk) begin
    if (rst_n === 1'b1 && !in_shift && !irq_allowed && segment >= 0 && spi_irq !== 1'b0) begin
      fail("spi_irq raised");
    end
  end

  // Drop the receiver's ready and count the bytes that follow
  task automatic drop_ready(input realtime low_time);
    out_ready = 1'b0;
    bytes_after_ready_fall = 0;
    #(low_time);
    out_ready = 1'b1;
  endtask

  // Record checking

  function automatic logic [31:0] expected_record(input int lane, input int index);
    return record_word[lane_first[lane] + index];
  endfunction

  task automatic check_record(input logic [31:0] record);
    int lane;
    int index;
    int found;
    if ($isunknown(record)) begin
      fail($sformatf("record %h has unknown bits", record));
      return;
    end
    lane = int'(record[31:30]);
    records_total++;
    if (records_total == 1) begin
      first_byte_time = record_start;
    end
    if (segment < 0) begin
      fail($sformatf("record %h before the first segment", record));
      return;
    end
    index = records_seen[lane];
    records_seen[lane]++;
    if (index < SEGMENT_DEPTH) begin
      received[lane][index] = record;
    end

    // check that seq advances by one unless records may be dropped (DR1). A lane that is
    // disabled for a while steps by the symbols left out plus one, which the expected
    // records of the enable cases carry.
    if (seq_valid[lane] && !gap_allowed[lane] && !enable_case) begin
      assert (record[28:27] == last_seq[lane] + 2'd1)
      else fail($sformatf("lane %0d: seq %0d after %0d, a decision was overwritten",
                          lane, record[28:27], last_seq[lane]));
    end
    last_seq[lane] = record[28:27];
    seq_valid[lane] = 1'b1;

    // after a slip, compare with the transmitted patterns
    if (aligned_from[lane] >= 0 && index >= aligned_from[lane]) begin
      check_against_sent(lane, index, record);
      return;
    end
    if (before_slip[lane] >= 0 && index >= before_slip[lane]) begin
      return;
    end

    if (record_pointer[lane] >= lane_count[lane]) begin
      if (enable_case && lane_closed[lane]) begin
        fail($sformatf("lane %0d record %h of segment %0d after the lane was disabled", lane,
                       record, segment));
      end
      return;
    end
    if (record === expected_record(lane, record_pointer[lane])) begin
      record_pointer[lane]++;
      records_checked++;
      last_byte_time = $realtime;
      end_gap(lane);
      return;
    end
    found = -1;
    if (gap_allowed[lane]) begin
      for (int j = record_pointer[lane] + 1;
           j < lane_count[lane] && j < record_pointer[lane] + 4 * fifo_depth; j++) begin
        if (record === expected_record(lane, j)) begin
          found = j;
          break;
        end
      end
    end
    if (found >= 0) begin
      check_refusal(lane, found);
      records_skipped[lane] += found - record_pointer[lane];
      $display("%0.1f ns: lane %0d skips %0d records", $realtime, lane,
               found - record_pointer[lane]);
      record_pointer[lane] = found + 1;
      records_checked++;
      last_byte_time = $realtime;
      end_gap(lane);
    end else begin
      fail($sformatf("lane %0d record %0d of segment %0d: %h, expected %h", lane,
                     record_pointer[lane], segment, record,
                     expected_record(lane, record_pointer[lane])));
      record_pointer[lane]++;
    end
  endtask

  // Compare with the pattern sent, up to a constant symbol offset
  task automatic check_against_sent(input int lane, input int index, input logic [31:0] record);
    if (index >= sent_count[lane]) return;
    if (record[29]) begin
      fail($sformatf("lane %0d record %0d after the slip is erased", lane, index));
      return;
    end
    if (!sent_offset_known[lane]) begin
      for (int j = index > 16 ? index - 16 : 0; j < sent_count[lane] && j < index + 16; j++) begin
        if (sent_index[lane][j] == record[26:0]) begin
          sent_offset[lane] = j - index;
          sent_offset_known[lane] = 1'b1;
          $display("%0.1f ns: lane %0d record %0d is stream symbol %0d", $realtime, lane, index, j);
          break;
        end
      end
      if (!sent_offset_known[lane]) begin
        fail($sformatf("lane %0d record %0d after the slip matches no symbol sent", lane, index));
      end else begin
        sent_matched[lane]++;
      end
      return;
    end
    if (index + sent_offset[lane] >= sent_count[lane]) return;
    if (record[26:0] !== sent_index[lane][index + sent_offset[lane]]) begin
      fail($sformatf("lane %0d record %0d after the slip: index %0d, stream symbol %0d sent %0d",
                     lane, index, record[26:0], index + sent_offset[lane],
                     sent_index[lane][index + sent_offset[lane]]));
    end else begin
      sent_matched[lane]++;
    end
  endtask

  function automatic bit records_complete();
    for (int l = 0; l < LANES; l++) begin
      if (record_pointer[l] < lane_count[l]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Wait for every record of the segment
  task automatic wait_records();
    while (!records_complete() && $realtime < deadline) begin
      #(1us);
    end
    if (!records_complete()) begin
      fail($sformatf("segment %0d: records by lane %0d/%0d %0d/%0d %0d/%0d %0d/%0d", segment,
                     record_pointer[0], lane_count[0], record_pointer[1], lane_count[1],
                     record_pointer[2], lane_count[2], record_pointer[3], lane_count[3]));
    end else begin
      $display("%0.1f ns: segment %0d complete, %0d records", $realtime, segment,
               lane_count[0] + lane_count[1] + lane_count[2] + lane_count[3]);
    end
  endtask

  // Check that a segment cut short by a reset delivered its early records
  task automatic check_prefix(input realtime cut_time);
    int minimum;
    minimum = int'((cut_time - segment_start) / (32 * core_period_ns * 1ns)) - 8;
    for (int l = 0; l < LANES; l++) begin
      if (record_pointer[l] < minimum && record_pointer[l] < lane_count[l]) begin
        fail($sformatf("lane %0d delivered %0d records of segment %0d before the reset, expected %0d",
                       l, record_pointer[l], segment, minimum));
      end
    end
  endtask

  // Allow one gap after a reset, up to the first record that follows it
  task automatic end_gap(input int lane);
    if (resume_pending[lane]) begin
      resume_pending[lane] = 1'b0;
      gap_allowed[lane] = 1'b0;
    end
  endtask

  task automatic allow_gaps(input bit allowed);
    for (int l = 0; l < LANES; l++) begin
      gap_allowed[l] = allowed;
    end
  endtask

  // Wait a number of symbols of traffic
  task automatic wait_symbols(input int symbols);
    #(symbols * 32 * core_period_ns * 1ns);
  endtask

  function automatic realtime symbol_span(input real count);
    return count * 32 * core_period_ns * 1ns;
  endfunction

  // Common checks

  // Check the registers after a pin reset
  task automatic check_reset_registers();
    expect_read(REG_ID, chip_id, '1, "ID");
    expect_read(REG_CONTROL, 32'h0, 32'h3, "CONTROL");
    expect_read(REG_SYMBOL_K, 32'h4, 32'h7, "SYMBOL_K");
    expect_read(REG_LOOP_GAIN, 32'h060B, 32'h0F0F, "LOOP_GAIN");
    expect_read(REG_FREEZE, 32'h0, 32'hF, "FREEZE");
    expect_read(REG_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE");
    expect_read(REG_FE_CONFIG, 32'(FE_CONFIG_RESET), 32'hFFFF, "FE_CONFIG");
  endtask

  // Check lock, ready and the loop latency
  task automatic check_running_status();
    logic [31:0] data;
    if (status !== 2'b11) begin
      fail($sformatf("status pins %b, expected lock and ready", status));
    end
    expect_read(REG_STATUS, 32'h1, 32'hF, "STATUS");
    for (int l = 0; l < lane_limit; l++) begin
      read_value(lane_register(l, LANE_STATUS), data, "LANE_STATUS");
      if (data[13:8] !== 6'(expected_loop_latency)) begin
        fail($sformatf("lane %0d loop latency %0d cycles, expected %0d", l, data[13:8],
                       expected_loop_latency));
      end
      read_value(lane_register(l, LANE_FREQ), data, "LANE_FREQ");
      if (data[23:0] < 24'h600000 || data[23:0] > 24'h9FFFFF) begin
        fail($sformatf("lane %0d frequency word %h outside its range", l, data[23:0]));
      end
    end
  endtask

  task automatic check_no_events();
    expect_read(REG_EVENTS, 32'h0, 32'h1F, "EVENTS");
  endtask

  // Freeze and window reads

  // Freeze a lane and return the last symbol written before the freeze
  task automatic freeze_lane(input int lane, input logic [3:0] mask, output int freeze_symbol);
    logic [31:0] data;
    write_done(REG_FREEZE, 32'(mask), "FREEZE");
    for (int attempt = 0; attempt < poll_limit; attempt++) begin
      read_value(lane_register(lane, LANE_STATUS), data, "LANE_STATUS");
      if (data[0] === 1'b1) break;
    end
    if (data[0] !== 1'b1) begin
      fail($sformatf("lane %0d not frozen", lane));
    end
    expect_read(REG_STATUS, 32'(mask) << 4, 32'hF0, "STATUS frozen lanes");
    read_value(lane_register(lane, LANE_FREEZE_SYM), data, "LANE_FREEZE_SYM");
    freeze_symbol = int'(data[15:0]);
    $display("%0.1f ns: lane %0d frozen after symbol %0d", $realtime, lane, freeze_symbol);
  endtask

  task automatic unfreeze_lanes();
    logic [31:0] data;
    write_done(REG_FREEZE, 32'h0, "FREEZE");
    for (int attempt = 0; attempt < poll_limit; attempt++) begin
      read_value(REG_STATUS, data, "STATUS");
      if (data[7:4] === 4'h0) break;
    end
    if (data[7:4] !== 4'h0) begin
      fail("lanes still frozen after FREEZE cleared");
    end
  endtask

  // Read one symbol's 16 words over SPI
  task automatic read_window(input int lane, input int symbol, output logic [31:0] words [16]);
    for (int w = 0; w < word_limit; w++) begin
      read_value(window_address(lane, symbol, w), words[w], "WINDOW");
    end
  endtask

  // Compare window words, which the model lists only when nonzero
  task automatic check_window_words(input int lane, input int symbol,
                                    input logic [31:0] words [16]);
    longint key;
    logic [31:0] expected;
    for (int w = 0; w < 16; w++) begin
      key = window_key(lane, symbol, w);
      expected = window_data.exists(key) ? window_data[key] : 32'h0;
      if (words[w] !== expected) begin
        fail($sformatf("lane %0d symbol %0d word %0d: %h, expected %h", lane, symbol, w,
                       words[w], expected));
      end
    end
  endtask

  // Read a frozen symbol and compare it with the model (DR4)
  task automatic check_frozen_window(input int lane, input int symbol);
    logic [31:0] words [16];
    read_window(lane, symbol, words);
    check_window_words(lane, symbol, words);
    $display("%0.1f ns: lane %0d symbol %0d window read and compared", $realtime, lane, symbol);
  endtask

  // Slip alignment

  function automatic longint choose(input int n, input int r);
    longint value;
    if (r > n) return 0;
    value = 1;
    for (int i = 0; i < r; i++) begin
      value = value * (n - i) / (i + 1);
    end
    return value;
  endfunction

  // Unrank a pattern index at k into its slots
  function automatic logic [63:0] pattern_slots(input logic [26:0] index, input int k);
    logic [63:0] slots;
    longint rest;
    int slot;
    slots = '0;
    rest = longint'(index);
    slot = 63;
    for (int i = k; i >= 1; i--) begin
      while (slot >= 0 && choose(slot, i) > rest) begin
        slot--;
      end
      if (slot >= 0) begin
        slots[slot] = 1'b1;
        rest -= choose(slot, i);
        slot--;
      end
    end
    return slots;
  endfunction

  // Find the slip that puts the lane's symbol boundary on the stream's
  task automatic find_slip(input int lane, input int symbol, input logic [31:0] words [16],
                           output int slip);
    int total [64];
    int captured;
    int score;
    int best_score;
    int all_counts;
    logic [63:0] previous_slots;
    logic [63:0] current_slots;
    logic [63:0] predicted;
    all_counts = 0;
    for (int s = 0; s < slot_limit; s++) begin
      logic [7:0] counts;
      counts = words[s / 4][8 * (s % 4) +: 8];
      total[s] = int'(counts[7:4]) + int'(counts[3:0]);
      all_counts += total[s];
    end
    best_score = -1000000;
    slip = 0;
    for (int j = symbol > 8 ? symbol - 8 : 1; j < sent_count[lane] && j < symbol + 8; j++) begin
      previous_slots = pattern_slots(sent_index[lane][j - 1], segment_k);
      current_slots = pattern_slots(sent_index[lane][j], segment_k);
      for (int n = 0; n < slot_limit; n++) begin

        // lane slots below n hold the previous symbol's tail
        predicted = (previous_slots >> (64 - n)) | (current_slots << n);
        if (n == 0) begin
          predicted = current_slots;
        end
        captured = 0;
        score = 0;
        for (int s = 0; s < slot_limit; s++) begin
          if (predicted[s]) begin
            captured += total[s];
            score += total[s] > 0 ? 0 : -4;
          end
        end
        score += 2 * captured - all_counts;
        if (score > best_score) begin
          best_score = score;
          slip = n;
        end
      end
    end
    $display("%0.1f ns: lane %0d needs a slip of %0d slots (score %0d of %0d counts)",
             $realtime, lane, slip, best_score, all_counts);
  endtask

  // Freeze each lane, find its offset, and slip it into line
  task automatic align_lanes();
    logic [31:0] words [16];
    logic [31:0] data;
    int freeze_symbol;
    int slip;
    for (int l = 0; l < lane_limit; l++) begin
      freeze_lane(l, 4'(1 << l), freeze_symbol);
      read_window(l, freeze_symbol - 2, words);
      check_window_words(l, freeze_symbol - 2, words);
      unfreeze_lanes();
      find_slip(l, freeze_symbol - 2, words, slip);
      read_value(lane_register(l, LANE_SYMBOL), data, "LANE_SYMBOL");
      before_slip[l] = int'(data[15:0]);
      if (slip == 0) begin
        write_status(lane_register(l, LANE_SLIP), 32'h0, 3'b100, "LANE_SLIP of 0");
        aligned_from[l] = int'(data[15:0]) + 12;
      end else begin
        write_done(lane_register(l, LANE_SLIP), 32'(slip), "LANE_SLIP");
        read_value(lane_register(l, LANE_SYMBOL), data, "LANE_SYMBOL");
        aligned_from[l] = int'(data[15:0]) + 1;
      end

      // records that arrived before the read are checked now
      for (int i = aligned_from[l]; i < records_seen[l] && i < SEGMENT_DEPTH; i++) begin
        check_against_sent(l, i, received[l][i]);
      end
      $display("%0.1f ns: lane %0d compared with the stream from record %0d", $realtime, l,
               aligned_from[l]);
    end
  endtask

  // Runs

  // Start with rst_n high for a few cycles of every clock, so that the internal reset nets
  // have risen before rst_n falls. A reset net that starts low in a two-state simulator
  // never falls, and flops behind a closed clock gate would then keep their start value.
  task automatic hold_reset();
    repeat (6) @(posedge out_clk);
    @(negedge core_clk);
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    byte_index = 0;
    output_checks = 1'b1;
    repeat (40) @(posedge core_clk);
  endtask

  task automatic power_up();
    hold_reset();
    release_pin_reset(0);
  endtask

  // Run the full load at k = 4 and measure it at the pins
  task automatic run_workload();
    real throughput;
    real minimum;
    power_up();
    wait_symbols(4);
    check_reset_registers();
    check_running_status();
    wait_records();
    check_no_events();
    throughput = real'(records_checked) * record_bits / ((last_byte_time - first_byte_time) / 1us);
    $display("%0d records in %0.1f ns", records_checked, last_byte_time - first_byte_time);
    $display("FIGURE throughput_mbps %0.2f", throughput);

    // expect 99.8% of one record per lane and nominal symbol
    minimum = 0.998 * LANES * record_bits / (symbol_span(1) / 1us);
    if (throughput < minimum) begin
      fail($sformatf("throughput %0.2f Mb/s, expected at least %0.2f", throughput, minimum));
    end
  endtask

  // Run 2500 symbols with the slot clock 500 ppm off nominal (DR1, DR2)
  task automatic run_ppm();
    power_up();
    wait_symbols(4);
    check_reset_registers();
    wait_records();
    check_running_status();
    check_no_events();
  endtask

  // Stall the output, then long enough to overflow the FIFO
  task automatic run_stalls();
    realtime stall_end;
    realtime long_stall;
    logic [31:0] data;
    power_up();
    wait_symbols(8);

    // drop ready for short times
    $display("%0.1f ns: short out_ready stalls", $realtime);
    stall_end = $realtime + 60us;
    while ($realtime < stall_end) begin
      #(1ns * $urandom_range(80, 900) + 0.37ns);
      drop_ready(1ns * $urandom_range(5, 400) + 0.21ns);
    end
    expect_read(REG_EVENTS, 32'h0, 32'h1F, "EVENTS after short stalls");
    check_covered_stall();

    // Fill the FIFO. A deep FIFO keeps ready low past the level read.
    $display("%0.1f ns: long stall to fill the FIFO", $realtime);
    allow_gaps(1'b1);
    irq_allowed = 1'b1;
    long_stall = symbol_span(fifo_depth / LANES + 32);
    if (long_stall < 40us) begin
      long_stall = 40us;
    end
    fork
      drop_ready(long_stall);
    join_none
    wait_symbols(fifo_depth / LANES + 16);
    expect_read(REG_FIFO_LEVEL, fifo_depth, level_mask, "FIFO_LEVEL when full");
    expect_read(REG_EVENTS, 32'h10, 32'h1F, "EVENTS after overflow");
    if (spi_irq !== 1'b1) begin
      fail("spi_irq low after a FIFO overflow");
    end
    wait (out_ready === 1'b1);
    wait_fifo_drained("an overflow");
    allow_gaps(1'b0);
    for (int l = 0; l < LANES; l++) begin
      if (records_skipped[l] == 0) begin
        fail($sformatf("lane %0d lost no record in the overflow", l));
      end
    end

    // disable, enable and clear the interrupt
    write_done(REG_IRQ_ENABLE, 32'h0F, "IRQ_ENABLE");
    #(100ns);
    if (spi_irq !== 1'b0) begin
      fail("spi_irq high with the overflow event disabled");
    end
    write_done(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE");
    #(100ns);
    if (spi_irq !== 1'b1) begin
      fail("spi_irq low with the overflow event enabled");
    end
    write_done(REG_EVENTS, 32'h10, "EVENTS clear");
    #(100ns);
    if (spi_irq !== 1'b0) begin
      fail("spi_irq high after EVENTS cleared");
    end
    irq_allowed = 1'b0;
    read_value(REG_EVENTS, data, "EVENTS");
    if (data[4:0] !== 5'h0) begin
      fail($sformatf("EVENTS %h after clearing", data[4:0]));
    end
    wait_records();
    check_overflow_at_reset();

    // stalls from an empty FIFO, at k = 4 and in bursts at k = 1
    if (!release_2_1) begin
      run_predicted_stall(1);
      run_predicted_stall(2);
    end
  endtask

  // Stalls from an empty FIFO

  // Each lane's first refused record, as an index into its records of the segment, and
  // whether the run expects it and has seen it
  int first_refused [LANES];
  bit refusal_expected [LANES];
  bit refusal_seen [LANES];

  // Words of overflow_N.hex
  localparam int OVERFLOW_RECORD = LANES;
  localparam int OVERFLOW_READ_EDGE = LANES + 1;
  localparam int OVERFLOW_LEVEL = LANES + 2;
  localparam int OVERFLOW_TAKEN = LANES + 3;
  logic [31:0] overflow_word [LANES + 4];

  task automatic load_overflow(input int number);
    for (int i = 0; i < LANES + 4; i++) begin
      overflow_word[i] = '1;
    end
    $readmemh($sformatf("%soverflow_%0d.hex", case_dir, number), overflow_word);
    if (overflow_word[OVERFLOW_TAKEN] === '1) begin
      fail($sformatf("case %s segment %0d has no overflow prediction", case_name, number));
      finish_run();
    end
    if (int'(overflow_word[OVERFLOW_TAKEN]) != overflow_point) begin
      fail($sformatf("case %s segment %0d refuses a record after %0d records, the release file after %0d",
                     case_name, number, overflow_word[OVERFLOW_TAKEN], overflow_point));
    end
    for (int l = 0; l < LANES; l++) begin
      first_refused[l] = int'(overflow_word[l]);
    end
  endtask

  // Check a lane's first skip against the model's first refused record
  task automatic check_refusal(input int lane, input int found);
    if (!refusal_expected[lane] || refusal_seen[lane]) return;
    refusal_seen[lane] = 1'b1;
    if (record_pointer[lane] != first_refused[lane]) begin
      fail($sformatf("lane %0d lost records %0d to %0d of segment %0d, the model refuses from record %0d",
                     lane, record_pointer[lane], found - 1, segment, first_refused[lane]));
    end else begin
      $display("%0.1f ns: lane %0d lost records %0d to %0d, as the model predicts", $realtime, lane,
               record_pointer[lane], found - 1);
    end
  endtask

  // Restart the lanes under the core soft reset with the segment's k and first LANE_ENABLE mask,
  // and with out_ready low, so that nothing leaves the FIFO. Read FIFO_LEVEL in the quiet edges
  // before the burst that meets the full FIFO, and expect every lane to lose its records from
  // the one that the model refuses first.
  task automatic run_predicted_stall(input int number);
    logic [2:0] flags;
    logic [31:0] level;
    logic [31:0] record;
    int lane;
    load_overflow(number);
    record = overflow_word[OVERFLOW_RECORD];
    lane = int'(record[31:30]);
    $display("%0.1f ns: stall from an empty FIFO, segment %0d at k = %0d, first refusal at lane %0d record %0d (%h)",
             $realtime, number, k_of_segment(number), lane, first_refused[lane], record);

    // restart with the bus idle and then out_ready low
    write_done(REG_CONTROL, 32'h1, "CONTROL core reset");
    stop_stream();
    #(1us);
    out_ready = 1'b0;
    bytes_after_ready_fall = 0;
    write_status(REG_SYMBOL_K, 32'(k_of_segment(number)), 3'b001, "SYMBOL_K under core reset");
    write_done(REG_LANE_ENABLE, enable_mask_of(number, 0), "LANE_ENABLE under core reset");
    write_done(REG_EVENTS, 32'h1F, "EVENTS clear");
    expect_read(REG_FIFO_LEVEL, 32'h0, level_mask, "FIFO_LEVEL in core reset");
    fork
      start_when_ready(number);
    join_none
    write_done(REG_CONTROL, 32'h0, "CONTROL");
    wait (segment == number);
    load_enables(number);
    for (int i = 1; i < enable_count; i++) begin
      write_lane_enable(i, 1'b0);
    end

    // read the level before the refusal and after it, around the interrupt that it raises
    irq_allowed = 1'b1;
    placed_access(1'b0, REG_FIFO_LEVEL, '0, segment_start, int'(overflow_word[OVERFLOW_READ_EDGE]),
                  "FIFO_LEVEL read", flags, level);
    $display("%0.1f ns: FIFO_LEVEL %0d at edge %0d before the first refusal", $realtime,
             level & level_mask, overflow_word[OVERFLOW_READ_EDGE]);
    if (flags !== 3'b001 || (level & level_mask) !== overflow_word[OVERFLOW_LEVEL]) begin
      fail($sformatf("FIFO_LEVEL %0d with flags %b at edge %0d, expected %0d", level & level_mask,
                     flags, overflow_word[OVERFLOW_READ_EDGE], overflow_word[OVERFLOW_LEVEL]));
    end
    expect_read(REG_FIFO_LEVEL, 32'(overflow_point), level_mask, "FIFO_LEVEL after the first refusal");
    expect_read(REG_EVENTS, 32'h10, 32'h1F, "EVENTS after the first refusal");
    if (spi_irq !== 1'b1) begin
      fail("spi_irq low after the first refusal");
    end

    // drain, and follow each lane through its lost records
    for (int l = 0; l < LANES; l++) begin
      refusal_expected[l] = 1'b1;
      refusal_seen[l] = 1'b0;
    end
    if (expected_record(lane, first_refused[lane]) !== record) begin
      fail($sformatf("first refused record %h is not lane %0d record %0d of segment %0d", record,
                     lane, first_refused[lane], number));
    end
    allow_gaps(1'b1);
    out_ready = 1'b1;
    wait_records();
    allow_gaps(1'b0);
    for (int l = 0; l < LANES; l++) begin
      if (!refusal_seen[l]) begin
        fail($sformatf("lane %0d lost no record of segment %0d, the model refuses from record %0d",
                       l, number, first_refused[l]));
      end
      refusal_expected[l] = 1'b0;
    end
    write_done(REG_EVENTS, 32'h10, "EVENTS clear");
    irq_allowed = 1'b0;
    check_running_status();
    check_no_events();
  endtask

  // Time that a full FIFO takes to empty at the bus rate less the write rate of one record per
  // lane and nominal symbol
  function automatic realtime fifo_drain_time();
    realtime record_time;
    record_time = 4 * out_period_ns * 1ns;
    return fifo_depth * record_time / (1.0 - LANES * record_time / symbol_span(1));
  endfunction

  // Wait until the FIFO holds at most one symbol's records, which it must reach within the time
  // that a full FIFO takes to empty and one frame to read the level
  task automatic wait_fifo_drained(input string name);
    logic [31:0] level;
    realtime limit;
    limit = $realtime + fifo_drain_time() + symbol_span(2) + FRAME_TIME;
    do begin
      read_value(REG_FIFO_LEVEL, level, "FIFO_LEVEL");
    end while (level > LANES && $realtime < limit);
    if (level > LANES) begin
      fail($sformatf("FIFO_LEVEL still %0d after %s", level, name));
    end
  endtask

  // Hold out_ready low for one symbol less than the FIFO's records cover, from a drained
  // FIFO. The records in flight when ready falls and the pointer synchronizers take up to a
  // symbol, so the FIFO must take every record, and it must be at most two symbols short of
  // full near the end.
  task automatic check_covered_stall();
    realtime stall;
    logic [7:0] flags;
    logic [31:0] level;
    wait_fifo_drained("the short stalls");
    stall = symbol_span(fifo_depth / LANES - 1);
    $display("%0.1f ns: out_ready low for %0.1f ns, the FIFO covers %0.1f ns", $realtime,
             stall / 1ns, symbol_span(fifo_depth / LANES) / 1ns);
    fork
      drop_ready(stall);
    join_none

    // A read is passed at spi_sck edge 15, here half a symbol before ready rises.
    #(stall - symbol_span(0.5) - 31 * SPI_HALF);
    spi_access(1'b0, REG_FIFO_LEVEL, '0, flags, level);
    $display("%0.1f ns: FIFO_LEVEL %0d near the end of the stall", $realtime, level);
    if (flags[2:0] !== 3'b001 || level > fifo_depth || level < fifo_depth - 2 * LANES) begin
      fail($sformatf("FIFO_LEVEL %0d with flags %b near the end of a %0.1f ns stall", level,
                     flags[2:0], stall / 1ns));
    end

    // every record must arrive in order once the FIFO has drained
    wait (out_ready === 1'b1);
    wait_fifo_drained("a stall that the FIFO covers");
    expect_read(REG_EVENTS, 32'h0, 32'h1F, "EVENTS after a stall that the FIFO covers");
  endtask

  // Lanes' edge 0 after a restart under the core soft reset
  realtime restart_edge = 0;

  task automatic find_restart_edge();
    do begin
      @(negedge core_clk);
    end while (status[1] !== 1'b1);
    restart_edge = $realtime + core_period_ns * 0.5ns;
  endtask

  // Restart the lanes with no photons, an empty FIFO and out_ready low, write a register with
  // the request edge 2 ns after the lanes' edge 0 plus the given cycles, and read EVENTS[4].
  task automatic overflow_attempt(input logic [14:0] address, input logic [31:0] value,
                                  input int cycles, output bit flagged);
    logic [7:0] flags;
    logic [31:0] data;
    realtime request;
    write_done(REG_CONTROL, 32'h1, "CONTROL core reset");
    #(1us);
    out_ready = 1'b0;
    bytes_after_ready_fall = 0;
    write_done(REG_EVENTS, 32'h1F, "EVENTS clear");

    // follow status[1] to the lanes' edge 0 while the release is written
    restart_edge = 0;
    fork
      find_restart_edge();
    join_none
    write_done(REG_CONTROL, 32'h0, "CONTROL");
    wait (restart_edge > 0);

    // A write is passed at spi_sck edge 47.
    request = restart_edge + cycles * core_period_ns * 1ns + 2ns;
    #(request - 95 * SPI_HALF - $realtime);
    spi_access(1'b1, address, value, flags, data);
    if (flags[2:0] !== 3'b001) begin
      fail($sformatf("write of %h at cycle %0d: flags %b", address, cycles, flags[2:0]));
    end
    read_value(REG_EVENTS, data, "EVENTS");
    flagged = data[4];
  endtask

  // A record that meets the FIFO write side's reset with the FIFO full is dropped without
  // setting EVENTS[4]. Every attempt fills the FIFO alike, so the demapper registers the first
  // refused record at the same edge e each time, and the FIFO refuses it at edge e + 1. A
  // write is carried out at the third edge after the first core_clk edge that samples its
  // request toggle, so writes timed alike are carried out at the same edge w. A disable of
  // every lane counts the overflow exactly when e <= w, since the record then follows the old
  // mask. The output soft reset, which reaches the write side at w, counts it exactly when
  // e + 1 < w, and the core soft reset, which reaches it at w + 1, when e + 1 < w + 1. So the
  // first disable that counts it, at cycle c, places the output soft reset's boundary between
  // c + 1 and c + 2 and the core soft reset's between c and c + 1.
  task automatic check_overflow_at_reset();
    int low;
    int high;
    int middle;
    bit flagged;
    $display("%0.1f ns: a full FIFO meets the reset of its write side", $realtime);
    stop_stream();
    allow_gaps(1'b1);
    irq_allowed = 1'b1;
    deadline = $realtime + symbol_span(fifo_depth * 125 / 8);

    // Search for the first disable that comes after the refusal. The restarted lanes give four
    // records every 32 cycles, so the refusal comes about eight cycles a record after the restart.
    low = fifo_depth / LANES * 32 - 48;
    high = low + 250;
    disable_attempt(low, flagged);
    if (flagged) begin
      fail($sformatf("overflow counted for a disable %0d cycles after the restart", low));
    end
    disable_attempt(high, flagged);
    if (!flagged) begin
      fail($sformatf("no overflow counted for a disable %0d cycles after the restart", high));
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      disable_attempt(middle, flagged);
      if (flagged) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    $display("%0.1f ns: a disable of every lane first counts the overflow at cycle %0d", $realtime,
             high);

    overflow_attempt(REG_CONTROL, 32'h2, high + 1, flagged);
    if (flagged) begin
      fail("overflow counted for a record that met the output soft reset");
    end
    overflow_attempt(REG_CONTROL, 32'h2, high + 2, flagged);
    if (!flagged) begin
      fail("overflow not counted for a record refused before the output soft reset");
    end
    overflow_attempt(REG_CONTROL, 32'h1, high, flagged);
    if (flagged) begin
      fail("overflow counted for a record that met the core soft reset");
    end
    overflow_attempt(REG_CONTROL, 32'h1, high + 1, flagged);
    if (!flagged) begin
      fail("overflow not counted for a record refused before the core soft reset");
    end

    // resume traffic
    write_done(REG_CONTROL, 32'h0, "CONTROL");
    write_done(REG_EVENTS, 32'h1F, "EVENTS clear");
    irq_allowed = 1'b0;
    out_ready = 1'b1;
    #(2us);
  endtask

  task automatic disable_attempt(input int cycles, output bit flagged);
    overflow_attempt(REG_LANE_ENABLE, 32'h0, cycles, flagged);
    write_done(REG_LANE_ENABLE, 32'hF, "LANE_ENABLE");
  endtask

  realtime release_time = 0;

  // Set the output soft reset, release it with a request edge 2 ns after the given cycle of
  // a lane symbol, and check that every lane resumes with no further gap
  task automatic output_reset_pulse(input int cycle);
    logic [7:0] flags;
    logic [31:0] data;
    realtime start;
    realtime symbol_time;
    int symbol;
    int skipped [LANES];
    int allowed;
    start = $realtime;
    symbol_time = 32 * core_period_ns * 1ns;
    for (int l = 0; l < LANES; l++) begin
      skipped[l] = records_skipped[l];
    end
    output_resetting = 1'b1;
    write_done(REG_CONTROL, 32'h2, "CONTROL output reset");
    output_held = 1'b1;
    byte_index = 0;
    for (int l = 0; l < LANES; l++) begin
      gap_allowed[l] = 1'b1;
      resume_pending[l] = 1'b1;
    end

    // Move out_clk by a third of a core_clk period each time. The write side leaves reset
    // two core_clk edges after an out_clk edge, and with out_clk fixed against core_clk some
    // edges can never be its first (one in four at 7.5 ns, one in three at 6.666 ns).
    out_clk_drift = core_period_ns / 3 * 1ns;

    // A write is passed at spi_sck edge 47.
    symbol = int'(($realtime + 95 * SPI_HALF - segment_start) / symbol_time) + 1;
    release_time = segment_start + symbol * symbol_time + cycle * core_period_ns * 1ns + 2ns;
    #(release_time - 95 * SPI_HALF - $realtime);
    fork
      clear_output_held();
    join_none
    spi_access(1'b1, REG_CONTROL, 32'h0, flags, data);
    if (flags[2:0] !== 3'b001) begin
      fail($sformatf("CONTROL release at cycle %0d: flags %b", cycle, flags[2:0]));
    end
    wait_symbols(4);
    output_resetting = 1'b0;

    // Every lane loses at most the symbols of the reset and the FIFO's backlog.
    allowed = int'((release_time - start) / symbol_time) + 3;
    for (int l = 0; l < LANES; l++) begin
      if (resume_pending[l]) begin
        fail($sformatf("lane %0d: no record within four symbols of the release at cycle %0d", l,
                       cycle));
      end
      if (records_skipped[l] - skipped[l] > allowed) begin
        fail($sformatf("lane %0d lost %0d records in an output soft reset, at most %0d", l,
                       records_skipped[l] - skipped[l], allowed));
      end
    end
  endtask

  task automatic clear_output_held();
    #(release_time - $realtime);
    output_held = 1'b0;
  endtask

  // Hold out_ready low until the FIFO holds about half its records, so that the reset that
  // follows meets pointers beyond those of a 256-record FIFO. Ready stays low for the reset.
  task automatic fill_before_reset(input string name);
    logic [31:0] level;
    out_ready = 1'b0;
    bytes_after_ready_fall = 0;
    wait_symbols(fifo_depth / (2 * LANES));
    read_value(REG_FIFO_LEVEL, level, "FIFO_LEVEL");
    $display("%0.1f ns: FIFO_LEVEL %0d before the %s", $realtime, level & level_mask, name);
    if ((level & level_mask) < fifo_depth / 2 - 2 * LANES
        || (level & level_mask) > fifo_depth / 2 + 4 * LANES) begin
      fail($sformatf("FIFO_LEVEL %0d before the %s, expected about %0d", level & level_mask, name,
                     fifo_depth / 2));
    end
  endtask

  // Reset each domain alone in mid-traffic (DR5, DR6)
  task automatic run_resets();
    logic [31:0] data;
    logic [7:0] flags;
    realtime cut;
    int writes_before;
    power_up();
    wait_symbols(16);
    check_reset_registers();

    // reset the output side while the lanes run on
    if (!release_2_1) begin
      fill_before_reset("output soft reset");
    end
    $display("%0.1f ns: output soft reset", $realtime);
    allow_gaps(1'b1);
    irq_allowed = 1'b1;
    output_resetting = 1'b1;
    write_done(REG_CONTROL, 32'h2, "CONTROL output reset");
    output_held = 1'b1;
    byte_index = 0;
    expect_read(REG_STATUS, 32'h8, 32'hC, "STATUS in output reset");
    expect_read(REG_FIFO_LEVEL, 32'h0, level_mask, "FIFO_LEVEL in output reset");

    // raise ready after a fill, and release
    out_ready = 1'b1;
    #(1us);
    output_held = 1'b0;
    write_done(REG_CONTROL, 32'h0, "CONTROL");
    #(1us);
    output_resetting = 1'b0;
    wait_symbols(40);
    allow_gaps(1'b0);

    // Records dropped in the output soft reset set no event.
    read_value(REG_EVENTS, data, "EVENTS");
    if (data[4:0] !== 5'h0) begin
      fail($sformatf("EVENTS %h after the output soft reset", data[4:0]));
    end
    irq_allowed = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (records_skipped[l] == 0) begin
        fail($sformatf("lane %0d lost no record in the output soft reset", l));
      end
    end

    // Release the output soft reset at 32 points of a symbol, one core_clk cycle apart, so
    // that some releases meet a record write in the first cycle of the FIFO write side.
    $display("%0.1f ns: 32 output soft resets released one cycle apart", $realtime);
    for (int cycle = 0; cycle < 32; cycle++) begin
      output_reset_pulse(cycle);
    end
    expect_read(REG_EVENTS, 32'h0, 32'h1F, "EVENTS after the output soft resets");

    // cut frames short, which must leave nothing behind
    $display("%0.1f ns: aborted SPI frames", $realtime);
    spi_shift({1'b0, REG_SYMBOL_K, 32'h5, 16'h0}, 3);
    expect_read(REG_ID, chip_id, '1, "ID after a 3-bit frame");
    spi_shift({1'b0, REG_LOOP_GAIN, 32'h0305, 16'h0}, 40);
    expect_read(REG_LOOP_GAIN, 32'h060B, 32'h0F0F, "LOOP_GAIN after a cut write");

    // reset the core, which restarts the lanes at their edge 0
    cut = $realtime;
    if (!release_2_1) begin
      fill_before_reset("core soft reset");
    end
    $display("%0.1f ns: core soft reset", $realtime);
    assert_core_reset();
    check_prefix(cut);

    // A record that the serializer has begun completes once ready rises.
    out_ready = 1'b1;
    expect_read(REG_STATUS, 32'h4, 32'hC, "STATUS in core reset");
    if (status[1] !== 1'b0) begin
      fail("status[1] high in the core soft reset");
    end
    read_status(lane_register(1, LANE_SYMBOL), 3'b010, "LANE_SYMBOL in core reset");
    read_status(window_address(2, 0, 0), 3'b010, "WINDOW in core reset");
    fork
      start_when_ready(1);
    join_none
    write_done(REG_CONTROL, 32'h0, "CONTROL");
    expect_read(lane_register(0, LANE_SYMBOL), 32'h0, 32'hFFF0, "LANE_SYMBOL after core reset");
    wait_symbols(40);

    // Shift mode must neither reset the core nor write the macro (DR6).
    write_done(REG_FE_CONFIG, 32'h5A3C, "FE_CONFIG");
    #(200ns);
    if (photon_stream_pkg::fe_config !== 16'h5A3C) begin
      fail($sformatf("macro holds %h after the FE_CONFIG write", photon_stream_pkg::fe_config));
    end
    check_prefix($realtime);
    $display("%0.1f ns: scan shift with rst_n high", $realtime);
    writes_before = photon_stream_pkg::fe_config_writes;
    stop_stream();
    output_checks = 1'b0;
    in_shift = 1'b1;

    // With scan_en low, mode shift runs the output domain on core_clk and leaves every reset
    // to rst_n, so the lanes' records must keep leaving on the bus.
    @(negedge core_clk);
    test_mode = 1'b1;
    capture_bytes = 0;
    capture_counting = 1'b1;
    repeat (300) @(negedge core_clk);
    capture_counting = 1'b0;
    $display("%0.1f ns: %0d bytes in mode shift with scan_en low", $realtime, capture_bytes);
    if (capture_bytes < 16) begin
      fail($sformatf("only %0d bytes left in mode shift with scan_en low", capture_bytes));
    end
    core_period_ns = 40.0;
    scan_en = 1'b1;
    for (int i = 0; i < 200; i++) begin
      @(negedge core_clk);
      scan_in = (i % 2 == 0) ? 4'b1010 : 4'b0101;
      if (i >= 100) begin
        scan_in = 4'(1 << (i % 4));
      end
    end
    scan_en = 1'b0;
    scan_in = '0;
    if (photon_stream_pkg::fe_config_writes != writes_before) begin
      fail("cfg_we reached the macro in shift mode");
    end
    @(negedge core_clk);
    assert_pin_reset();
    test_mode = 1'b0;
    core_period_ns = functional_period_ns;
    #(200ns);
    in_shift = 1'b0;
    output_checks = 1'b1;

    // The first access after the pin reset reads the macro's configuration (DR6) and
    // starts in the first spi_sck period (DR5).
    $display("%0.1f ns: pin reset", $realtime);
    release_pin_reset(2);
    #(5ns);
    reg_read(REG_FE_CONFIG, data, flags);
    if (data[15:0] !== photon_stream_pkg::fe_config || data[15:0] !== FE_CONFIG_RESET) begin
      fail($sformatf("first FE_CONFIG read %h, macro holds %h, reset value %h", data[15:0],
                     photon_stream_pkg::fe_config, FE_CONFIG_RESET));
    end
    check_reset_registers();
    wait_records();
    check_running_status();
    check_no_events();
  endtask

  // Check SPI framing, the first access after reset and frozen window reads (DR4, DR5)
  task automatic run_spi();
    logic [31:0] data;
    logic [7:0] flags;
    int freeze_symbol;
    hold_reset();

    // A register read starts in the first spi_sck period after rst_n rises (DR5).
    release_pin_reset(0);
    #(5ns);
    spi_access(1'b0, REG_ID, '0, flags, data);
    $display("%0.1f ns: first read after reset, status %h data %h", $realtime, flags, data);
    if (flags[DONE] === 1'b1 && data !== chip_id) begin
      fail($sformatf("first ID read %h", data));
    end
    expect_read(REG_ID, chip_id, '1, "ID after the first frame");
    check_reset_registers();

    // check the outcome of odd accesses
    read_status(REG_UNUSED, 3'b100, "unknown address");
    write_status(REG_UNUSED, 32'h1234, 3'b100, "unknown address");
    write_status(lane_register(3, LANE_SLIP), 32'h0, 3'b100, "LANE_SLIP of 0");
    reg_read(REG_UNUSED, data, flags);
    if (data !== 32'h0) begin
      fail($sformatf("unknown address reads %h", data));
    end
    write_done(REG_LOOP_GAIN, 32'h060B, "LOOP_GAIN");
    expect_read(REG_LOOP_GAIN, 32'h060B, 32'hFFFF, "LOOP_GAIN");
    write_done(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE");

    // Frames cut after three bits must not shift the next one (DR5).
    $display("%0.1f ns: frame aborted after three bits", $realtime);
    spi_shift({1'b1, REG_ID, 48'h0}, 3);
    expect_read(REG_ID, chip_id, '1, "ID after a 3-bit frame");
    spi_shift({1'b0, REG_CONTROL, 32'h1, 16'h0}, 3);
    expect_read(REG_CONTROL, 32'h0, 32'h3, "CONTROL after a 3-bit write");

    // freeze lane 2 and read a frozen symbol while records flow (DR4)
    $display("%0.1f ns: frozen window read", $realtime);
    freeze_lane(2, 4'b0100, freeze_symbol);
    check_frozen_window(2, freeze_symbol - 3);
    check_frozen_window(2, freeze_symbol - 29);
    unfreeze_lanes();
    check_running_status();
    check_no_events();

    // Releasing rst_n in mid-frame leaves the next frame intact (DR5).
    $display("%0.1f ns: rst_n released in mid-frame", $realtime);
    check_prefix($realtime);
    assert_pin_reset();
    #(500ns);
    fork
      spi_shift({1'b1, REG_ID, 48'h0}, 64);
      begin
        #(SPI_HALF * 2 * 9);
        release_pin_reset(1);
      end
    join
    expect_read(REG_ID, chip_id, '1, "ID after a frame cut by reset");
    check_reset_registers();
    wait_records();
    check_running_status();
    check_no_events();
    check_one_access_at_a_time();
  endtask

  // Hold core_clk so that a write stays unacknowledged. The slave must pass neither the read
  // nor the write that follow it, so only the first write is carried out (DR5).
  task automatic check_one_access_at_a_time();
    logic [7:0] flags;
    logic [31:0] data;
    logic [31:0] gains;
    read_value(REG_LOOP_GAIN, gains, "LOOP_GAIN");
    $display("%0.1f ns: frames while core_clk is held", $realtime);
    core_clk_held = 1'b1;
    #(4 * core_period_ns * 1ns);

    // the write that reaches the core
    spi_access(1'b1, REG_IRQ_ENABLE, 32'h15, flags, data);
    if (flags[2:0] !== 3'b010) begin
      fail($sformatf("unacknowledged IRQ_ENABLE write: flags %b, expected busy", flags[2:0]));
    end

    // frames that find it unacknowledged
    spi_access(1'b0, REG_ID, '0, flags, data);
    if (flags[2:0] !== 3'b010 || data !== 32'h0) begin
      fail($sformatf("ID read behind an unacknowledged access: flags %b data %h, expected busy",
                     flags[2:0], data));
    end
    spi_access(1'b1, REG_LOOP_GAIN, 32'h0305, flags, data);
    if (flags[2:0] !== 3'b010) begin
      fail($sformatf("LOOP_GAIN write behind an unacknowledged access: flags %b, expected busy",
                     flags[2:0]));
    end

    // release the clock and look at what was carried out
    core_clk_held = 1'b0;
    #(20 * core_period_ns * 1ns);
    expect_read(REG_IRQ_ENABLE, 32'h15, 32'h1F, "IRQ_ENABLE written while core_clk was held");
    expect_read(REG_LOOP_GAIN, gains, 32'h0F0F, "LOOP_GAIN after a write that was not passed");
    write_done(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE");
  endtask

  // Write k during traffic, under the core soft reset and out of range (DR7)
  task automatic run_kchange();
    power_up();
    wait_symbols(8);
    check_reset_registers();

    // write k in traffic, which must leave it unchanged
    write_status(REG_SYMBOL_K, 32'h5, 3'b010, "SYMBOL_K in traffic");
    expect_read(REG_SYMBOL_K, 32'h4, 32'h7, "SYMBOL_K after a busy write");
    write_busy_or_refused(REG_SYMBOL_K, 32'h0, "SYMBOL_K of 0 in traffic");
    write_busy_or_refused(REG_SYMBOL_K, 32'(ppmrx_pkg::K_MAX + 1), "SYMBOL_K above K_MAX in traffic");
    expect_read(REG_SYMBOL_K, 32'h4, 32'h7, "SYMBOL_K after refused writes");
    wait_symbols(20);

    // change k twice under the core soft reset
    change_k(1, 1'b1);
    wait_symbols(20);
    change_k(2, 1'b0);
    wait_records();
    expect_read(REG_SYMBOL_K, 32'(segment_k), 32'h7, "SYMBOL_K at the end");
    check_running_status();
    check_no_events();
  endtask

  // Set the k of the next segment under the core soft reset
  task automatic change_k(input int number, input bit try_invalid);
    realtime cut;
    int old_k;
    int new_k;
    old_k = segment_k;
    new_k = k_of_segment(number);
    $display("%0.1f ns: core soft reset to change k from %0d to %0d", $realtime, old_k, new_k);
    cut = $realtime;
    assert_core_reset();
    check_prefix(cut);
    if (try_invalid) begin
      write_status(REG_SYMBOL_K, 32'h0, 3'b100, "SYMBOL_K of 0");
      write_status(REG_SYMBOL_K, 32'(ppmrx_pkg::K_MAX + 1), 3'b100, "SYMBOL_K above K_MAX");
      write_status(REG_SYMBOL_K, 32'h7, 3'b100, "SYMBOL_K of 7");
      expect_read(REG_SYMBOL_K, 32'(old_k), 32'h7, "SYMBOL_K after refused writes");
      read_status(lane_register(0, LANE_FREQ), 3'b010, "LANE_FREQ in core reset");
    end
    write_status(REG_SYMBOL_K, 32'(new_k), 3'b001, "SYMBOL_K under core reset");
    expect_read(REG_SYMBOL_K, 32'(new_k), 32'h7, "SYMBOL_K");
    fork
      start_when_ready(number);
    join_none
    write_done(REG_CONTROL, 32'h0, "CONTROL");
    wait (segment == number);
    write_status(REG_SYMBOL_K, 32'(old_k), 3'b010, "SYMBOL_K in traffic at the new k");
  endtask

  task automatic write_busy_or_refused(input logic [14:0] address, input logic [31:0] value,
                                       input string name);
    logic [7:0] flags;
    logic [31:0] unused;
    spi_access(1'b1, address, value, flags, unused);
    if (flags[2:0] !== 3'b010 && flags[2:0] !== 3'b100) begin
      fail($sformatf("write of %s: flags %b, expected busy or refused", name, flags[2:0]));
    end
  endtask

  // Align lanes that start at different slot offsets with LANE_SLIP (R2.1)
  task automatic run_slip();
    power_up();
    wait_symbols(8);
    align_lanes();
    wait_symbols(80);
    for (int l = 0; l < LANES; l++) begin
      if (sent_matched[l] < 40) begin
        fail($sformatf("lane %0d: %0d records matched the stream after the slip", l,
                       sent_matched[l]));
      end
    end

    // Slip the aligned lane by 21 and 22 slots in turn. A slip of 21 moves the slot grid by
    // half a cycle against the samples, so that about half of them end a symbol in a sample
    // that also holds a slot to be discarded.
    for (int i = 0; i < 6; i++) begin
      check_single_slip(3, 43 * (i / 2) + 21 * (i % 2), 21 + i % 2);
    end
    check_running_status();
    check_no_events();
  endtask

  // Restart the lanes under the core soft reset with new loop gains. After slips the records
  // are compared with the stream and leave the expected list behind, so such a cut is not
  // held to the list.
  task automatic change_gains(input int number, input logic [31:0] gains, input bit check_cut);
    realtime cut;
    $display("%0.1f ns: core soft reset to set LOOP_GAIN %h", $realtime, gains);
    cut = $realtime;
    assert_core_reset();
    if (check_cut) begin
      check_prefix(cut);
    end
    write_done(REG_LOOP_GAIN, gains, "LOOP_GAIN under core reset");
    expect_read(REG_LOOP_GAIN, gains, 32'h0F0F, "LOOP_GAIN");
    fork
      start_when_ready(number);
    join_none
    write_done(REG_CONTROL, 32'h0, "CONTROL");
    wait (segment == number);
  endtask

  // Freeze every lane from an odd symbol, since a first frozen symbol of either parity must
  // keep all older symbols of both banks
  task automatic freeze_all_odd(output int freeze_symbol [LANES]);
    logic [31:0] data;
    bit odd;
    for (int attempt = 0; attempt < 6; attempt++) begin
      write_done(REG_FREEZE, 32'hF, "FREEZE");
      for (int poll = 0; poll < poll_limit; poll++) begin
        read_value(REG_STATUS, data, "STATUS");
        if (data[7:4] === 4'hF) break;
      end
      if (data[7:4] !== 4'hF) begin
        fail($sformatf("lanes frozen %b after FREEZE of all lanes", data[7:4]));
      end
      odd = 1'b1;
      for (int l = 0; l < lane_limit; l++) begin
        read_value(lane_register(l, LANE_FREEZE_SYM), data, "LANE_FREEZE_SYM");
        freeze_symbol[l] = int'(data[15:0]);
        if (freeze_symbol[l] % 2 != 0) begin
          odd = 1'b0;
        end
      end
      $display("%0.1f ns: lanes frozen after symbols %0d %0d %0d %0d", $realtime,
               freeze_symbol[0], freeze_symbol[1], freeze_symbol[2], freeze_symbol[3]);
      if (odd) return;

      // move the next try by half a symbol more each time
      unfreeze_lanes();
      #((attempt + 1) * 16 * core_period_ns * 1ns);
    end
    fail("no freeze of all lanes started at an odd symbol");
  endtask

  // Read one nonzero word of each of the 30 symbols that a freeze keeps (DR4)
  task automatic sweep_frozen_window(input int lane, input int freeze_symbol);
    logic [31:0] data;
    longint key;
    int reads;
    reads = 0;
    for (int symbol = freeze_symbol; symbol > freeze_symbol - 30 && symbol >= 0; symbol--) begin
      for (int w = 0; w < word_limit; w++) begin
        key = window_key(lane, symbol, w);
        if (window_data.exists(key)) begin
          read_value(window_address(lane, symbol, w), data, "WINDOW");
          if (data !== window_data[key]) begin
            fail($sformatf("lane %0d frozen symbol %0d word %0d: %h, expected %h", lane,
                           symbol, w, data, window_data[key]));
          end
          reads++;
          break;
        end
      end
    end
    $display("%0.1f ns: lane %0d: %0d kept symbols read back", $realtime, lane, reads);
    if (reads < 20) begin
      fail($sformatf("lane %0d: only %0d kept symbols had a listed word", lane, reads));
    end
  endtask

  // Slip an aligned lane by a whole symbol in three requests and compare it with the stream
  // again, which must then lead by one symbol more
  task automatic slip_whole_symbol(input int lane);
    logic [31:0] data;
    int matched_before;
    int slips [3] = '{21, 22, 21};
    read_value(lane_register(lane, LANE_SYMBOL), data, "LANE_SYMBOL");
    before_slip[lane] = int'(data[15:0]);
    aligned_from[lane] = -1;
    for (int i = 0; i < 3; i++) begin
      write_done(lane_register(lane, LANE_SLIP), 32'(slips[i]), "LANE_SLIP");
      $display("%0.1f ns: lane %0d slips %0d slots", $realtime, lane, slips[i]);
    end
    read_value(lane_register(lane, LANE_SYMBOL), data, "LANE_SYMBOL");
    sent_offset_known[lane] = 1'b0;
    matched_before = sent_matched[lane];
    aligned_from[lane] = int'(data[15:0]) + 2;
    wait_symbols(60);
    if (sent_matched[lane] - matched_before < 40) begin
      fail($sformatf("lane %0d: %0d records matched the stream after a whole-symbol slip", lane,
                     sent_matched[lane] - matched_before));
    end
  endtask

  // Record that a lane symbol gives when it holds exactly the lit slots, at the segment's k
  function automatic logic [29:0] record_of_slots(input logic [63:0] slots);
    logic [26:0] index;
    int count;
    index = '0;
    count = 0;
    for (int s = 0; s < 64; s++) begin
      if (slots[s]) begin
        count++;
        index += 27'(choose(s, count));
      end
    end
    return count == segment_k ? {1'b0, 2'b00, index} : {1'b1, 2'b00, 27'd0};
  endfunction

  // Record of a lane symbol whose boundary lies the given slots after the stream's. It holds
  // the last 64 - n slots of its stream symbol and then the first n slots of the next one.
  function automatic logic [29:0] shifted_record(input int lane, input int index,
                                                 input int slots);
    logic [63:0] current;
    logic [63:0] following;
    int stream;
    int shift;
    stream = index + sent_offset[lane] + slots / 64;
    shift = slots % 64;
    current = pattern_slots(sent_index[lane][stream], segment_k);
    following = pattern_slots(sent_index[lane][stream + 1], segment_k);
    if (shift == 0) begin
      return record_of_slots(current);
    end
    return record_of_slots((current >> shift) | (following << (64 - shift)));
  endfunction

  // Slip a lane once and follow its records through the slip. The write is timed so that its
  // request reaches the lane in the middle of a symbol, which is then the slipped symbol. Up
  // to that symbol the records keep the lane's old shift, and after it they take the new one.
  task automatic check_single_slip(input int lane, input int shift, input int slots);
    logic [31:0] data;
    logic [29:0] received_fields;
    int first;
    int slipped;
    int middle;
    realtime start;
    read_value(lane_register(lane, LANE_SYMBOL), data, "LANE_SYMBOL");
    first = int'(data[15:0]);
    before_slip[lane] = first;
    aligned_from[lane] = -1;

    // A write request leaves the slave at its bit 47 and reaches the lane about five cycles
    // later. Aim it at sample 16 of the symbol.
    slipped = first;
    do begin
      slipped++;
      middle = 32 * slipped + 16 + shift / 2;
      start = segment_start + middle * core_period_ns * 1ns - 95 * SPI_HALF
            - 5 * core_period_ns * 1ns;
    end while (start < $realtime);
    #(start - $realtime);
    write_status(lane_register(lane, LANE_SLIP), 32'(slots), 3'b001, "LANE_SLIP");
    $display("%0.1f ns: lane %0d slips %0d slots after its symbol %0d", $realtime, lane, slots,
             slipped);
    wait_symbols(14);
    if (records_seen[lane] < slipped + 9) begin
      fail($sformatf("lane %0d: %0d records, expected %0d", lane, records_seen[lane],
                     slipped + 9));
      return;
    end

    // records before and after the slip
    for (int i = first; i <= slipped + 8; i++) begin
      received_fields = {received[lane][i][29], 2'b00, received[lane][i][26:0]};
      if (received_fields !== shifted_record(lane, i, i <= slipped ? shift : shift + slots)) begin
        fail($sformatf("lane %0d record %0d, %0d slots behind the stream: %h, expected %h", lane,
                       i, i <= slipped ? shift : shift + slots, received_fields,
                       shifted_record(lane, i, i <= slipped ? shift : shift + slots)));
      end
    end
  endtask

  // Loop latency at the clamp (R20.2)

  // Steps of status_N.hex, each at an edge of the segment: reads of LANE_STATUS at a 25-cycle
  // symbol n, a read after the restart from a core soft reset, and the core soft reset
  localparam int STATUS_DEPTH = 64;
  localparam int BOTH_OPEN = 0;
  localparam int AFTER_OVERTAKEN = 1;
  localparam int BEFORE_LOAD = 2;
  localparam int AFTER_LOAD = 3;
  localparam int FIRST_LOAD = 4;
  localparam int CORE_RESET = 5;
  localparam logic [31:0] CLAMP_GAINS = 32'h0F04;
  localparam logic [31:0] ZERO_KP_GAINS = 32'h0600;

  logic [63:0] status_entry [STATUS_DEPTH];
  int status_count = 0;

  task automatic load_status(input int number);
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      status_entry[i] = '1;
    end
    $readmemh($sformatf("%sstatus_%0d.hex", case_dir, number), status_entry);
    status_count = 0;
    while (status_count < STATUS_DEPTH && status_entry[status_count] !== '1) begin
      status_count++;
    end
    if (status_count == 0) begin
      fail($sformatf("case %s segment %0d has no status list", case_name, number));
      finish_run();
    end
    $display("segment %0d: %0d loop-latency steps", number, status_count);
  endtask

  function automatic string status_kind(input int kind);
    case (kind)
      BOTH_OPEN: return "with both measurements open";
      AFTER_OVERTAKEN: return "just after the NCO load that its window done overtook";
      BEFORE_LOAD: return "just before its NCO load";
      AFTER_LOAD: return "just after its NCO load";
      FIRST_LOAD: return "after the first NCO load of the restart";
      default: return "core soft reset";
    endcase
  endfunction

  // Carry out an access at the given edge after origin. Its request edge, spi_sck edge 15 of
  // a read or 47 of a write, is held back to 2 ns after edge ACCESS_EDGES before it.
  task automatic placed_access(input bit write, input logic [14:0] address,
                               input logic [31:0] wdata, input realtime origin,
                               input int edge_number, input string name,
                               output logic [2:0] flags, output logic [31:0] data);
    realtime request;
    realtime start;
    logic [7:0] status_byte;
    request = origin + (edge_number - ACCESS_EDGES) * core_period_ns * 1ns + 2ns;
    start = request - (write ? 95 : 31) * SPI_HALF;
    flags = '0;
    data = '0;
    if (start < $realtime - 0.5ps) begin
      fail($sformatf("%s at edge %0d comes %0.1f ns too late", name, edge_number,
                     $realtime - start));
      return;
    end
    if (start > $realtime) begin
      #(start - $realtime);
    end
    host_stretch = 0;
    host_late = 1'b0;
    host_request_time = request;
    spi_access(write, address, wdata, status_byte, data);
    host_request_time = 0;
    flags = status_byte[2:0];
    if (host_late) begin
      fail($sformatf("%s at edge %0d missed its request edge", name, edge_number));
    end
  endtask

  // Read LANE_STATUS at a listed edge and compare its loop latency with the model's: the
  // release file's value once the lane has been measured, else 0
  task automatic status_read(input logic [63:0] entry, input realtime origin);
    logic [2:0] flags;
    logic [31:0] data;
    int kind;
    int lane;
    int symbol;
    int edge_number;
    int expected;
    kind = int'(entry[63:60]);
    lane = int'(entry[57:56]);
    symbol = int'(entry[55:40]);
    edge_number = int'(entry[19:0]);
    expected = entry[59] ? expected_loop_latency : 0;
    placed_access(1'b0, lane_register(lane, LANE_STATUS), '0, origin, edge_number,
                  "LANE_STATUS read", flags, data);
    if (flags !== 3'b001) begin
      fail($sformatf("LANE_STATUS read of lane %0d at edge %0d: flags %b", lane, edge_number,
                     flags));
    end else if (data[13:8] !== 6'(expected)) begin
      fail($sformatf("lane %0d loop latency %0d cycles at edge %0d (symbol %0d, %s), expected %0d",
                     lane, data[13:8], edge_number, symbol, status_kind(kind), expected));
    end
    $display("%0.1f ns: lane %0d loop latency %0d cycles at edge %0d (symbol %0d, %s)", $realtime,
             lane, data[13:8], edge_number, symbol, status_kind(kind));
  endtask

  // Set the core soft reset at the listed edge, in the middle of a lane's measurement
  task automatic set_core_reset_at(input logic [63:0] entry);
    logic [2:0] flags;
    logic [31:0] data;
    int edge_number;
    if (entry[63:60] != CORE_RESET) begin
      fail($sformatf("segment %0d: status list ends without a core soft reset", segment));
      return;
    end
    edge_number = int'(entry[19:0]);
    placed_access(1'b1, REG_CONTROL, 32'h1, segment_start, edge_number, "CONTROL core reset",
                  flags, data);
    stop_stream();
    if (flags !== 3'b001) begin
      fail($sformatf("CONTROL core reset at edge %0d: flags %b", edge_number, flags));
    end
    $display("%0.1f ns: core soft reset at edge %0d, in lane %0d's measurement of symbol %0d",
             $realtime, edge_number, entry[57:56], entry[55:40]);
    expect_read(REG_FIFO_LEVEL, 32'h0, level_mask, "FIFO_LEVEL in core reset");
  endtask

  // Clear the core soft reset with a write frame cut after its request edge, so that the next
  // frame can read LANE_STATUS at the edge that the next segment lists. The lanes' edge 0
  // follows the edge that carries the write out by RELEASE_EDGES.
  localparam int RELEASE_EDGES = 2;

  task automatic release_and_read(input int number);
    logic [63:0] words [STATUS_DEPTH];
    realtime origin;
    realtime first_edge;
    int write_edge;
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      words[i] = '1;
    end
    $readmemh($sformatf("%sstatus_%0d.hex", case_dir, number), words);
    if (words[0] === '1 || words[0][63:60] != FIRST_LOAD) begin
      fail($sformatf("case %s segment %0d lists no read after the restart", case_name, number));
      return;
    end

    // place the release one write frame after the next edge
    @(posedge core_clk);
    origin = $realtime;
    write_edge = ACCESS_EDGES + 1 + int'($ceil(95 * SPI_HALF / (core_period_ns * 1ns)));
    first_edge = origin + (write_edge + RELEASE_EDGES) * core_period_ns * 1ns;
    fork
      start_when_ready(number);
    join_none
    host_stretch = 0;
    host_late = 1'b0;
    host_request_time = origin + (write_edge - ACCESS_EDGES) * core_period_ns * 1ns + 2ns;
    spi_shift({1'b0, REG_CONTROL, 32'h0, 16'h0}, 48);
    host_request_time = 0;
    if (host_late) begin
      fail("cut CONTROL write missed its request edge");
    end
    $display("%0.1f ns: core soft reset cleared by a frame cut after bit 47", $realtime);

    // read in the next frame
    status_read(words[0], first_edge);
    wait (segment == number);
    if (segment_start > first_edge + 0.5ps || segment_start < first_edge - 0.5ps) begin
      fail($sformatf("lanes' edge 0 at %0.1f ns after the release, expected %0.1f ns",
                     segment_start, first_edge));
    end
    expect_read(REG_CONTROL, 32'h0, 32'h3, "CONTROL after the cut frame");
  endtask

  // Run at LOOP_GAIN 0x070A, freeze from an odd symbol, then align offset lanes at those gains
  task automatic run_gains();
    int freeze_symbol [LANES];
    power_up();
    wait_symbols(8);
    check_reset_registers();

    // nominal streams, whose records follow every step of the loop
    change_gains(1, 32'h070A, 1'b1);
    wait_symbols(40);
    freeze_all_odd(freeze_symbol);
    wait_symbols(4);
    for (int l = 0; l < lane_limit; l++) begin
      sweep_frozen_window(l, freeze_symbol[l]);
    end
    unfreeze_lanes();
    wait_records();
    check_running_status();
    check_no_events();

    // clean streams with lanes 1 and 3 offset, as in the slip run
    change_gains(2, 32'h070A, 1'b1);
    wait_symbols(8);
    align_lanes();
    wait_symbols(80);
    for (int l = 0; l < LANES; l++) begin
      if (sent_matched[l] < 40) begin
        fail($sformatf("lane %0d: %0d records matched the stream after the slip", l,
                       sent_matched[l]));
      end
    end
    slip_whole_symbol(1);
    expect_read(REG_LOOP_GAIN, 32'h070A, 32'h0F0F, "LOOP_GAIN at the end of segment 2");
    check_running_status();
    check_no_events();

    // lanes 1 and 2 at the upper clamp, where symbols close 25 and 26 cycles apart
    change_gains(3, CLAMP_GAINS, 1'b0);
    load_status(3);
    for (int i = 0; i < status_count; i++) begin
      if (status_entry[i][63:60] <= AFTER_LOAD) begin
        status_read(status_entry[i], segment_start);
      end
    end
    wait_records();

    // a core soft reset in the middle of a measurement, and a read after the restart
    set_core_reset_at(status_entry[status_count - 1]);
    release_and_read(4);
    wait_records();
    expect_read(REG_LOOP_GAIN, CLAMP_GAINS, 32'h0F0F, "LOOP_GAIN at the end");
    check_running_status();
    check_no_events();

    // A kp of 0 leaves the loop its integral path alone. Segment 0's clean streams need so
    // little correction that the model gives them the same records at kp 0 as at the reset
    // gains, while a proportional path that takes 0 for a gain kicks the NCO at every error.
    change_gains(0, ZERO_KP_GAINS, 1'b0);
    wait_records();
    expect_read(REG_LOOP_GAIN, ZERO_KP_GAINS, 32'h0F0F, "LOOP_GAIN with kp 0");
    check_running_status();
    check_no_events();
  endtask

  // Lane enable

  // The specification registers the record of a symbol that closed at sample s between edges
  // s + 30 + k and s + 30 + 4k, with every lane at one k. A write's request toggle changes at
  // spi_sck edge 47, which the bench puts 2 ns after core_clk edge E, so the first or the
  // second edge after E samples it and the write is carried out at E + 4 or E + 5. With E
  // from the old symbol's last record edge less 4 up to the new symbol's first record edge
  // less 6, every record of the old symbol follows the old mask and every record of the new
  // one the new mask, whatever the phase. Return the middle of that range.
  function automatic int enable_request_edge(input int entry, output bit placed);
    int old_close;
    int new_close;
    int low;
    int high;
    old_close = int'(enable_entry[entry][59:40]);
    new_close = int'(enable_entry[entry][39:20]);
    low = old_close + 30 + 4 * segment_k - 4;
    high = new_close + 30 + segment_k - 1 - 5;
    placed = low <= high;
    return (low + high + 1) / 2;
  endfunction

  task automatic enable_request_time(input int entry, output realtime request);
    bit placed;
    int edge_number;
    edge_number = enable_request_edge(entry, placed);
    if (!placed && enable_entry[entry][60]) begin
      fail($sformatf("segment %0d: LANE_ENABLE write for symbol %0d has no safe edge", segment,
                     enable_entry[entry][15:0]));
    end
    request = segment_start + edge_number * core_period_ns * 1ns + 2ns;
  endtask

  // Check the outcome of a LANE_ENABLE write and read the register back
  task automatic finish_enable_write(input int entry, input bit first_after,
                                     input logic [7:0] flags);
    logic [3:0] mask;
    mask = enable_entry[entry][19:16];
    host_request_time = 0;
    if (flags[2:0] !== 3'b001) begin
      fail($sformatf("LANE_ENABLE write of %h: flags %b", mask, flags[2:0]));
    end
    if (host_late) begin
      fail($sformatf("LANE_ENABLE write of %h missed its request edge", mask));
    end
    if (first_after && host_stretch > 44 * core_period_ns * 1ns) begin
      fail($sformatf("first LANE_ENABLE write after the reset held back %0.1f ns", host_stretch));
    end
    $display("%0.1f ns: LANE_ENABLE %h from symbol %0d, request edge held back %0.1f ns",
             $realtime, mask, enable_entry[entry][15:0], host_stretch);
    expect_read(REG_LANE_ENABLE, 32'(mask), '1, "LANE_ENABLE");
  endtask

  // Write a mask of the list with its request edge where enable_request_edge puts it. A
  // first write after a reset starts its frame at once and reaches the edge by stretching
  // spi_sck.
  task automatic write_lane_enable(input int entry, input bit first_after);
    logic [7:0] flags;
    logic [31:0] data;
    realtime request;
    enable_request_time(entry, request);
    if (!first_after) begin
      if (request - 95 * SPI_HALF < $realtime) begin
        fail($sformatf("LANE_ENABLE write for symbol %0d comes too late", enable_entry[entry][15:0]));
        return;
      end
      #(request - 95 * SPI_HALF - $realtime);
    end
    host_stretch = 0;
    host_late = 1'b0;
    host_request_time = request;
    spi_access(1'b1, REG_LANE_ENABLE, 32'(enable_entry[entry][19:16]), flags, data);
    finish_enable_write(entry, first_after, flags);
  endtask

  // Write the first mask of a segment that starts after the pin reset. The frame begins 5 ns
  // after the release, before the segment is loaded, and takes its request edge once it is.
  task automatic write_lane_enable_after_pin_reset(input int number);
    logic [7:0] flags;
    logic [31:0] data;
    realtime request;
    host_stretch = 0;
    host_late = 1'b0;
    host_request_time = 0;
    fork
      spi_access(1'b1, REG_LANE_ENABLE, enable_mask_of(number, 1), flags, data);
      begin
        wait (segment == number);
        enable_request_time(1, request);
        host_request_time = request;
      end
    join
    finish_enable_write(1, 1'b1, flags);
  endtask

  // Read the mask of a segment's entry before the segment is loaded
  function automatic logic [31:0] enable_mask_of(input int number, input int entry);
    logic [63:0] words [ENABLE_DEPTH];
    for (int i = 0; i < ENABLE_DEPTH; i++) begin
      words[i] = '1;
    end
    $readmemh($sformatf("%senables_%0d.hex", case_dir, number), words);
    return 32'(words[entry][19:16]);
  endfunction

  // Check the registers that release 1.1 adds
  task automatic check_revision();
    expect_read(REG_REVISION, expected_revision, '1, "REVISION");
    write_status(REG_REVISION, expected_revision ^ 32'h0000_0300, 3'b001, "REVISION");
    expect_read(REG_REVISION, expected_revision, '1, "REVISION after a write");
    expect_read(REG_ID, chip_id, '1, "ID");
  endtask

  // Check that the lanes run with every lane disabled: no byte leaves, the symbol counts
  // advance and no event is raised
  task automatic check_all_disabled();
    logic [31:0] first [LANES];
    realtime first_time [LANES];
    logic [31:0] data;
    int records_before;
    int advanced;
    int elapsed;
    records_before = records_total;
    records_forbidden = 1'b1;
    $display("%0.1f ns: every lane disabled", $realtime);
    expect_read(REG_LANE_ENABLE, 32'h0, '1, "LANE_ENABLE");
    expect_read(REG_FIFO_LEVEL, 32'h0, level_mask, "FIFO_LEVEL with every lane disabled");
    for (int l = 0; l < lane_limit; l++) begin
      read_value(lane_register(l, LANE_SYMBOL), first[l], "LANE_SYMBOL");
      first_time[l] = $realtime;
    end
    wait_symbols(40);
    for (int l = 0; l < lane_limit; l++) begin
      read_value(lane_register(l, LANE_SYMBOL), data, "LANE_SYMBOL");
      advanced = int'(data[15:0] - first[l][15:0]);
      elapsed = int'(($realtime - first_time[l]) / (32 * core_period_ns * 1ns));
      if (advanced < elapsed - 3 || advanced > elapsed + 3) begin
        fail($sformatf("lane %0d LANE_SYMBOL advanced by %0d in %0d symbol times with every lane disabled",
                       l, advanced, elapsed));
      end
    end
    check_revision();
    check_running_status();
    expect_read(REG_EVENTS, 32'h0, '1, "EVENTS with every lane disabled");
    expect_read(REG_FIFO_LEVEL, 32'h0, level_mask, "FIFO_LEVEL with every lane disabled");
    if (records_total != records_before) begin
      fail($sformatf("%0d records with every lane disabled", records_total - records_before));
    end
    records_forbidden = 1'b0;
  endtask

  // Disable and enable single lanes in traffic at k = 4 until every lane is disabled
  task automatic run_enable();
    power_up();
    wait (segment == 0);
    for (int i = 1; i < enable_count; i++) begin
      write_lane_enable(i, 1'b0);
    end
    wait_records();
    check_all_disabled();
    check_no_events();
  endtask

  // Write LANE_ENABLE around each reset: in traffic before the core soft reset, under it, in
  // the first frame after its release and in traffic at K_MAX, under the output soft reset
  // and in the first frame after it, and in the first frame after the pin reset
  task automatic run_enable_resets();
    realtime cut;
    logic [3:0] mask;
    power_up();
    wait (segment == 0);
    write_lane_enable(1, 1'b0);
    mask = enable_entry[1][19:16];
    wait_symbols(8);

    // The core soft reset keeps the mask, which a write under it changes (segment 1).
    $display("%0.1f ns: core soft reset", $realtime);
    cut = $realtime;
    assert_core_reset();
    check_prefix(cut);
    expect_read(REG_LANE_ENABLE, 32'(mask), '1, "LANE_ENABLE in the core soft reset");
    write_status(REG_LANE_ENABLE, enable_mask_of(1, 0), 3'b001, "LANE_ENABLE in the core soft reset");
    expect_read(REG_LANE_ENABLE, enable_mask_of(1, 0), '1, "LANE_ENABLE in the core soft reset");
    write_status(REG_SYMBOL_K, 32'(k_of_segment(1)), 3'b001, "SYMBOL_K under core reset");
    fork
      start_when_ready(1);
    join_none
    write_done(REG_CONTROL, 32'h0, "CONTROL");
    wait (segment == 1);
    write_lane_enable(1, 1'b1);
    for (int i = 2; i < enable_count && enable_entry[i][60]; i++) begin
      write_lane_enable(i, 1'b0);
    end

    // The output soft reset keeps the mask, and the write under it and the first after it
    // are carried out.
    $display("%0.1f ns: output soft reset", $realtime);
    mask = enable_entry[enable_count - 3][19:16];
    output_resetting = 1'b1;
    write_done(REG_CONTROL, 32'h2, "CONTROL output reset");
    output_held = 1'b1;
    byte_index = 0;
    for (int l = 0; l < LANES; l++) begin
      gap_allowed[l] = 1'b1;
      resume_pending[l] = 1'b1;
    end
    expect_read(REG_LANE_ENABLE, 32'(mask), '1, "LANE_ENABLE in the output soft reset");
    write_lane_enable(enable_count - 2, 1'b0);
    output_held = 1'b0;
    write_done(REG_CONTROL, 32'h0, "CONTROL");
    write_lane_enable(enable_count - 1, 1'b1);
    output_resetting = 1'b0;
    wait_records();
    for (int l = 0; l < LANES; l++) begin
      if (resume_pending[l] && !lane_closed[l]) begin
        fail($sformatf("lane %0d: no record after the output soft reset", l));
      end
    end
    expect_read(REG_EVENTS, 32'h0, 32'h1F, "EVENTS after the output soft reset");

    // The pin reset sets the mask back to 0xF, so segment 2 starts with every lane.
    $display("%0.1f ns: pin reset", $realtime);
    check_prefix($realtime);
    assert_pin_reset();
    #(500ns);
    release_pin_reset(2);
    #(5ns);
    write_lane_enable_after_pin_reset(2);
    check_reset_registers();
    check_revision();
    wait_records();
    check_running_status();
    check_no_events();
  endtask

  // Exchange of a dropped record at a full FIFO (R11.3)

  localparam int EXCHANGE_DEPTH = 8;
  localparam int EXCHANGE_PLACES = 2;
  logic [63:0] exchange_entry [EXCHANGE_DEPTH];

  // Let a number of records leave the full FIFO. Ready falls at the first byte of the last
  // one, so the serializer sends at most two more bytes of it and starts no other record.
  task automatic free_places(input int places);
    int started;
    started = records_started;
    out_ready = 1'b1;
    wait (records_started == started + places);
    out_ready = 1'b0;
    bytes_after_ready_fall = 0;
    expect_read(REG_FIFO_LEVEL, fifo_depth - places, level_mask, "FIFO_LEVEL with places freed");
  endtask

  // Raise out_ready for good just after the given edge of the segment
  task automatic raise_ready_after(input int edge_number);
    #(segment_start + edge_number * core_period_ns * 1ns + 1ns - $realtime);
    out_ready = 1'b1;
    $display("%0.1f ns: out_ready raised after edge %0d", $realtime, edge_number);
  endtask

  function automatic bit record_received(input logic [31:0] record);
    int lane;
    lane = int'(record[31:30]);
    for (int i = 0; i < records_seen[lane] && i < SEGMENT_DEPTH; i++) begin
      if (received[lane][i] === record) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Check that the model's written records of a window left the FIFO and its dropped one
  // never did
  task automatic check_exchange(input int window);
    logic [31:0] record;
    bit written;
    for (int i = 0; i < EXCHANGE_DEPTH && exchange_entry[i] !== '1; i++) begin
      if (exchange_entry[i][63:60] == 4'(window)) begin
        record = exchange_entry[i][31:0];
        written = exchange_entry[i][59];
        if (record_received(record) !== written) begin
          fail($sformatf("window %0d: lane %0d record %h %s, expected %s", window, record[31:30],
                         record, written ? "dropped" : "written", written ? "written" : "dropped"));
        end else begin
          $display("window %0d: lane %0d record %h %s", window, record[31:30], record,
                   written ? "written" : "dropped");
        end
      end
    end
  endtask

  // With every lane disabled a full FIFO must raise no overflow. Free two places in it and
  // meet them with lanes X, Y and Z. The first window enables all three and drops Z's record,
  // which sets EVENTS[4]. The second enables Y and Z alone, so Z's record takes the place
  // that X's took before and EVENTS[4] stays clear. Ready rises for good after the second
  // window's last record.
  task automatic run_enable_exchange();
    int ready_edge;
    for (int i = 0; i < EXCHANGE_DEPTH; i++) begin
      exchange_entry[i] = '1;
    end
    $readmemh({case_dir, "exchange_0.hex"}, exchange_entry);
    ready_edge = -1;
    for (int i = 0; i < EXCHANGE_DEPTH && exchange_entry[i] !== '1; i++) begin
      if (exchange_entry[i][63:60] == 4'd3) begin
        ready_edge = int'(exchange_entry[i][31:0]);
      end
    end
    if (ready_edge < 0) begin
      fail("exchange list has no out_ready edge");
      finish_run();
    end
    power_up();
    wait (segment == 0);
    wait_symbols(8);
    expect_read(REG_LANE_ENABLE, 32'(LANE_ENABLE_RESET), '1, "LANE_ENABLE after reset");

    $display("%0.1f ns: fill the FIFO", $realtime);
    allow_gaps(1'b1);
    irq_allowed = 1'b1;
    out_ready = 1'b0;
    bytes_after_ready_fall = 0;
    wait_symbols(fifo_depth / LANES + 8);
    expect_read(REG_FIFO_LEVEL, fifo_depth, level_mask, "FIFO_LEVEL when full");
    expect_read(REG_EVENTS, 32'h10, 32'h1F, "EVENTS after overflow");

    // every lane disabled, which must raise no overflow with the FIFO full
    write_lane_enable(1, 1'b0);
    write_done(REG_EVENTS, 32'h1F, "EVENTS clear");
    irq_allowed = 1'b0;
    expect_read(REG_EVENTS, 32'h0, 32'h1F, "EVENTS with a full FIFO and every lane disabled");
    wait_symbols(16);
    expect_read(REG_EVENTS, 32'h0, 32'h1F, "EVENTS with a full FIFO and every lane disabled");
    expect_read(REG_FIFO_LEVEL, fifo_depth, level_mask, "FIFO_LEVEL with every lane disabled");
    free_places(EXCHANGE_PLACES);

    // first window: X, Y and Z enabled
    irq_allowed = 1'b1;
    write_lane_enable(2, 1'b0);
    write_lane_enable(3, 1'b0);
    expect_read(REG_FIFO_LEVEL, fifo_depth, level_mask, "FIFO_LEVEL after the first window");
    expect_read(REG_EVENTS, 32'h10, 32'h1F, "EVENTS after the first window");
    if (spi_irq !== 1'b1) begin
      fail("spi_irq low after the first window overflowed the FIFO");
    end
    write_done(REG_EVENTS, 32'h1F, "EVENTS clear");
    irq_allowed = 1'b0;
    free_places(EXCHANGE_PLACES);

    // second window: Y and Z enabled, and the FIFO drains from its last record on
    fork
      raise_ready_after(ready_edge);
    join_none
    fork
      end_gaps_after_window();
    join_none
    write_lane_enable(4, 1'b0);
    expect_read(REG_EVENTS, 32'h0, 32'h1F, "EVENTS after the second window");

    // every lane enabled again
    write_lane_enable(5, 1'b0);
    wait_records();
    check_exchange(1);
    check_exchange(2);
    for (int l = 0; l < LANES; l++) begin
      if (records_skipped[l] == 0) begin
        fail($sformatf("lane %0d lost no record while the FIFO was full", l));
      end
    end
    check_running_status();
    check_no_events();
  endtask

  // Once the second window's last record has left the FIFO, the records that follow it
  // must come without a gap
  task automatic end_gaps_after_window();
    logic [31:0] last;
    for (int i = 0; i < EXCHANGE_DEPTH && exchange_entry[i] !== '1; i++) begin
      if (exchange_entry[i][63:60] == 4'd2) begin
        last = exchange_entry[i][31:0];
      end
    end
    while (!record_received(last)) begin
      #(1us);
    end
    $display("%0.1f ns: the second window has left the FIFO", $realtime);
    for (int l = 0; l < LANES; l++) begin
      resume_pending[l] = 1'b1;
    end
  endtask

  // Front-end lock loss

  // Edges are counted from an origin edge that a step takes when it starts.
  realtime edge_origin = 0;

  function automatic realtime edge_time(input int n);
    return edge_origin + n * core_period_ns * 1ns;
  endfunction

  task automatic take_edge_origin();
    @(posedge core_clk);
    edge_origin = $realtime;
  endtask

  // Drop the macro's lock at the given time
  task automatic drop_lock_at(input realtime start, input realtime length);
    #(start - $realtime);
    photon_fe_lock_pkg::drop(length);
  endtask

  // Check status[0] and spi_irq half a cycle after each edge around a loss whose first low
  // sample is edge f and whose last is edge f + low_edges - 1. status[0] is low from edge
  // f + 1 through edge f + low_edges, and spi_irq takes its new value at edge f + 3.
  task automatic watch_loss(input int f, input int low_edges, input bit irq_before,
                            input bit irq_after);
    bit expected;
    for (int k = f - 1; k <= f + low_edges + 1 || k <= f + 3; k++) begin
      #(edge_time(k) + core_period_ns * 0.5ns - $realtime);
      expected = !(k >= f + 1 && k <= f + low_edges);
      if (status[0] !== expected) begin
        fail($sformatf("status[0] %b after edge f + %0d of a lock loss, expected %b", status[0],
                       k - f, expected));
      end
      if (k == f + 2 && spi_irq !== irq_before) begin
        fail($sformatf("spi_irq %b after edge f + 2 of a lock loss, expected %b", spi_irq,
                       irq_before));
      end
      if (k == f + 3 && spi_irq !== irq_after) begin
        fail($sformatf("spi_irq %b after edge f + 3 of a lock loss, expected %b", spi_irq,
                       irq_after));
      end
    end
  endtask

  // Drop lock from the given time before edge f of a new origin, for the given time, and
  // carry out an access at edge f + offset. A toggle that changes 2 ns after edge n - 4 is
  // first sampled at edge n - 3, so the register file carries the access out at edge n.
  task automatic lock_loss(input realtime ahead, input realtime length, input int low_edges,
                           input bit irq_before, input bit irq_after, input bit write,
                           input logic [14:0] address, input logic [31:0] wdata,
                           input int offset, output logic [2:0] flags,
                           output logic [31:0] data);
    realtime request;
    logic [7:0] status_byte;
    string kind;
    kind = "read";
    if (write) begin
      kind = "write";
    end
    take_edge_origin();
    fork
      watch_loss(loss_edge, low_edges, irq_before, irq_after);
      drop_lock_at(edge_time(loss_edge) - ahead, length);
    join_none

    // A read is passed at spi_sck edge 15 and a write at edge 47.
    request = edge_time(loss_edge + offset - ACCESS_EDGES) + 2ns;
    if (request - (write ? 95 : 31) * SPI_HALF < $realtime) begin
      fail($sformatf("%s of %h at edge f + %0d of a lock loss comes too late", kind, address,
                     offset));
    end else begin
      #(request - (write ? 95 : 31) * SPI_HALF - $realtime);
    end
    spi_access(write, address, wdata, status_byte, data);
    flags = status_byte[2:0];
    $display("%0.1f ns: lock low for %0.1f ns from %0.1f ns before edge f, %s of %h at edge f + %0d",
             $realtime, length, ahead, kind, address, offset);
    if (flags !== 3'b001) begin
      fail($sformatf("access of %h at edge f + %0d of a lock loss: flags %b", address, offset,
                     flags));
    end
  endtask

  // Lose lock for three cycles and read EVENTS at edge f + offset
  task automatic loss_read(input int offset, input bit irq_before, input bit irq_after,
                           input logic [5:0] expected, input string name);
    logic [2:0] flags;
    logic [31:0] data;
    lock_loss(core_period_ns * 1ns - 2ns, 3 * core_period_ns * 1ns, 3, irq_before, irq_after,
              1'b0, REG_EVENTS, '0, offset, flags, data);
    if (data[5:0] !== expected) begin
      fail($sformatf("EVENTS %h at edge f + %0d %s, expected %h", data[5:0], offset, name,
                     expected));
    end
  endtask

  // Clear EVENTS[5] and check that spi_irq falls
  task automatic clear_lock_event();
    write_done(REG_EVENTS, 32'h20, "EVENTS clear");
    expect_read(REG_EVENTS, 32'h0, 32'h3F, "EVENTS after the clear");
    if (spi_irq !== 1'b0) begin
      fail("spi_irq high after EVENTS[5] was cleared");
    end
  endtask

  // Read once in the first frame after a reset and compare if done
  task automatic first_read(input logic [14:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input bit busy_allowed, input string name);
    logic [7:0] flags;
    logic [31:0] data;
    spi_access(1'b0, address, '0, flags, data);
    $display("%0.1f ns: first read of %s, flags %b data %h", $realtime, name, flags[2:0], data);
    if (flags[2:0] === 3'b001) begin
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("first read of %s: %h, expected %h", name, data & mask, expected & mask));
      end
    end else if (!(busy_allowed && flags[2:0] === 3'b010)) begin
      fail($sformatf("first read of %s: flags %b", name, flags[2:0]));
    end
    expect_read(address, expected, mask, name);
  endtask

  // Write IRQ_ENABLE under a soft reset, which must be carried out at once
  task automatic write_irq_enable_in_reset(input string name);
    write_status(REG_IRQ_ENABLE, 32'h20, 3'b001, {"IRQ_ENABLE in the ", name, " soft reset"});
    expect_read(REG_IRQ_ENABLE, 32'h20, 32'h3F, {"IRQ_ENABLE in the ", name, " soft reset"});
    write_status(REG_IRQ_ENABLE, 32'h3F, 3'b001, {"IRQ_ENABLE in the ", name, " soft reset"});
  endtask

  // Release a soft reset with a write carried out at edge w of a new origin, while a loss
  // sets EVENTS[5] at edge w + 1, and read EVENTS in the next frame
  task automatic release_with_loss(input string name);
    logic [2:0] flags;
    logic [31:0] data;
    lock_loss(core_period_ns * 1ns - 2ns, 3 * core_period_ns * 1ns, 3, 1'b0, 1'b1, 1'b1,
              REG_CONTROL, 32'h0, 1, flags, data);
    first_read(REG_EVENTS, 32'h20, 32'h3F, 1'b0, {"EVENTS after the ", name});
    expect_read(REG_CONTROL, 32'h0, 32'h3, "CONTROL");
    clear_lock_event();
  endtask

  // Drop lock around a reset of each domain, in traffic, and check EVENTS[5] and
  // IRQ_ENABLE[5] against every edge of a loss
  task automatic run_lock();
    logic [2:0] flags;
    logic [31:0] data;
    realtime cut;

    // A drop while rst_n is low is not recorded.
    hold_reset();
    wait (photon_stream_pkg::lock_time_ps >= 0);
    repeat (4) @(posedge core_clk);
    #(2ns);
    $display("%0.1f ns: lock dropped under rst_n", $realtime);
    photon_fe_lock_pkg::drop(3 * core_period_ns * 1ns);
    repeat (4) @(posedge core_clk);
    release_pin_reset(0);
    #(5ns);
    first_read(REG_EVENTS, 32'h0, 32'h3F, 1'b1, "EVENTS after rst_n");
    expect_read(REG_IRQ_ENABLE, 32'h1F, 32'h3F, "IRQ_ENABLE after rst_n");
    check_revision();
    wait_symbols(8);

    // In traffic the event is set at edge f + 2 and spi_irq rises at edge f + 3.
    $display("%0.1f ns: lock losses in traffic", $realtime);
    write_done(REG_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE");
    expect_read(REG_IRQ_ENABLE, 32'h3F, 32'h3F, "IRQ_ENABLE");
    irq_allowed = 1'b1;
    loss_read(2, 1'b0, 1'b1, 6'h00, "before the set");
    expect_read(REG_EVENTS, 32'h20, 32'h3F, "EVENTS after a lock loss");
    expect_read(REG_STATUS, 32'h1, 32'h1, "STATUS after lock returned");
    if (spi_irq !== 1'b1) begin
      fail("spi_irq low after a lock loss with IRQ_ENABLE[5] set");
    end

    // A further loss leaves the bit set, and only a 1 in bit 5 clears it.
    loss_read(3, 1'b1, 1'b1, 6'h20, "after a second loss");
    write_done(REG_EVENTS, 32'h1F, "EVENTS clear of bits 4:0");
    expect_read(REG_EVENTS, 32'h20, 32'h3F, "EVENTS after a clear of bits 4:0");
    if (spi_irq !== 1'b1) begin
      fail("spi_irq low after a clear of EVENTS[4:0]");
    end
    clear_lock_event();

    // With IRQ_ENABLE[5] clear the event is set and spi_irq stays low.
    irq_allowed = 1'b0;
    write_done(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE");
    expect_read(REG_IRQ_ENABLE, 32'h1F, 32'h3F, "IRQ_ENABLE");
    loss_read(3, 1'b0, 1'b0, 6'h20, "after the set");
    #(100ns);
    irq_allowed = 1'b1;
    write_done(REG_IRQ_ENABLE, 32'h20, "IRQ_ENABLE of bit 5 alone");
    expect_read(REG_IRQ_ENABLE, 32'h20, 32'h3F, "IRQ_ENABLE");
    if (spi_irq !== 1'b1) begin
      fail("spi_irq low after IRQ_ENABLE[5] was set with EVENTS[5] set");
    end
    write_done(REG_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE");
    clear_lock_event();

    // A drop of one cycle, and shorter drops across an edge, are seen.
    $display("%0.1f ns: short lock drops", $realtime);
    lock_loss(core_period_ns * 1ns - 2ns, core_period_ns * 1ns, 1, 1'b0, 1'b1, 1'b0, REG_EVENTS,
              '0, 3, flags, data);
    if (data[5:0] !== 6'h20) begin
      fail($sformatf("EVENTS %h after a drop of one cycle", data[5:0]));
    end
    clear_lock_event();
    lock_loss(1ns, 2ns, 1, 1'b0, 1'b1, 1'b0, REG_EVENTS, '0, 3, flags, data);
    if (data[5:0] !== 6'h20) begin
      fail($sformatf("EVENTS %h after a drop of 2 ns across an edge", data[5:0]));
    end
    clear_lock_event();
    lock_loss(0.2ns, 0.4ns, 1, 1'b0, 1'b1, 1'b0, REG_EVENTS, '0, 3, flags, data);
    if (data[5:0] !== 6'h20) begin
      fail($sformatf("EVENTS %h after a drop of 0.4 ns across an edge", data[5:0]));
    end
    clear_lock_event();

    // Clear the event while lock is still low, and let lock rise, which sets nothing.
    $display("%0.1f ns: lock rises after a clear", $realtime);
    lock_loss(core_period_ns * 1ns - 2ns, 600 * core_period_ns * 1ns, 600, 1'b0, 1'b1, 1'b1,
              REG_EVENTS, 32'h20, 10, flags, data);
    if (photon_fe_lock_pkg::dropped == 0) begin
      fail("lock rose before STATUS was read");
    end
    expect_read(REG_STATUS, 32'h0, 32'h1, "STATUS while lock is low");
    wait (photon_fe_lock_pkg::dropped == 0);
    repeat (4) @(posedge core_clk);
    expect_read(REG_EVENTS, 32'h0, 32'h3F, "EVENTS after lock rose");
    expect_read(REG_STATUS, 32'h1, 32'h1, "STATUS after lock rose");

    // A clear carried out at edge w meets losses whose first low sample is edge w - 3,
    // w - 2 and w - 1. Only the loss high in the cycle before w beats the clear.
    $display("%0.1f ns: clears against new losses", $realtime);
    for (int offset = 3; offset >= 1; offset--) begin
      lock_loss(core_period_ns * 1ns - 2ns, 3 * core_period_ns * 1ns, 3, 1'b0, 1'b1, 1'b1,
                REG_EVENTS, 32'h20, offset, flags, data);
      read_value(REG_EVENTS, data, "EVENTS");
      if (data[5:0] !== (offset == 3 ? 6'h00 : 6'h20)) begin
        fail($sformatf("EVENTS %h after a clear at edge f + %0d of a lock loss", data[5:0],
                       offset));
      end
      if (data[5]) begin
        clear_lock_event();
      end
    end

    // The output soft reset leaves the event running, and a write under it is carried out.
    $display("%0.1f ns: lock losses around the output soft reset", $realtime);
    output_resetting = 1'b1;
    write_done(REG_CONTROL, 32'h2, "CONTROL output reset");
    output_held = 1'b1;
    byte_index = 0;
    for (int l = 0; l < LANES; l++) begin
      gap_allowed[l] = 1'b1;
      resume_pending[l] = 1'b1;
    end
    loss_read(3, 1'b0, 1'b1, 6'h20, "in the output soft reset");
    clear_lock_event();
    write_irq_enable_in_reset("output");
    output_held = 1'b0;
    release_with_loss("output soft reset");
    output_resetting = 1'b0;
    wait_symbols(8);
    for (int l = 0; l < LANES; l++) begin
      if (resume_pending[l]) begin
        fail($sformatf("lane %0d: no record after the output soft reset", l));
      end
    end

    // The same with the core soft reset, which restarts the lanes with segment 1
    $display("%0.1f ns: lock losses around the core soft reset", $realtime);
    cut = $realtime;
    assert_core_reset();
    check_prefix(cut);
    loss_read(3, 1'b0, 1'b1, 6'h20, "in the core soft reset");
    clear_lock_event();
    write_irq_enable_in_reset("core");
    fork
      start_when_ready(1);
    join_none
    release_with_loss("core soft reset");
    wait (segment == 1);
    wait_symbols(8);

    // rst_n clears the event and IRQ_ENABLE[5], and no drop under it or across its release
    // is recorded.
    $display("%0.1f ns: lock losses around rst_n", $realtime);
    loss_read(3, 1'b0, 1'b1, 6'h20, "before rst_n");
    check_prefix($realtime);
    if (!release_2_1) begin
      fill_before_reset("pin reset");
    end
    assert_pin_reset();
    out_ready = 1'b1;
    irq_allowed = 1'b0;
    repeat (8) @(posedge core_clk);
    #(2ns);
    photon_fe_lock_pkg::drop(3 * core_period_ns * 1ns);
    repeat (8) @(posedge core_clk);
    fork
      photon_fe_lock_pkg::drop(24 * core_period_ns * 1ns);
    join_none
    repeat (4) @(posedge core_clk);
    release_pin_reset(2);
    #(5ns);
    first_read(REG_EVENTS, 32'h0, 32'h3F, 1'b1, "EVENTS after rst_n");
    expect_read(REG_IRQ_ENABLE, 32'h1F, 32'h3F, "IRQ_ENABLE after rst_n");
    expect_read(REG_STATUS, 32'h1, 32'h1, "STATUS after rst_n");

    // The first fall after lock was seen high is recorded.
    write_done(REG_IRQ_ENABLE, 32'h3F, "IRQ_ENABLE");
    irq_allowed = 1'b1;
    loss_read(3, 1'b0, 1'b1, 6'h20, "after rst_n");
    clear_lock_event();
    irq_allowed = 1'b0;
    wait_records();
    check_running_status();
    expect_read(REG_EVENTS, 32'h0, 32'h3F, "EVENTS at the end");
  endtask

  // Main
  bit run_started = 1'b0;

  // Take the expected REVISION and loop latency, the core_clk period and the lock-loss edge
  // from the release file of the cases. Plusargs override each, but a period other than that
  // of the cases fails, and so does a loss edge before which a write frame can't fit.
  // A release after 2.1 adds its ID, FIFO depth and overflow point in words 4 to 6. Release
  // 2.1's file has four words, and the bench then expects release 2.1's ID and 256-record
  // FIFO and runs release 2.1's steps alone.
  task automatic read_release(output bit done);
    logic [31:0] words [7];
    real period_ns;
    int first_loss_edge;
    bit missing;
    done = 1'b0;
    for (int i = 0; i < 7; i++) begin
      words[i] = '1;
    end
    $readmemh({case_root, "release.hex"}, words);
    missing = 1'b0;
    for (int i = 0; i < 4; i++) begin
      missing |= words[i] === '1;
    end
    if (missing || words[2] == 0) begin
      fail($sformatf("no release file of four words in %s", case_root));
      finish_run();
      return;
    end
    expected_revision = words[0];
    expected_loop_latency = int'(words[1]);
    functional_period_ns = real'(words[2]) / 1000.0;
    loss_edge = int'(words[3]);

    // take the FIFO words of a later release, all three or none
    if (words[4] !== '1 || words[5] !== '1 || words[6] !== '1) begin
      if (words[4] === '1 || words[5] === '1 || words[6] === '1 || words[5] < RELEASE_2_1_DEPTH
          || (words[5] & (words[5] - 1)) != 0) begin
        fail($sformatf("release file in %s has FIFO words %h %h %h, expected an ID, a depth of a power of two from %0d and an overflow point",
                       case_root, words[4], words[5], words[6], RELEASE_2_1_DEPTH));
        finish_run();
        return;
      end
      release_2_1 = 1'b0;
      chip_id = words[4];
      fifo_depth = int'(words[5]);
      overflow_point = int'(words[6]);
      level_mask = 32'((fifo_depth << 1) - 1);
    end
    void'($value$plusargs("id=%h", chip_id));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (longint'(period_ns * 1000.0) != longint'(words[2])) begin
        fail($sformatf("core_clk %.3f ns, but the cases in %s are made for %0d ps", period_ns,
                       case_root, words[2]));
        finish_run();
        return;
      end
      functional_period_ns = period_ns;
    end
    void'($value$plusargs("revision=%h", expected_revision));
    void'($value$plusargs("loop_latency=%d", expected_loop_latency));
    void'($value$plusargs("loss_edge=%d", loss_edge));
    core_period_ns = functional_period_ns;

    // The first access of a lock-loss step is a write carried out at the loss edge + 1.
    first_loss_edge = ACCESS_EDGES - 1
                    + int'($ceil((95 * SPI_HALF - 2ns) / (core_period_ns * 1ns)));
    if (loss_edge < first_loss_edge) begin
      fail($sformatf({"lock-loss edge %0d from %srelease.hex is before edge %0d, the first that ",
                      "leaves a write frame room at %.3f ns"}, loss_edge, case_root, first_loss_edge,
                     core_period_ns));
      finish_run();
      return;
    end
    done = 1'b1;
  endtask

  initial begin
    bit done;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_root=%s", case_root));
    case_dir = {case_root, case_name, "/"};
    read_release(done);
    if (done) begin
      busy_limit = int'($floor(BUSY_CYCLES * core_period_ns * 1ns / FRAME_TIME));
      deadline = symbol_span(WATCHDOG_SYMBOLS);
      settings_read = 1'b1;
      $display("chip bench: case %s, core_clk %.3f ns, out_clk %.1f ns, spi_sck %.1f ns",
               case_name, core_period_ns, out_period_ns, 2 * SPI_HALF / 1ns);
      $display("expected REVISION %h, loop latency %0d cycles, lock losses at edge %0d",
               expected_revision, expected_loop_latency, loss_edge);
      $display("expected ID %h, FIFO of %0d records, first refusal after %0d records%s", chip_id,
               fifo_depth, overflow_point, release_2_1 ? " (release 2.1's file)" : "");
    end
    for (int l = 0; l < LANES; l++) begin
      lane_first[l] = 0;
      lane_count[l] = 0;
      record_pointer[l] = 0;
      records_seen[l] = 0;
      records_skipped[l] = 0;
      gap_allowed[l] = 1'b0;
      seq_valid[l] = 1'b0;
      aligned_from[l] = -1;
      before_slip[l] = -1;
      sent_count[l] = 0;
      refusal_expected[l] = 1'b0;
      refusal_seen[l] = 1'b0;
    end
    case (case_name)
      "workload", "ppm_plus", "ppm_minus", "stalls", "resets", "spi", "kchange", "slip",
      "gains": begin
        run_started = 1'b1;
      end
      "enable", "enable_resets", "enable_exchange": begin
        enable_case = 1'b1;
        run_started = 1'b1;
      end
      // The lock run takes the segments of the reset run.
      "lock": begin
        case_dir = {case_root, "resets/"};
        run_started = 1'b1;
      end
      default: begin
        fail($sformatf("unknown case %s", case_name));
        finish_run();
      end
    endcase
  end

  // Each run is a process of its own.
  initial begin
    wait (run_started);
    if (case_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (case_name == "ppm_plus" || case_name == "ppm_minus") begin
      run_ppm();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (case_name == "stalls") begin
      run_stalls();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (case_name == "resets") begin
      run_resets();
      // The lock-loss checks follow on the same segments, so the bench keeps its twelve runs.
      $display("%0.1f ns: lock-loss checks", $realtime);
      run_lock();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (case_name == "spi") begin
      run_spi();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (case_name == "kchange") begin
      run_kchange();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (case_name == "slip") begin
      run_slip();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (case_name == "gains") begin
      run_gains();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (case_name == "enable") begin
      run_enable();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (case_name == "enable_resets") begin
      run_enable_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (case_name == "enable_exchange") begin
      run_enable_exchange();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (case_name == "lock") begin
      run_lock();
      finish_run();
    end
  end

  // Stop a hung run
  always @(posedge core_clk) begin
    if ($realtime > deadline) begin
      fail("watchdog: run not complete");
      finish_run();
    end
  end

  // Report and stop
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("%0d SPI frames, %0d records, %0d compared", frames, records_total, records_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
  endtask

endmodule
