`timescale 1ns / 1ps

module crossing_tb;

  localparam int STREAM_MAX = 4096;
  localparam int WORD_MAX = 4096;
  localparam int RING_BITS = 49;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 3;
  localparam int SETTLE_EDGES = 4;
  localparam int HALT_WAIT_CYCLES = 300;
  localparam int STALL_CYCLES = 5000;
  localparam real WATCHDOG_NS = 40.0e6;

  localparam int OLD = 0;
  localparam int NEW = 1;
  localparam int MIXED = 2;
  localparam int BROKEN = 3;

  // clocks
  real clk_period_ns = 13.333;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 13.333;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // a low phase of ring_clk is stretched when a later rising edge must fall at a given time
  logic ring_clk = 1'b0;
  real ring_low_ns = RING_PERIOD_NS / 2.0;
  realtime ring_next_rise = 0.0;

  initial begin
    #(7.1);
    forever begin
      ring_low_ns = RING_PERIOD_NS / 2.0;
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_next_rise = $realtime + ring_low_ns;
      ring_clk = 1'b0;
      #(ring_low_ns);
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
  logic        ring_update = 1'b0;
  logic        ring_dout;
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
    .ring_capture(1'b0),
    .ring_update(ring_update),
    .ring_dout(ring_dout),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'h0),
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

  // sweep settings
  string kind = "update";
  int delayed_bit = 0;
  real delay_ns = 0.0;
  real step_ns = 0.5;
  logic [3:0] old_config;
  logic [3:0] new_config;
  string event_name;

  function automatic string bit_name(input int index);
    case (index)
      0: return "invert";
      1: return "runs_off";
      2: return "refs_off";
      3: return "halt";
      default: return $sformatf("bit %0d", index);
    endcase
  endfunction

  // the delayed bit changes together with another one, so that a stripe that takes one change
  // without the other differs from both configurations
  function automatic logic [3:0] changed_bits(input int index);
    case (index)
      0, 1: return 4'b0011;
      2: return 4'b0101;
      default: return 4'b1001;
    endcase
  endfunction

  // case data
  string case_dir = "tests/cases";
  logic [31:0] stream_mem [0:STREAM_MAX-1];
  logic [67:0] old_rows [0:WORD_MAX-1];
  logic [67:0] new_rows [0:WORD_MAX-1];
  logic [31:0] meta_mem [0:4];
  int stream_words = 0;
  int expected_words = 0;
  int first_stripe_words = 0;

  task automatic load_rows(input logic [3:0] config_bits, output logic [67:0] rows [0:WORD_MAX-1]);
    string name;
    name = $sformatf("%s/crossing.config%0d.rows.hex", case_dir, config_bits[2:0]);
    for (int index = 0; index < WORD_MAX; index++) rows[index] = 'x;
    $readmemh(name, rows);
    for (int index = 0; index < expected_words; index++)
      if ($isunknown(rows[index]) || rows[index][67:65] != 3'b000) begin
        fail($sformatf("%s: word %0d is missing or malformed", name, index));
        break;
      end
  endtask

  task automatic load_case();
    for (int index = 0; index < 5; index++) meta_mem[index] = 32'hffff_ffff;
    $readmemh({case_dir, "/crossing.meta.hex"}, meta_mem);
    $readmemh({case_dir, "/crossing.stream.hex"}, stream_mem);
    stream_words = meta_mem[0];
    expected_words = meta_mem[1];
    if (stream_words == 0 || stream_words > STREAM_MAX || expected_words == 0
        || expected_words > WORD_MAX || meta_mem[4] != 2) begin
      fail($sformatf("crossing: unreadable case (meta %0d %0d %0d %0d %0d)", meta_mem[0],
                     meta_mem[1], meta_mem[2], meta_mem[3], meta_mem[4]));
      stream_words = 0;
      expected_words = 0;
      return;
    end
    load_rows(old_config, old_rows);
    load_rows(new_config, new_rows);
    first_stripe_words = 0;
    for (int index = 0; index < expected_words; index++)
      if (old_rows[index][64]) begin
        first_stripe_words = index + 1;
        break;
      end
    if (first_stripe_words == 0 || first_stripe_words == expected_words)
      fail("crossing: the case does not hold two stripes");
  endtask

  // stream and bitmap traffic, set at the falling clk edge for the next rising one
  bit feeding = 1'b0;
  int cycle = 0;
  int last_activity = 0;
  int in_count = 0;
  int out_count = 0;
  logic [64:0] got [0:WORD_MAX-1];
  realtime second_stripe_time = 0.0;

  always @(posedge clk) cycle++;

  always @(negedge clk) begin
    in_valid = feeding && in_count < stream_words;
    in_data = in_valid ? stream_mem[in_count] : '0;
    if (in_valid && in_ready) begin
      in_count++;
      last_activity = cycle;
    end
    out_ready = feeding;
    if (out_valid && out_ready) begin
      if (out_count < WORD_MAX) got[out_count] = {out_last, out_data};
      if (out_count == first_stripe_words) second_stripe_time = $realtime;
      out_count++;
      last_activity = cycle;
    end
  end

  // the parser's cfg_load falls at the edge that takes a STRIPE
  int stripes_taken = 0;
  realtime stripe_taken_time [0:1];

  always @(negedge dut.u_parser.cfg_load) begin
    if (stripes_taken < 2) stripe_taken_time[stripes_taken] = $realtime;
    stripes_taken++;
  end

  // ring access at the falling ring_clk edge
  task automatic ring_shift_in(input logic [3:0] config_bits);
    logic [RING_BITS-1:0] bits;
    bits = {45'b0, config_bits};
    for (int index = 0; index < RING_BITS; index++) begin
      @(negedge ring_clk);
      ring_din = bits[index];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_din = 1'b0;
  endtask

  task automatic ring_write(input logic [3:0] config_bits);
    ring_shift_in(config_bits);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // an update sampled at the rising ring_clk edge that falls at target
  task automatic update_at(input realtime target);
    real distance;
    @(posedge ring_clk);
    distance = target - ($realtime + RING_PERIOD_NS);
    if (distance < 0.0) begin
      fail($sformatf("no ring_clk edge can reach %0.3f ns", target));
      return;
    end
    ring_low_ns = RING_PERIOD_NS / 2.0 + distance - RING_PERIOD_NS * $floor(distance / RING_PERIOD_NS);
    do @(negedge ring_clk); while (ring_next_rise < target - 0.01);
    if (ring_next_rise > target + 0.01)
      fail($sformatf("ring_clk rises at %0.3f ns, not at %0.3f ns", ring_next_rise, target));
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_reset_at(input realtime target);
    if (target < $realtime) begin
      fail($sformatf("%0.3f ns has passed", target));
      return;
    end
    #(target - $realtime);
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
  endtask

  // one run of the case from both resets; returns the release time of rst_n
  task automatic start_run(output realtime released);
    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    @(posedge clk);
    feeding = 1'b0;
    fork
      repeat (RESET_CYCLES) @(posedge clk);
      repeat (RESET_CYCLES) @(posedge ring_clk);
    join
    $asserton(0, dut);
    in_count = 0;
    out_count = 0;
    stripes_taken = 0;
    second_stripe_time = 0.0;
    for (int index = 0; index < expected_words; index++) got[index] = 'x;

    @(negedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
    repeat (SETTLE_EDGES) @(posedge ring_clk);
    if (kind == "reset") ring_write(old_config);
    else ring_shift_in(new_config);
    repeat (SETTLE_EDGES) @(posedge ring_clk);

    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;
    released = $realtime;
    feeding = 1'b1;
    last_activity = cycle;
  endtask

  // waits for every word; with halt in the new configuration, a second stripe that has not
  // started by its deadline is released by clearing halt alone
  task automatic finish_run(input realtime deadline, output realtime release_time);
    bit stalled;
    release_time = 0.0;
    stalled = 1'b0;
    while (out_count < expected_words && !stalled) begin
      @(posedge clk);
      if (new_config[3] && release_time == 0.0 && out_count <= first_stripe_words
          && $realtime > deadline) begin
        release_time = $realtime;
        ring_write(new_config & 4'b0111);
        last_activity = cycle;
      end
      if (cycle - last_activity > STALL_CYCLES) begin
        fail($sformatf("no progress for %0d cycles: %0d of %0d words out, %0d of %0d words in",
                       STALL_CYCLES, out_count, expected_words, in_count, stream_words));
        stalled = 1'b1;
      end
    end
    repeat (50) @(posedge clk);
    if (!stalled && out_count != expected_words)
      fail($sformatf("%0d words out, expected %0d", out_count, expected_words));
    feeding = 1'b0;
  endtask

  function automatic string word_place(input int index);
    return $sformatf("row %0d word %0d", (index - first_stripe_words) / 4, index % 4);
  endfunction

  // the first stripe keeps the old configuration, and the second has one of the two whole
  function automatic int judge(input string label, input realtime release_time);
    int old_words;
    int new_words;
    int odd;
    for (int index = 0; index < first_stripe_words; index++)
      if (got[index] !== old_rows[index][64:0]) begin
        fail($sformatf("%s: first stripe row %0d word %0d was %016h last %0b, its configuration gives %016h last %0b",
                       label, index / 4, index % 4, got[index][63:0], got[index][64],
                       old_rows[index][63:0], old_rows[index][64]));
        return BROKEN;
      end
    old_words = 0;
    new_words = 0;
    odd = -1;
    for (int index = first_stripe_words; index < expected_words; index++) begin
      if (got[index] === old_rows[index][64:0]) old_words++;
      if (got[index] === new_rows[index][64:0]) new_words++;
      if (odd < 0 && got[index] !== old_rows[index][64:0] && got[index] !== new_rows[index][64:0])
        odd = index;
    end
    if (old_words == expected_words - first_stripe_words) return OLD;
    if (new_words == expected_words - first_stripe_words) begin
      if (new_config[3] && (release_time == 0.0 || second_stripe_time < release_time)) begin
        fail($sformatf("%s: the second stripe left with the new configuration before halt was cleared",
                       label));
        return MIXED;
      end
      return NEW;
    end
    if (odd < 0) begin
      for (int index = first_stripe_words; index < expected_words; index++)
        if (got[index] !== new_rows[index][64:0]) begin
          odd = index;
          break;
        end
    end
    fail($sformatf("%s: the second stripe mixes the configurations: %s was %016h where the new configuration gives %016h and the old one %016h",
                   label, word_place(odd), got[odd][63:0], new_rows[odd][63:0], old_rows[odd][63:0]));
    return MIXED;
  endfunction

  initial begin
    realtime released;
    realtime release_time;
    realtime stripe_edge;
    realtime second_word;
    real first_offset;
    real offset;
    real last_new;
    real first_old;
    int points;
    int verdict;
    int counts [0:3];
    string label;

    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("kind=%s", kind)) kind = "update";
    if (!$value$plusargs("delay_bit=%d", delayed_bit)) delayed_bit = 0;
    if (!$value$plusargs("delay_ns=%f", delay_ns)) delay_ns = 0.0;
    if (!$value$plusargs("step_ns=%f", step_ns)) step_ns = 0.5;
    if (kind == "update") begin
      old_config = 4'b0000;
      new_config = changed_bits(delayed_bit);
      event_name = "update";
    end else if (kind == "reset" && delayed_bit < 3) begin
      old_config = changed_bits(delayed_bit);
      new_config = 4'b0000;
      event_name = "ring_rst_n";
    end else begin
      fail($sformatf("no sweep '%s' with %s late", kind, bit_name(delayed_bit)));
      finish_bench();
    end
    load_case();
    if (errors != 0) finish_bench();

    // the design's assertions hold for states reached from reset, not for the random start
    $assertoff(0, dut);
    repeat (3) @(posedge ring_clk);

    // the second STRIPE's edge, from a run without the event
    start_run(released);
    finish_run(released + WATCHDOG_NS, release_time);
    void'(judge("without an event", release_time));
    if (stripes_taken != 2) begin
      fail($sformatf("the parser's cfg_load fell %0d times in a run of two stripes", stripes_taken));
      finish_bench();
    end
    stripe_edge = stripe_taken_time[1] - released;
    second_word = second_stripe_time - released;
    $display("crossing: second STRIPE taken %0.3f ns after rst_n rose, its first word %0d cycles later",
             stripe_edge, int'((second_word - stripe_edge) / clk_period_ns));

    // the event swept over three clk periods before the edge and two after it
    first_offset = -3.0 * clk_period_ns;
    points = int'($floor(5.0 * clk_period_ns / step_ns)) + 1;
    for (int index = 0; index < 4; index++) counts[index] = 0;
    last_new = first_offset - step_ns;
    first_old = first_offset + points * step_ns;
    for (int point = 0; point < points; point++) begin
      offset = first_offset + point * step_ns;
      label = $sformatf("%s at %0.1f ns from the STRIPE edge, %s %0.3f ns late", event_name,
                        offset, bit_name(delayed_bit), delay_ns);
      start_run(released);
      if (kind == "update") update_at(released + stripe_edge + offset);
      else ring_reset_at(released + stripe_edge + offset);
      finish_run(released + second_word + HALT_WAIT_CYCLES * clk_period_ns, release_time);
      verdict = judge(label, release_time);
      counts[verdict]++;
      if (verdict == NEW) last_new = offset;
      if (verdict == OLD && offset < first_old) first_old = offset;
    end

    $display("crossing: %s, %s %0.3f ns late: %0d points from %0.1f to %0.1f ns about the STRIPE edge: %0d new, %0d old, %0d mixed, %0d broken",
             event_name, bit_name(delayed_bit), delay_ns, points, first_offset,
             first_offset + (points - 1) * step_ns, counts[NEW], counts[OLD], counts[MIXED],
             counts[BROKEN]);
    if (counts[NEW] == 0 || counts[OLD] == 0)
      fail("the sweep did not cross the STRIPE edge: it needs both configurations");
    else
      $display("crossing: new configuration up to %0.1f ns, old from %0.1f ns", last_new, first_old);
    finish_bench();
  end

endmodule
