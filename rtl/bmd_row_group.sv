module bmd_row_group
  import bmd_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                              clk,
  input  logic                              scan_en,

  input  logic [LANES-1:0]                  lane_valid,
  input  logic [LANES-1:0][GROUP_BITS-1:0]  lane_bits,
  input  logic [LANES-1:0][2:0]             lane_slice,
  input  logic [LANES-1:0][4:0]             lane_split,

  input  logic                              accumulating,
  input  logic                              accumulator_load,
  input  logic [1:0]                        image_load,
  input  logic                              image_read,
  input  logic                              row_load,

  input  logic [8:0]                        run_start0,
  input  logic [8:0]                        run_end0,
  input  logic [8:0]                        run_start1,
  input  logic [8:0]                        run_end1,
  input  logic                              run_first,
  input  logic                              partial_load,
  input  logic                              mask_load,

  input  logic                              cfg_invert,
  input  logic                              cfg_runs_off,
  input  logic                              cfg_refs_off,

  input  logic [1:0]                        word,
  output logic [2*GROUP_BITS-1:0]           word_bits
);

  localparam int BASE = GROUP * GROUP_BITS;

  // row bit 32 * s + BASE + i is bit [s][i] of every group register
  typedef logic [SLICES-1:0][GROUP_BITS-1:0] group_bits_t;

  // pixel j below limit, split at the slice boundary
  function automatic group_bits_t below(input logic [8:0] limit);
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < GROUP_BITS; i++) begin
        below[s][i] = (4'(s) < limit[8:5]) || (4'(s) == limit[8:5] && 5'(BASE + i) < limit[4:0]);
      end
    end
  endfunction

  // slice routing of each lane
  logic [LANES-1:0][GROUP_BITS-1:0] upper_bits;
  logic [LANES-1:0][GROUP_BITS-1:0] lower_bits;
  logic [LANES-1:0][SLICES-1:0]     upper_select;
  logic [LANES-1:0][SLICES-1:0]     lower_select;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < GROUP_BITS; i++) begin
        upper_bits[k][i] = lane_bits[k][i] && BASE + i >= int'(lane_split[k]);
        lower_bits[k][i] = lane_bits[k][i] && BASE + i < int'(lane_split[k]);
      end
      for (int s = 0; s < SLICES; s++) begin
        upper_select[k][s] = lane_valid[k] && int'(lane_slice[k]) == s;
        lower_select[k][s] = lane_valid[k] && int'(lane_slice[k]) + 1 == s;
      end
    end
  end

  // slice or of all lanes
  group_bits_t contribution;

  always_comb begin
    contribution = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < LANES; k++) begin
        contribution[s] = contribution[s] | ({GROUP_BITS{upper_select[k][s]}} & upper_bits[k]) | ({GROUP_BITS{lower_select[k][s]}} & lower_bits[k]);
      end
    end
  end

  // accumulator
  group_bits_t accumulator;
  group_bits_t image_sum;
  logic        accumulator_clk;

  assign image_sum = ({SLICES * GROUP_BITS{accumulating}} & accumulator) | contribution;

  bmd_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(accumulator_load),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= image_sum;
  end

  // two completed images
  group_bits_t image [2];

  for (genvar n = 0; n < 2; n++) begin : g_image
    logic image_clk;

    bmd_clock_gate u_gate (
      .clk(clk),
      .enable(image_load[n]),
      .scan_en(scan_en),
      .gated_clk(image_clk)
    );

    group_bits_t entry;

    always_ff @(posedge image_clk) begin
      entry <= image_sum;
    end

    assign image[n] = entry;
  end

  // run mask
  group_bits_t ranges;
  group_bits_t partial;
  group_bits_t mask;
  group_bits_t mask_value;
  logic        partial_clk;
  logic        mask_clk;

  assign ranges = (below(run_end0) & ~below(run_start0)) | (below(run_end1) & ~below(run_start1));
  assign mask_value = (run_first ? '0 : partial) | ranges;

  bmd_clock_gate u_partial_gate (
    .clk(clk),
    .enable(partial_load),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= mask_value;
  end

  bmd_clock_gate u_mask_gate (
    .clk(clk),
    .enable(mask_load),
    .scan_en(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask <= mask_value;
  end

  // row value
  group_bits_t tile_image;
  group_bits_t row_value;
  group_bits_t row_data;
  logic        row_clk;

  assign tile_image = image[image_read];
  assign row_value = (tile_image & {SLICES * GROUP_BITS{!cfg_refs_off}}) ^ (mask & {SLICES * GROUP_BITS{!cfg_runs_off}}) ^ {SLICES * GROUP_BITS{cfg_invert}};

  bmd_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= row_value;
  end

  // output word w takes slices 2w and 2w + 1
  assign word_bits = {row_data[{word, 1'b1}], row_data[{word, 1'b0}]};

endmodule
