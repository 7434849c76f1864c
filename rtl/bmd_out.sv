module bmd_out
  import bmd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                row_valid,
  output logic                row_ready,
  input  logic                row_last,
  output logic [1:0]          word,
  input  logic [63:0]         row_word,

  output logic [63:0]         out_data,
  output logic                out_valid,
  output logic                out_last,
  input  logic                out_ready,

  output logic                row_done,
  output logic                stripe_done,
  output logic                idle
);

  // word pump
  logic        pump;
  logic [63:0] pump_data;
  logic        pump_end;
  logic        pump_last;

  // the row groups select the word
  assign pump_data = row_word;
  assign pump_end = (word == 2'd3);
  assign pump_last = pump_end && row_last;

  // the skid register keeps row_ready independent of out_ready, which
  // arrives late in the cycle at the east edge
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_end;
  logic        skid_last;
  logic        skid_clk;
  logic        out_end;
  logic        out_load;

  assign pump = row_valid && !skid_valid;
  assign row_ready = pump && pump_end;
  assign out_load = !out_valid || out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else if (pump) begin
      word <= word + 1'b1;
    end
  end

  bmd_clock_gate u_skid_gate (
    .clk(clk),
    .enable(pump),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pump_data;
  end

  // output flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_end <= 1'b0;
      skid_last <= 1'b0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_end <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (out_load) begin
        if (skid_valid) begin
          out_data <= skid_data;
          out_end <= skid_end;
          out_last <= skid_last;
          skid_valid <= 1'b0;
        end else if (pump) begin
          out_data <= pump_data;
          out_end <= pump_end;
          out_last <= pump_last;
        end
        out_valid <= skid_valid || pump;
      end else if (pump) begin
        skid_valid <= 1'b1;
        skid_end <= pump_end;
        skid_last <= pump_last;
      end
    end
  end

  // transfer pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done <= 1'b0;
      stripe_done <= 1'b0;
    end else begin
      row_done <= out_valid && out_ready && out_end;
      stripe_done <= out_valid && out_ready && out_last;
    end
  end

  assign idle = !out_valid && !skid_valid && word == '0;

endmodule
