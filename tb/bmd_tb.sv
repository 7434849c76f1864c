`timescale 1ns / 1ps

module bmd_tb;

  localparam int STREAM_MAX = 65536;
  localparam int WORD_MAX = 65536;
  localparam int ROW_MAX = WORD_MAX / 4;
  localparam int STRIPE_MAX = 256;
  localparam int RING_BITS = 49;
  localparam int RING_GAP = 6;
  localparam int RESET_CYCLES = 3;
  localparam int RING_SETTLE_EDGES = 4;
  localparam int QUIET_CYCLES = 100;
  localparam int STALL_LIMIT = 20000;
  localparam int BLOCKED_CYCLES = 100;
  localparam real WATCHDOG_NS = 4.0e6;
  localparam logic [31:0] FILLER_WORD = 32'h0000_0000;

  // clocks
  real clk_period_ns = 13.333;
  real ring_period_ns = 50.2;
  real ring_phase_ns = 0.0;
  int unsigned seed = 1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 13.333;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ring_clk runs slightly off 20 MHz with a phase that the seed moves, so its edges
  // drift across clk through every run
  initial begin
    int unsigned ring_seed;
    if (!$value$plusargs("seed=%d", ring_seed)) ring_seed = 1;
    ring_period_ns = 50.0 + 0.05 + 0.05 * (ring_seed % 5);
    ring_phase_ns = 1.0 + (ring_seed * 7919 % 4900) / 100.0;
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // design ports
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_ready = 1'b0;
  logic        ring_din = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_dout;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  bmd dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(out_ready),
    .ring_din(ring_din),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_dout(ring_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 25) $display("ERROR further errors are counted, not printed");
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end in time");
    finish_bench();
  end

  // random numbers from the seed alone, so that a run repeats exactly
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [RING_BITS-1:0] random_segment();
    logic [63:0] value;
    value = {random_word(), random_word()};
    return value[RING_BITS-1:0];
  endfunction

  // case data
  string case_dir = "tests/cases";
  string case_name = "";
  logic [31:0] stream_mem [0:STREAM_MAX-1];
  logic [67:0] rows_mem [0:WORD_MAX-1];
  logic [31:0] timing_mem [0:ROW_MAX-1];
  logic [31:0] meta_mem [0:4];
  logic [31:0] error_mem [0:0];

  int stream_words = 0;
  int expected_words = 0;
  logic [2:0] expected_errors = '0;
  int expected_rows = 0;
  int expected_stripes = 0;
  int stripe_words [0:STRIPE_MAX-1];
  int stripe_spans [0:STRIPE_MAX-1];
  int error_words = 0;
  int case_stripes = 0;

  // per-case expectation of the configuration, applied over the expected file
  bit invert_stripe [0:STRIPE_MAX-1];
  bit zero_image = 1'b0;

  // engine controls, written by the main thread only after a rising clk edge
  bit bench_armed = 1'b0;
  bit feed_enable = 1'b0;
  bit feed_filler = 1'b0;
  int feed_limit = STREAM_MAX;
  int feed_mode = 0;
  int out_mode = 0;
  bit out_check = 1'b0;
  bit hold_output = 1'b0;
  int hold_at_word = 0;
  int word_limit = WORD_MAX;
  string word_limit_reason = "";
  bit watch_rate = 1'b0;

  // engine state
  int cycle = 0;
  int clk_release_edges = 0;
  int ring_release_edges = 0;
  int in_count = 0;
  int out_count = 0;
  bit in_offered = 1'b0;
  int in_gap = 0;
  int out_stall = 0;
  int in_blocked = 0;
  bit started = 1'b0;
  int first_in_cycle = 0;
  int last_out_cycle = 0;
  int last_activity = 0;
  int expected_stripe = 0;
  int stripe_first_cycle = 0;
  int stripe_cycles = 0;
  int stripes_seen = 0;
  int stripe_first_word = 0;
  bit rate_span = 1'b0;
  int rate_gaps = 0;
  int row_first_cycle [0:ROW_MAX-1];
  bit out_held = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  int reset_events = 0;
  int seen_reset_events = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) clk_release_edges = 0;
    else if (clk_release_edges < 3) clk_release_edges = clk_release_edges + 1;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_release_edges = 0;
    else if (ring_release_edges < 3) ring_release_edges = ring_release_edges + 1;
  end

  // reset assertion acts at once on the port flops
  always @(negedge rst_n) begin
    reset_events++;
    #0.05;
    if (bench_armed && (in_ready || out_valid))
      fail($sformatf("in_ready %0b out_valid %0b right after rst_n fell", in_ready, out_valid));
  end

  always @(negedge ring_rst_n) begin
    #0.05;
    if (bench_armed && ring_dout)
      fail("ring_dout high right after ring_rst_n fell");
  end

  always @(negedge ring_clk) begin
    if (bench_armed && (!ring_rst_n || ring_release_edges < (test_mode ? 1 : 2)) && ring_dout)
      fail("ring_dout high while the ring domain is in reset");
  end

  function automatic logic [67:0] expected_entry(input int index);
    logic [67:0] entry;
    entry = rows_mem[index];
    if (zero_image) entry[63:0] = '0;
    if (invert_stripe[expected_stripe]) entry[63:0] = ~entry[63:0];
    return entry;
  endfunction

  // all port activity of the clk domain happens here: inputs change at the falling edge,
  // and a transfer at the next rising edge is known from the values set now
  always @(negedge clk) begin
    bit in_reset;
    bit ready;
    bit reset_between;
    logic [67:0] entry;
    int row;

    // the domain leaves reset at the second edge after the pin rises, and in_ready may
    // rise only at the third; test_mode takes the pin straight to the domain
    in_reset = !rst_n || clk_release_edges < (test_mode ? 1 : 3);
    reset_between = reset_events != seen_reset_events;
    seen_reset_events = reset_events;

    // port rules
    if (bench_armed && in_reset && (in_ready || out_valid))
      fail($sformatf("in_ready %0b out_valid %0b while rst_n is in effect", in_ready, out_valid));
    if (bench_armed && out_held && !in_reset && !reset_between) begin
      if (!out_valid)
        fail("out_valid fell before the word was taken");
      else if (out_data !== held_data || out_last !== held_last)
        fail($sformatf("out_data changed while out_ready was low: %016h -> %016h", held_data, out_data));
    end

    // with out_ready held high, a stripe's rows follow one another without an idle cycle from
    // the first word of its second row to its out_last word
    if (watch_rate && rate_span && !out_valid && !in_reset) begin
      rate_gaps++;
      if (rate_gaps <= 5)
        fail($sformatf("%s: out_valid 0 in cycle %0d, in stripe %0d between its second row's first word and its out_last word",
                       case_name, cycle + 1 - first_in_cycle, expected_stripe));
    end

    // output side
    ready = 1'b1;
    if (out_mode == 1) begin
      if (out_stall > 0) begin
        out_stall--;
        ready = 1'b0;
      end else if (random_word() % 8 == 0) begin
        out_stall = random_word() % 24;
        ready = 1'b0;
      end
    end
    if (hold_output && out_count >= hold_at_word) ready = 1'b0;
    out_ready = ready;

    if (out_valid && out_ready && !in_reset) begin
      last_activity = cycle;
      if (out_check) begin
        row = out_count / 4;
        if (out_count >= word_limit) begin
          fail($sformatf("%s: word %0d left %s", case_name, out_count, word_limit_reason));
          word_limit = WORD_MAX;
        end
        if (out_count >= expected_words) begin
          fail($sformatf("%s: unexpected word %0d after the last expected one: %016h last %0b",
                         case_name, out_count, out_data, out_last));
        end else begin
          entry = expected_entry(out_count);
          if (out_data !== entry[63:0] || out_last !== entry[64])
            fail($sformatf("%s: row %0d word %0d: expected %016h last %0b, got %016h last %0b",
                           case_name, row, out_count % 4, entry[63:0], entry[64], out_data, out_last));
          if (out_count % 4 == 0) begin
            row_first_cycle[row] = cycle + 1;
            if (out_count == 0 || rows_mem[out_count-1][64]) begin
              stripe_first_cycle = cycle + 1;
              stripe_first_word = out_count;
            end
            if (out_count - stripe_first_word == 4) rate_span = 1'b1;
          end
          if (entry[64]) begin
            rate_span = 1'b0;
            if (expected_stripe < STRIPE_MAX)
              stripe_spans[expected_stripe] = cycle + 1 - stripe_first_cycle + 1;
            stripe_cycles += cycle + 1 - stripe_first_cycle + 1;
            stripes_seen++;
            expected_stripe++;
          end
        end
        last_out_cycle = cycle + 1;
        out_count++;
      end
    end
    out_held = out_valid && !out_ready && !in_reset;
    held_data = out_data;
    held_last = out_last;

    // input side
    if (!feed_enable) begin
      in_valid = 1'b0;
      in_offered = 1'b0;
    end else begin
      if (in_offered) begin
        in_valid = 1'b1;
      end else if (in_count >= feed_limit || (in_count >= stream_words && !feed_filler)) begin
        in_valid = 1'b0;
      end else if (feed_mode == 1) begin
        if (in_gap > 0) begin
          in_gap--;
          in_valid = 1'b0;
        end else if (random_word() % 6 == 0) begin
          in_gap = random_word() % 10;
          in_valid = 1'b0;
        end else begin
          in_valid = 1'b1;
        end
      end else if (feed_mode == 2) begin
        if (in_gap > 0) begin
          in_gap--;
          in_valid = 1'b0;
        end else begin
          in_valid = 1'b1;
        end
      end else begin
        in_valid = 1'b1;
      end
    end
    if (in_valid) in_data = in_count < stream_words ? stream_mem[in_count] : FILLER_WORD;
    else in_data = random_word();

    if (in_valid && in_ready && !in_reset) begin
      if (!started) begin
        started = 1'b1;
        first_in_cycle = cycle + 1;
      end
      in_count++;
      in_offered = 1'b0;
      last_activity = cycle;
      if (feed_mode == 2) in_gap = 3 + random_word() % 4;
    end else begin
      in_offered = in_valid;
    end
    in_blocked = (in_valid && !in_ready) ? in_blocked + 1 : 0;
  end

  // clock helpers
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // a reset pin changes only a quarter period after a falling edge of its own clock, so
  // that no bench check or design edge ever races with it
  task automatic assert_rst_n();
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
  endtask

  task automatic release_rst_n();
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic assert_ring_rst_n();
    @(negedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_rst_n = 1'b0;
  endtask

  task automatic release_ring_rst_n();
    @(negedge ring_clk);
    #(ring_period_ns / 4.0);
    ring_rst_n = 1'b1;
  endtask

  // rst_n is held for three cycles of each clock, so that a snapshot that the clk side has
  // already acknowledged lands before the clk side can answer again
  task automatic hold_rst_n();
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      repeat (RESET_CYCLES) @(posedge ring_clk);
    join
  endtask

  // returns at the release edge
  task automatic pulse_rst_n();
    assert_rst_n();
    hold_rst_n();
    release_rst_n();
    repeat (2) @(posedge clk);
  endtask

  task automatic pulse_ring_rst_n(input int edges);
    assert_ring_rst_n();
    repeat (edges) @(posedge ring_clk);
    release_ring_rst_n();
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic offer_ring_shifts();
    ring_din = 1'b1;
    ring_shift = 1'b1;
  endtask

  // ring access
  task automatic ring_exchange(input logic [RING_BITS-1:0] write_bits,
                               output logic [RING_BITS-1:0] read_bits);
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
      @(negedge ring_clk);
      read_bits[bit_index] = ring_dout;
      ring_din = write_bits[bit_index];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_din = 1'b0;
  endtask

  // capture, then shift from the very next edge on
  task automatic ring_capture_exchange(input logic [RING_BITS-1:0] write_bits,
                                       output logic [RING_BITS-1:0] read_bits);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
      @(negedge ring_clk);
      ring_capture = 1'b0;
      read_bits[bit_index] = ring_dout;
      ring_din = write_bits[bit_index];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_din = 1'b0;
  endtask

  task automatic ring_capture_pulse();
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
  endtask

  task automatic ring_update_pulse();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // capture, wait the stated gap, then shift the segment out
  task automatic ring_read(input logic [RING_BITS-1:0] write_bits,
                           output logic [RING_BITS-1:0] read_bits);
    ring_capture_pulse();
    repeat (RING_GAP - 1) @(negedge ring_clk);
    ring_exchange(write_bits, read_bits);
  endtask

  logic [3:0] current_config = 4'b0000;

  task automatic ring_configure(input logic [3:0] config_bits);
    logic [RING_BITS-1:0] discard;
    ring_exchange({45'b0, config_bits}, discard);
    ring_update_pulse();
    current_config = config_bits;
    ring_cycles(3);
  endtask

  task automatic check_status(input logic [2:0] errors_expected, input int rows, input int stripes);
    logic [RING_BITS-1:0] segment;
    ring_read({45'b0, current_config}, segment);
    if (segment[5] !== 1'b1)
      fail($sformatf("%s: snapshot_valid is 0 after the capture-to-shift gap (segment %013h)",
                     case_name, segment));
    if (segment[4:0] !== {1'b0, current_config})
      fail($sformatf("%s: capture gave configuration %05b, expected %05b", case_name,
                     segment[4:0], {1'b0, current_config}));
    if (segment[8:6] !== errors_expected)
      fail($sformatf("%s: error bits {run_overflow, ref_overflow, format_error} = %03b, expected %03b",
                     case_name, segment[8:6], errors_expected));
    if (segment[24:9] !== stripes[15:0])
      fail($sformatf("%s: stripe_count %0d, expected %0d", case_name, segment[24:9], stripes[15:0]));
    if (segment[48:25] !== rows[23:0])
      fail($sformatf("%s: row_count %0d, expected %0d", case_name, segment[48:25], rows[23:0]));
  endtask

  task automatic check_case_status();
    check_status(expected_errors, expected_rows, expected_stripes);
  endtask

  // case files
  task automatic load_case(input string name, input bit with_timing);
    string base;
    base = {case_dir, "/", name};
    case_name = name;
    for (int index = 0; index < 5; index++) meta_mem[index] = 32'hffff_ffff;
    $readmemh({base, ".meta.hex"}, meta_mem);
    $readmemh({base, ".stream.hex"}, stream_mem);
    $readmemh({base, ".rows.hex"}, rows_mem);
    if (with_timing) $readmemh({base, ".timing.hex"}, timing_mem);
    stream_words = meta_mem[0];
    expected_words = meta_mem[1];
    expected_errors = meta_mem[2][2:0];
    expected_rows = meta_mem[3];
    expected_stripes = meta_mem[4];
    if (meta_mem[0] == 0 || meta_mem[0] > STREAM_MAX || meta_mem[1] > WORD_MAX
        || meta_mem[1] % 4 != 0 || meta_mem[2] > 7 || meta_mem[3] != meta_mem[1] / 4
        || meta_mem[4] > STRIPE_MAX) begin
      fail($sformatf("%s: unreadable case (meta %0d %0d %0d %0d %0d)", name, meta_mem[0],
                     meta_mem[1], meta_mem[2], meta_mem[3], meta_mem[4]));
      stream_words = 0;
      expected_words = 0;
    end
    feed_limit = STREAM_MAX;
    error_words = 0;
    if (expected_errors != 3'b000) begin
      error_mem[0] = 32'hffff_ffff;
      $readmemh({base, ".error.hex"}, error_mem);
      error_words = error_mem[0];
      if (error_mem[0] == 0 || error_mem[0] > stream_words) begin
        fail($sformatf("%s: unreadable error file (%0d words)", name, error_mem[0]));
        error_words = stream_words;
      end
    end
    case_stripes = 0;
    for (int index = 0; index < expected_words; index++) begin
      if (rows_mem[index][67:65] != 3'b000) begin
        fail($sformatf("%s: expected word %0d is malformed", name, index));
        break;
      end
      if (rows_mem[index][64]) begin
        if (case_stripes < STRIPE_MAX) stripe_words[case_stripes] = index + 1;
        case_stripes++;
      end
    end
    if (case_stripes != expected_stripes)
      fail($sformatf("%s: %0d out_last words in the expected rows, %0d stripes in meta", name,
                     case_stripes, expected_stripes));
    for (int index = 0; index < STRIPE_MAX; index++) invert_stripe[index] = 1'b0;
    zero_image = 1'b0;
  endtask

  // a case runs from the engine; the main thread arms it and waits for its end
  task automatic start_case(input int input_mode, input int output_mode, input bit filler);
    @(posedge clk);
    in_count = 0;
    out_count = 0;
    in_offered = 1'b0;
    in_gap = 0;
    out_stall = 0;
    started = 1'b0;
    expected_stripe = 0;
    stripe_cycles = 0;
    stripes_seen = 0;
    stripe_first_word = 0;
    rate_span = 1'b0;
    rate_gaps = 0;
    word_limit = WORD_MAX;
    last_activity = cycle;
    feed_mode = input_mode;
    out_mode = output_mode;
    feed_filler = filler;
    if (filler && error_words > 0) feed_limit = error_words;
    out_check = 1'b1;
    feed_enable = 1'b1;
  endtask

  // waits for the end of a case, judged by the engine's counters
  task automatic wait_case(input bit error_case, output bit stalled);
    bit done;
    done = 1'b0;
    stalled = 1'b0;
    while (!done) begin
      @(posedge clk);
      if (out_count >= expected_words && !hold_output) begin
        if (error_case) done = in_blocked >= BLOCKED_CYCLES;
        else done = in_count >= stream_words;
      end
      if (cycle - last_activity > STALL_LIMIT) begin
        fail($sformatf("%s: no progress for %0d cycles: %0d of %0d words out, %0d of %0d words in",
                       case_name, STALL_LIMIT, out_count, expected_words, in_count, stream_words));
        done = 1'b1;
        stalled = 1'b1;
      end
    end
  endtask

  // an error case is fed up to the word that completes the faulty token and then rests, so
  // the error bit is set while no word is offered; at most two words may then be taken
  task automatic finish_error_case();
    bit done;
    bit stalled;
    int taken;
    done = 1'b0;
    stalled = 1'b0;
    while (!done) begin
      @(posedge clk);
      done = in_count >= error_words && out_count >= expected_words;
      if (cycle - last_activity > STALL_LIMIT) begin
        fail($sformatf("%s: no progress for %0d cycles: %0d of %0d words out, %0d of the %0d words before the error in",
                       case_name, STALL_LIMIT, out_count, expected_words, in_count, error_words));
        done = 1'b1;
        stalled = 1'b1;
      end
    end
    clk_cycles(QUIET_CYCLES);
    if (stalled) return;

    taken = in_count;
    feed_limit = STREAM_MAX;
    last_activity = cycle;
    wait_case(1'b1, stalled);
    if (!stalled && in_count - taken > 2)
      fail($sformatf("%s: %0d words taken after the error was raised, at most 2 allowed",
                     case_name, in_count - taken));
  endtask

  task automatic finish_case(input bit error_case);
    bit stalled;
    if (error_case && feed_limit < STREAM_MAX) finish_error_case();
    else wait_case(error_case, stalled);
    feed_enable = 1'b0;
    clk_cycles(QUIET_CYCLES);
    if (out_count != expected_words)
      fail($sformatf("%s: %0d words out, expected %0d", case_name, out_count, expected_words));
  endtask

  task automatic run_case(input string name, input int input_mode, input int output_mode);
    bit error_case;
    load_case(name, 1'b0);
    error_case = expected_errors != 3'b000;
    start_case(input_mode, output_mode, error_case);
    finish_case(error_case);
  endtask

  task automatic check_timing();
    int mismatches;
    int first_row;
    int low;
    int high;
    int difference;
    mismatches = 0;
    first_row = -1;
    low = 0;
    high = 0;
    for (int row = 0; row < expected_words / 4; row++) begin
      difference = (row_first_cycle[row] - first_in_cycle) - int'(timing_mem[row]);
      if (difference != 0) begin
        if (mismatches == 0) begin
          first_row = row;
          low = difference;
          high = difference;
        end
        if (difference < low) low = difference;
        if (difference > high) high = difference;
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: row %0d first word in cycle %0d, expected %0d", case_name, first_row,
                     row_first_cycle[first_row] - first_in_cycle, timing_mem[first_row]));
      fail($sformatf("%s: %0d of %0d rows off the expected cycle, by %0d to %0d cycles",
                     case_name, mismatches, expected_words / 4, low, high));
    end else begin
      $display("%s: every row's first word in its expected cycle", case_name);
    end
  endtask

  // from a random start the pins stay high for a few edges first, so that the
  // synchronized resets see a real falling edge and clear flops behind clock gates too
  // the design's own assertions describe reset-reachable states only, so they
  // are held off until both resets have acted on the random start
  task automatic initial_reset();
    $assertoff(0, dut);
    repeat (3) @(posedge ring_clk);
    assert_ring_rst_n();
    assert_rst_n();
    @(posedge ring_clk);
    $asserton(0, dut);
    bench_armed = 1'b1;
    repeat (RESET_CYCLES + 1) @(posedge ring_clk);

    // the first STRIPE after ring_rst_n waits for the ring side, a wait that follows the phase
    // of ring_clk, so rst_n rises only once the ring side has settled and timed cases keep
    // their cycles
    release_ring_rst_n();
    repeat (RING_SETTLE_EDGES) @(posedge ring_clk);
    release_rst_n();
    repeat (2) @(posedge clk);
    current_config = 4'b0000;
    @(posedge clk);
    out_check = 1'b1;
    expected_words = 0;
    out_count = 0;
  endtask

  task automatic fresh_clk_domain();
    @(posedge clk);
    feed_enable = 1'b0;
    out_check = 1'b0;
    pulse_rst_n();
    @(posedge clk);
    out_check = 1'b1;
    expected_words = 0;
    out_count = 0;
  endtask

  // runs
  task automatic test_tokens();
    load_case("tokens", 1'b1);
    start_case(0, 0, 1'b0);
    finish_case(1'b0);
    check_timing();
    check_case_status();
  endtask

  task automatic test_workload();
    int total_cycles;
    int rows;
    int sustained_rows;
    int sustained_cycles;
    int first_row;
    real gbps;
    load_case("workload", 1'b1);
    start_case(0, 0, 1'b0);
    finish_case(1'b0);
    check_timing();
    check_case_status();

    // the sustained rate counts, in each stripe, the rows after its first one: the first row
    // follows the drain at the stripe barrier, before the parser has built any lead, so its
    // spacing to the second row is start-up, not rate; the drain, STRIPE and TILE loads
    // between stripes are left out as well
    rows = expected_words / 4;
    total_cycles = last_out_cycle - first_in_cycle + 1;
    sustained_rows = 0;
    sustained_cycles = 0;
    first_row = 0;
    for (int stripe = 0; stripe < stripes_seen && stripe < STRIPE_MAX; stripe++) begin
      int stripe_rows;
      stripe_rows = (stripe_words[stripe] - (stripe == 0 ? 0 : stripe_words[stripe - 1])) / 4;
      if (stripe_rows > 1) begin
        sustained_rows += stripe_rows - 1;
        sustained_cycles += stripe_spans[stripe] - (row_first_cycle[first_row + 1] - row_first_cycle[first_row]);
      end
      if (stripe_spans[stripe] != 4 * stripe_rows)
        $display("workload: stripe %0d, %0d rows in %0d cycles", stripe, stripe_rows,
                 stripe_spans[stripe]);
      first_row += stripe_rows;
    end
    if (stripes_seen == 0 || sustained_cycles == 0) begin
      fail("workload: no complete stripe to measure");
      gbps = 0.0;
    end else begin
      gbps = 256.0 * sustained_rows * 0.075 / sustained_cycles;
    end
    $display("workload: %0d rows in %0d row-phase cycles over %0d stripes, %0.4f Gb/s with each stripe's first row",
             rows, stripe_cycles, stripes_seen, 256.0 * rows * 0.075 / stripe_cycles);
    $display("workload: %0d rows after each stripe's first in %0d cycles", sustained_rows, sustained_cycles);
    $display("FIGURE output_gbps %0.4f", gbps);
    $display("FIGURE cycles %0d", total_cycles);
    if (gbps < 4.8)
      fail($sformatf("workload: %0.4f Gb/s is below the specified 4.8 Gb/s", gbps));
  endtask

  task automatic test_stalls();
    run_case("tokens", 1, 1);
    check_case_status();
    fresh_clk_domain();
    run_case("workload", 1, 1);
    check_case_status();
  endtask

  // deep active tables, and references admitted a row before their start
  task automatic test_table();
    run_case("deep_table", 0, 0);
    check_case_status();
    fresh_clk_domain();
    run_case("ref_lead", 0, 0);
    check_case_status();
    fresh_clk_domain();
    run_case("deep_table", 1, 1);
    check_case_status();
  endtask

  task automatic test_errors();
    string names [$];
    names = '{"err_reserved", "err_tile_in_band", "err_band_early", "err_stripe_early",
              "err_row_outside_band", "err_between_stripes", "run_overflow", "ref_overflow",
              "run_capacity"};
    foreach (names[index]) begin
      if (index > 0) fresh_clk_domain();
      run_case(names[index], 0, 0);
      if (names[index] != "run_capacity" && expected_errors == 3'b000)
        fail($sformatf("%s: the case expects no error", names[index]));
      check_case_status();
    end
  endtask

  task automatic test_reserved();
    run_case("err_reserved", 0, 0);
    if (expected_errors != 3'b001)
      fail("err_reserved: the case does not expect format_error alone");
    check_case_status();
  endtask

  // shifts of ones are offered throughout the reset and its release, and must all be
  // ignored; the first shift after the release edge must land whole
  task automatic ring_first_access(input logic [RING_BITS-1:0] reset_value);
    logic [RING_BITS-1:0] pattern;
    logic [RING_BITS-1:0] segment;
    pattern = random_segment();
    pattern[3:0] = current_config;
    ring_exchange(pattern, segment);
    if (segment !== reset_value)
      fail($sformatf("first shift after ring_rst_n read %013h, expected %013h", segment, reset_value));
    ring_exchange({45'b0, current_config}, segment);
    if (segment !== pattern)
      fail($sformatf("pattern shifted in after ring_rst_n read back as %013h, expected %013h",
                     segment, pattern));
  endtask

  task automatic handshake_reset(input int kind, input int offset);
    logic [RING_BITS-1:0] segment;
    fork
      begin
        @(negedge ring_clk);
        ring_capture = 1'b1;
        @(negedge ring_clk);
        ring_capture = 1'b0;
      end
      begin
        @(negedge ring_clk);
        @(posedge ring_clk);
        if (kind == 0) begin
          repeat (offset) @(negedge ring_clk);
          pulse_ring_rst_n(RESET_CYCLES);
        end else if (kind == 1) begin
          repeat (offset) @(negedge clk);
          pulse_rst_n();
        end else begin
          repeat (offset) @(negedge ring_clk);
          assert_ring_rst_n();
          assert_rst_n();
          hold_rst_n();
          release_rst_n();
          release_ring_rst_n();
          repeat (2) @(posedge ring_clk);
        end
      end
    join

    // only a request left armed through rst_n is still answered after the release
    if (kind == 1) ring_cycles(16);
  endtask

  task automatic test_resets();
    logic [RING_BITS-1:0] segment;
    int rows_before;
    int stripes_before;

    // rst_n alone in mid-traffic; the configuration survives it
    ring_configure(4'b0001);
    load_case("tokens", 1'b0);
    for (int index = 0; index < STRIPE_MAX; index++) invert_stripe[index] = 1'b1;
    start_case(0, 0, 1'b0);
    wait (out_count >= expected_words / 2);
    @(posedge clk);
    feed_enable = 1'b0;
    out_check = 1'b0;
    assert_rst_n();
    hold_rst_n();
    release_rst_n();
    @(posedge clk);
    for (int index = 0; index < STRIPE_MAX; index++) invert_stripe[index] = 1'b1;
    start_case(0, 0, 1'b0);
    finish_case(1'b0);
    check_case_status();

    // ring_rst_n alone in mid-stripe: that stripe keeps its configuration, the next one
    // takes the defaults
    fresh_clk_domain();
    load_case("config_reset", 1'b0);
    hold_at_word = 32;
    hold_output = 1'b1;
    start_case(0, 0, 1'b0);
    wait (out_count >= hold_at_word);
    ring_cycles(2);
    if (ring_dout !== 1'b1) fail("config_reset: ring_dout is not the invert bit before the reset");
    assert_ring_rst_n();
    offer_ring_shifts();
    repeat (RESET_CYCLES) @(posedge ring_clk);
    release_ring_rst_n();
    repeat (2) @(posedge ring_clk);
    current_config = 4'b0000;
    ring_first_access('0);
    @(posedge clk);
    hold_output = 1'b0;
    finish_case(1'b0);
    check_case_status();

    // both together in mid-traffic, each followed by an access in its first cycle
    fresh_clk_domain();
    load_case("tokens", 1'b0);
    start_case(0, 0, 1'b0);
    wait (out_count >= expected_words / 3);
    @(posedge clk);
    feed_enable = 1'b0;
    out_check = 1'b0;
    assert_ring_rst_n();
    offer_ring_shifts();
    assert_rst_n();
    hold_rst_n();
    current_config = 4'b0000;
    fork
      begin
        release_rst_n();
        @(posedge clk);
        start_case(0, 0, 1'b0);
      end
      begin
        release_ring_rst_n();
        repeat (2) @(posedge ring_clk);
        ring_first_access('0);
      end
    join
    finish_case(1'b0);
    check_case_status();

    // resets in each cycle of the snapshot handshake; a capture after them completes
    rows_before = expected_rows;
    stripes_before = expected_stripes;
    for (int offset = 0; offset <= 12; offset++) begin
      handshake_reset(0, offset);
      check_status(3'b000, rows_before, stripes_before);
    end
    for (int offset = 0; offset <= 44; offset++) begin
      handshake_reset(1, offset);
      check_status(3'b000, 0, 0);
    end
    for (int offset = 0; offset <= 12; offset++) begin
      handshake_reset(2, offset);
      check_status(3'b000, 0, 0);
    end

    // resets in each cycle of a configuration crossing
    for (int offset = 0; offset <= 5; offset++) begin
      logic [3:0] config_bits;
      config_bits = offset % 2 == 0 ? 4'b0001 : 4'b0000;
      ring_exchange({45'b0, config_bits}, segment);
      fork
        ring_update_pulse();
        begin
          @(negedge ring_clk);
          @(posedge ring_clk);
          repeat (offset) @(negedge clk);
          @(posedge clk);
          feed_enable = 1'b0;
          out_check = 1'b0;
          pulse_rst_n();
        end
      join
      current_config = config_bits;
      @(posedge clk);
      out_check = 1'b1;
      expected_words = 0;
      ring_cycles(3);
      load_case("one_stripe", 1'b0);
      for (int index = 0; index < STRIPE_MAX; index++) invert_stripe[index] = config_bits[0];
      start_case(0, 0, 1'b0);
      finish_case(1'b0);
    end
    for (int offset = 0; offset <= 7; offset++) begin
      ring_exchange({45'b0, 4'b0001}, segment);
      fork
        ring_update_pulse();
        begin
          @(negedge ring_clk);
          @(posedge ring_clk);
          repeat (offset / 2) @(negedge ring_clk);
          if (offset % 2 == 0) begin
            pulse_ring_rst_n(RESET_CYCLES);
          end else begin
            assert_ring_rst_n();
            assert_rst_n();
            hold_rst_n();
            release_rst_n();
            release_ring_rst_n();
            repeat (2) @(posedge ring_clk);
          end
        end
      join
      current_config = 4'b0000;
      fresh_clk_domain();
      load_case("one_stripe", 1'b0);
      start_case(0, 0, 1'b0);
      finish_case(1'b0);
    end
    check_case_status();

    // test_mode bypasses both reset synchronizers; without it each domain waits for them
    reset_bypass(1'b1);
    reset_bypass(1'b0);
    reset_bypass(1'b1);
    run_case("one_stripe", 0, 0);
    check_case_status();
  endtask

  // with test_mode = 1 a domain leaves reset at its pin's rise, so in_ready is 1 after the
  // first edge and a ring shift at that edge is executed; with test_mode = 0 neither happens
  task automatic reset_bypass(input bit bypass);
    logic [RING_BITS-1:0] pattern;
    logic [RING_BITS-1:0] expected;
    logic [RING_BITS-1:0] segment;
    string mode;
    mode = bypass ? "test_mode = 1" : "test_mode = 0";

    // clk domain
    @(posedge clk);
    feed_enable = 1'b0;
    out_check = 1'b0;
    @(negedge clk);
    test_mode = bypass;
    assert_rst_n();
    hold_rst_n();
    release_rst_n();
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      @(negedge clk);
      if (in_ready !== bypass)
        fail($sformatf("%s: in_ready %b after release edge E%0d, expected %b", mode, in_ready,
                       edge_index, bypass));
    end
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
    @(posedge clk);
    out_check = 1'b1;
    expected_words = 0;
    out_count = 0;

    // ring domain: shifts offered through the reset, the bit for E1 first
    pattern = random_segment();
    @(negedge ring_clk);
    test_mode = bypass;
    ring_din = pattern[0];
    ring_shift = 1'b1;
    assert_ring_rst_n();
    repeat (RESET_CYCLES) @(posedge ring_clk);
    release_ring_rst_n();
    for (int bit_index = 1; bit_index < RING_BITS; bit_index++) begin
      @(negedge ring_clk);
      ring_din = pattern[bit_index];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_din = 1'b0;
    test_mode = 1'b0;
    current_config = 4'b0000;
    ring_exchange('0, segment);
    expected = bypass ? pattern : {pattern[RING_BITS-1:2], 2'b00};
    if (segment !== expected)
      fail($sformatf("%s: shifts from E1 after ring_rst_n read back %013h, expected %013h", mode,
                     segment, expected));
  endtask

  task automatic test_ring();
    logic [RING_BITS-1:0] first;
    logic [RING_BITS-1:0] second;
    logic [RING_BITS-1:0] segment;
    logic [RING_BITS-1:0] counters;
    int rows;
    int stripes;

    run_case("one_stripe", 0, 0);
    check_case_status();
    rows = expected_rows;
    stripes = expected_stripes;
    counters = '0;
    counters[48:25] = rows[23:0];
    counters[24:9] = stripes[15:0];

    // shift: what goes in comes out 49 shifts later, bit 0 first
    first = random_segment();
    second = random_segment();
    ring_exchange(first, segment);
    ring_exchange(second, segment);
    if (segment !== first)
      fail($sformatf("shift read %013h, expected %013h", segment, first));

    // update and capture: bit 4 has no shadow in the base revision
    first = second;
    first[4:0] = 5'b10101;
    ring_exchange(first, segment);
    if (segment !== second)
      fail($sformatf("shift read %013h, expected %013h", segment, second));
    ring_update_pulse();
    current_config = 4'b0101;
    ring_read({45'b0, current_config}, segment);
    if (segment !== (counters | 49'h20 | 49'h05))
      fail($sformatf("capture after update read %013h, expected %013h", segment,
                     counters | 49'h20 | 49'h05));

    // a shift right after the capture cancels the load and keeps bits 48:6
    first = random_segment();
    ring_exchange(first, segment);
    ring_capture_exchange({45'b0, current_config}, segment);
    if (segment !== {first[48:6], 1'b0, 1'b0, current_config})
      fail($sformatf("shift after capture read %013h, expected %013h", segment,
                     {first[48:6], 1'b0, 1'b0, current_config}));
    ring_cycles(16);
    ring_exchange({45'b0, current_config}, segment);
    if (segment !== {45'b0, current_config})
      fail($sformatf("a cancelled snapshot was loaded later: %013h", segment));

    // so does a single shift that ends long before the handshake does
    first = random_segment();
    ring_exchange(first, segment);
    second = {first[48:6], 1'b0, 1'b0, current_config};
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    ring_din = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_din = 1'b0;
    ring_cycles(16);
    ring_exchange({45'b0, current_config}, segment);
    if (segment !== {1'b1, second[48:1]})
      fail($sformatf("one shift after capture: read %013h, expected %013h", segment,
                     {1'b1, second[48:1]}));

    // an update right after the capture cancels the load too
    first = random_segment();
    first[3:0] = current_config;
    ring_exchange(first, segment);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_cycles(16);
    ring_exchange({45'b0, current_config}, segment);
    if (segment !== {first[48:6], 1'b0, 1'b0, current_config})
      fail($sformatf("update after capture: read %013h, expected %013h", segment,
                     {first[48:6], 1'b0, 1'b0, current_config}));

    // command priority: capture over update over shift
    first = random_segment();
    first[3:0] = 4'b1010;
    ring_exchange(first, segment);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    ring_update = 1'b1;
    ring_shift = 1'b1;
    ring_din = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_shift = 1'b0;
    ring_din = 1'b0;
    ring_exchange({45'b0, current_config}, segment);
    if (segment !== {first[48:6], 1'b0, 1'b0, current_config})
      fail($sformatf("capture with update and shift: read %013h, expected %013h", segment,
                     {first[48:6], 1'b0, 1'b0, current_config}));
    ring_cycles(16);
    ring_read({45'b0, current_config}, segment);
    if (segment !== (counters | 49'h20 | {45'b0, current_config}))
      fail($sformatf("capture with update and shift changed the shadow: read %013h", segment));
    first = random_segment();
    first[3:0] = 4'b0011;
    ring_exchange(first, segment);
    @(negedge ring_clk);
    ring_update = 1'b1;
    ring_shift = 1'b1;
    ring_din = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_shift = 1'b0;
    ring_din = 1'b0;
    current_config = 4'b0011;
    ring_exchange({45'b0, current_config}, segment);
    if (segment !== first)
      fail($sformatf("update with shift: read %013h, expected %013h", segment, first));
    ring_read({45'b0, current_config}, segment);
    if (segment !== (counters | 49'h20 | 49'h03))
      fail($sformatf("update with shift did not load the shadow: read %013h", segment));

    // capture while busy: the pending request lands by the 18th edge after its capture
    ring_capture_pulse();
    ring_capture_pulse();
    repeat (17) @(negedge ring_clk);
    ring_exchange({45'b0, current_config}, segment);
    if (segment !== (counters | 49'h20 | 49'h03))
      fail($sformatf("capture while busy: read %013h, expected %013h", segment,
                     counters | 49'h20 | 49'h03));
    ring_cycles(16);

    // a shift while the request is pending cancels it
    first = random_segment();
    ring_capture_pulse();
    ring_capture_pulse();
    ring_exchange(first, segment);
    ring_cycles(40);
    ring_exchange({45'b0, current_config}, segment);
    if (segment !== first)
      fail($sformatf("pending capture landed after a shift: read %013h, expected %013h",
                     segment, first));

    // capture with rst_n low; rst_n rises during the shift that follows the gap, and the
    // bits in transit must arrive intact
    first = random_segment();
    first[5] = 1'b0;
    first[3:0] = 4'b0000;
    ring_exchange({45'b0, current_config}, segment);
    @(posedge clk);
    feed_enable = 1'b0;
    out_check = 1'b0;
    assert_rst_n();
    hold_rst_n();
    ring_capture_pulse();
    repeat (RING_GAP - 1) @(negedge ring_clk);
    fork
      ring_exchange(first, second);
      begin
        repeat (4) @(negedge ring_clk);
        release_rst_n();
      end
    join
    if (second !== {45'b0, current_config})
      fail($sformatf("shift after capture in reset read %013h, expected %013h", second,
                     {45'b0, current_config}));
    ring_update_pulse();
    current_config = 4'b0000;
    ring_cycles(20);
    ring_exchange({45'b0, current_config}, segment);
    if (segment !== first)
      fail($sformatf("bits shifted after a capture in reset read back as %013h, expected %013h",
                     segment, first));
    @(posedge clk);
    out_check = 1'b1;
    expected_words = 0;
    out_count = 0;
    check_status(3'b000, 0, 0);

    // halt holds the next STRIPE until it is cleared
    ring_configure(4'b1000);
    load_case("one_stripe", 1'b0);
    start_case(0, 0, 1'b0);
    clk_cycles(400);
    if (out_count != 0) fail("halt: rows left while halt was set");
    if (in_blocked < 100) fail("halt: in_ready did not stay low while halt was set");
    ring_configure(4'b0000);
    @(posedge clk);
    last_activity = cycle;
    finish_case(1'b0);
    check_case_status();

    // runs_off with refs_off clears every row
    fresh_clk_domain();
    ring_configure(4'b0110);
    load_case("one_stripe", 1'b0);
    zero_image = 1'b1;
    start_case(0, 0, 1'b0);
    finish_case(1'b0);
    check_case_status();
    ring_configure(4'b0000);

    // refs_off and runs_off each alone, written while the first stripe is held in its
    // middle; only the second stripe may see them
    config_in_stripe("config_refs", 4'b0100);
    config_in_stripe("config_runs", 4'b0010);

    halt_in_stripe();
  endtask

  // halt written in mid-stripe, while the next STRIPE already waits at the barrier: the stripe
  // finishes, and the next one waits for halt = 0 and starts with the configuration written then
  task automatic halt_in_stripe();
    logic [RING_BITS-1:0] segment;
    int reads;
    int first_stripe_words;
    fresh_clk_domain();
    load_case("halt_turn", 1'b0);
    first_stripe_words = stripe_words[0];
    start_case(0, 0, 1'b0);

    // written from row 52 on, the update lands with about a hundred rows still to leave
    wait (out_count >= 52 * 4);
    ring_configure(4'b1001);
    word_limit = first_stripe_words;
    word_limit_reason = "while halt was set";
    if (out_count >= first_stripe_words)
      fail("halt_turn: the first stripe ended before halt was written");

    reads = 0;
    segment = '0;
    while (segment[24:9] != 16'd1 && reads < 10) begin
      ring_read({45'b0, current_config}, segment);
      reads++;
    end
    if (segment[24:9] != 16'd1)
      fail($sformatf("halt_turn: stripe_count read %0d after %0d reads, expected 1", segment[24:9], reads));

    clk_cycles(400);
    if (out_count != first_stripe_words)
      fail($sformatf("halt_turn: %0d words out while halt was set, expected the first stripe's %0d",
                     out_count, first_stripe_words));
    if (in_blocked < 100) fail("halt_turn: in_ready did not stay low while halt was set");

    word_limit = WORD_MAX;
    ring_configure(4'b0010);
    @(posedge clk);
    last_activity = cycle;
    finish_case(1'b0);
    check_case_status();
    ring_configure(4'b0000);
  endtask

  task automatic config_in_stripe(input string name, input logic [3:0] config_bits);
    fresh_clk_domain();
    load_case(name, 1'b0);
    hold_at_word = stripe_words[0] / 4;
    hold_output = 1'b1;
    start_case(0, 0, 1'b0);
    wait (out_count >= hold_at_word);
    clk_cycles(50);
    ring_configure(config_bits);
    ring_cycles(4);
    @(posedge clk);
    hold_output = 1'b0;
    finish_case(1'b0);
    check_case_status();
    ring_configure(4'b0000);
  endtask

  task automatic test_review();
    int stripe_end;

    // held half word: one word every few cycles
    run_case("slow_stream", 2, 0);
    check_case_status();

    // configuration change while the old stripe's last 20 rows wait
    fresh_clk_domain();
    load_case("config_turn", 1'b0);
    stripe_end = stripe_words[0];
    hold_at_word = stripe_end - 80;
    hold_output = 1'b1;
    start_case(0, 0, 1'b0);
    wait (out_count >= hold_at_word);
    clk_cycles(50);
    ring_configure(4'b0001);
    ring_cycles(4);
    @(posedge clk);
    hold_output = 1'b0;
    finish_case(1'b0);
    check_case_status();
    ring_configure(4'b0000);

    // padding after a stripe that ends in mid-word
    fresh_clk_domain();
    run_case("padding", 0, 0);
    check_case_status();

    // output held at the stripe change
    fresh_clk_domain();
    load_case("stripe_turn", 1'b0);
    hold_at_word = stripe_words[0] - 4;
    hold_output = 1'b1;
    start_case(0, 0, 1'b0);
    wait (out_count >= hold_at_word);
    clk_cycles(150);
    @(posedge clk);
    hold_output = 1'b0;
    finish_case(1'b0);
    check_case_status();

    // one stripe, then the input stays idle
    fresh_clk_domain();
    run_case("one_stripe", 0, 0);
    check_case_status();

    // every lane in every slice and split, runs on group and slice bounds
    fresh_clk_domain();
    run_case("lane_groups", 2, 2);
    check_case_status();

    // one row every four cycles from each stripe's second row on
    fresh_clk_domain();
    rate_case("rate_start");
    fresh_clk_domain();
    rate_case("rate_limit");
    fresh_clk_domain();
    rate_case("rate_run_lead");
  endtask

  task automatic rate_case(input string name);
    watch_rate = 1'b1;
    run_case(name, 0, 0);
    watch_rate = 1'b0;
    check_case_status();
    if (rate_gaps != 0)
      fail($sformatf("%s: %0d idle cycles on the output within its stripes' rates", name, rate_gaps));
    else if (stripes_seen == expected_stripes)
      $display("%s: no idle output cycle from any stripe's second row to its out_last word", name);
  endtask

  initial begin
    string test;
    if ($value$plusargs("seed=%d", seed)) random_state ^= seed * 32'h9e37_79b9;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("test=%s", test)) test = "";
    for (int index = 0; index < STRIPE_MAX; index++) invert_stripe[index] = 1'b0;

    initial_reset();
    if (test == "tokens") test_tokens();
    else if (test == "errors") test_errors();
    else if (test == "workload") test_workload();
    else if (test == "stalls") test_stalls();
    else if (test == "resets") test_resets();
    else if (test == "ring") test_ring();
    else if (test == "review") test_review();
    else if (test == "reserved") test_reserved();
    else if (test == "table") test_table();
    else fail($sformatf("unknown run '%s'", test));
    finish_bench();
  end

endmodule
