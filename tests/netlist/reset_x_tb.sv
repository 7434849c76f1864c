`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 13.333;
  localparam real RING_PERIOD = 50.1;
  localparam int WINDOW = 600;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic ring_shift = 0;
  logic ring_din = 0;
  wire in_ready, out_valid, out_last, ring_dout;
  wire [63:0] out_data;
  wire [8:0] scan_out;

  bmd dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .in_data(32'h0),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(1'b1),
    .ring_din(ring_din),
    .ring_shift(ring_shift),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .ring_dout(ring_dout),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  initial begin
    #7.1;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // every control output, sampled at both clocks once the first reset has ended
  bit watching = 0;
  string phase = "power-up";
  int unknown = 0;
  logic [12:0] controls;
  assign controls = {in_ready, out_valid, out_last, ring_dout, scan_out};
  localparam string NAMES [13] = '{"in_ready", "out_valid", "out_last", "ring_dout",
    "scan_out[8]", "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
    "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  bit reported [13];

  task automatic sample(string clock);
    if (!watching) return;
    for (int index = 0; index < 13; index++)
      if ($isunknown(controls[12 - index])) begin
        unknown++;
        if (!reported[index]) begin
          reported[index] = 1;
          $display("ERROR %s is %b at %0t (%s, %s edge)", NAMES[index], controls[12 - index],
                   $time, phase, clock);
        end
      end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge ring_clk) sample("ring_clk");

  // a reset pin changes a quarter period after a falling edge of its own clock
  task automatic pulse_core(int cycles);
    @(negedge clk) #(CLK_PERIOD / 4) rst_n = 0;
    repeat (cycles) @(negedge clk);
    #(CLK_PERIOD / 4) rst_n = 1;
  endtask

  task automatic pulse_ring(int cycles);
    @(negedge ring_clk) #(RING_PERIOD / 4) ring_rst_n = 0;
    repeat (cycles) @(negedge ring_clk);
    #(RING_PERIOD / 4) ring_rst_n = 1;
  endtask

  // both domains leave reset at the second rising edge of their clocks after the pin rises
  task automatic settle;
    repeat (3) @(posedge ring_clk);
    repeat (3) @(posedge clk);
  endtask

  // the 49 segment bits and some more leave on ring_dout
  task automatic ring_walk;
    repeat (64) begin
      @(negedge ring_clk);
      ring_shift = 1;
      ring_din = !ring_din;
    end
    @(negedge ring_clk) ring_shift = 0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (4) @(posedge ring_clk);

    phase = "both resets";
    fork
      pulse_core(20);
      pulse_ring(5);
    join
    settle;
    watching = 1;
    repeat (WINDOW) @(posedge clk);
    ring_walk;

    // twelve clk cycles hold rst_n over three rising edges of ring_clk as well, its minimum
    phase = "rst_n alone";
    pulse_core(12);
    repeat (WINDOW) @(posedge clk);

    phase = "ring_rst_n alone";
    pulse_ring(5);
    ring_walk;
    repeat (WINDOW) @(posedge clk);

    if (unknown == 0) $display("XCHECK PASS 13 control outputs known after 3 resets");
    else begin
      $display("XCHECK FAIL %0d unknown samples", unknown);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
