`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CLK_CHAINS = 8;
  localparam real PERIOD = 50.0;
  localparam int MAX_LENGTH = 2048;
  localparam int CAPACITY = 4 * (MAX_LENGTH + 8);

  logic clk = 0;
  logic ring_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire in_ready, out_valid, out_last, ring_dout;
  wire [63:0] out_data;

  bmd dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .in_data(32'h0),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(1'b0),
    .ring_din(1'b0),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .ring_dout(ring_dout),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [31:0] chain_words [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int failures = 0;
  bit expected [CHAINS][CAPACITY];
  bit observed [CHAINS][CAPACITY];

  // stream of a chain: a walking one, an alternating run and a pseudo-random run
  function automatic bit stream_bit(int chain, int index);
    int part = index / (longest + 8);
    int offset = index % (longest + 8);
    logic [15:0] state;
    if (part == 0) return offset == 1 + 3 * chain;
    if (part == 1) return (offset + chain) % 2 == 1;
    state = 16'hace1 ^ 16'(chain * 16'h1234);
    for (int step = 0; step < offset; step++)
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  // each chain sees its stream after exactly its length; a miss reports the delay it does show
  task automatic shift(input int first, input int last, input bit ring);
    int edges = 3 * (longest + 8) + longest;
    int used = 3 * (longest + 8);
    string clock = ring ? "ring_clk" : "clk";
    for (int chain = first; chain <= last; chain++)
      for (int index = 0; index < used; index++)
        expected[chain][index] = stream_bit(chain, index);

    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      for (int chain = first; chain <= last; chain++)
        scan_in[chain] = edge_count < used ? expected[chain][edge_count] : 1'b0;
      #(PERIOD / 2);
      if (ring) ring_clk = 1; else clk = 1;
      #(PERIOD / 2);
      if (ring) ring_clk = 0; else clk = 0;
      for (int chain = first; chain <= last; chain++)
        observed[chain][edge_count] = scan_out[chain] === 1'b1 ? 1'b1 : 1'b0;
      for (int chain = first; chain <= last; chain++)
        if ($isunknown(scan_out[chain]) && edge_count >= length[chain] - 1) begin
          $display("ERROR chain %0d: scan_out unknown after %0d shifts", chain, edge_count + 1);
          failures++;
        end
    end

    for (int chain = first; chain <= last; chain++) begin
      int misses = 0;
      int delay = -1;
      for (int index = 0; index < used; index++)
        if (observed[chain][index + length[chain] - 1] != (expected[chain][index] ^ inverted[chain]))
          misses++;
      if (misses == 0) begin
        $display("chain %0d: %0d bits through %0d flops on %s", chain, used, length[chain], clock);
        continue;
      end
      for (int trial = 1; trial <= longest + 8 && delay < 0; trial++) begin
        bit match = 1;
        for (int index = 0; index < used && match; index++)
          if (index + trial - 1 < edges &&
              observed[chain][index + trial - 1] != (expected[chain][index] ^ inverted[chain]))
            match = 0;
        if (match) delay = trial;
      end
      if (delay > 0)
        $display("ERROR chain %0d: %0d of %0d bits wrong, the stream arrives after %0d shifts instead of %0d",
                 chain, misses, used, delay, length[chain]);
      else
        $display("ERROR chain %0d: %0d of %0d bits wrong, the stream arrives after no shift count up to %0d",
                 chain, misses, used, longest + 8);
      failures++;
    end
  endtask

  initial begin
    string lengths_file;
    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "SCAN FAIL no +lengths=FILE");
    for (int chain = 0; chain < CHAINS; chain++) chain_words[chain] = 'x;
    $readmemh(lengths_file, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain]) || chain_words[chain][30:0] == 0)
        $fatal(1, "SCAN FAIL no length for chain %0d in %s", chain, lengths_file);
      length[chain] = int'(chain_words[chain][30:0]);
      inverted[chain] = chain_words[chain][31];
      if (length[chain] > MAX_LENGTH) $fatal(1, "SCAN FAIL chain %0d longer than %0d", chain, MAX_LENGTH);
      if (length[chain] > longest) longest = length[chain];
    end

    // clk chains with ring_clk stopped, then the ring chain with clk stopped
    shift(0, CLK_CHAINS - 1, 0);
    shift(CLK_CHAINS, CHAINS - 1, 1);

    if (failures == 0) $display("SCAN PASS %0d chains, longest %0d flops", CHAINS, longest);
    else $display("SCAN FAIL %0d faults", failures);
    $finish;
  end

endmodule
