module bmd_row
  import bmd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   fd_valid,
  input  logic                   fd_last,
  input  logic                   fd_stripe_last,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][31:0] lane_word,
  input  logic [LANES-1:0][2:0]  lane_slice,
  input  logic [LANES-1:0][4:0]  lane_split,

  input  logic                   mask_valid,
  output logic                   mask_ready,
  input  logic [ROW_BITS-1:0]    mask,

  input  logic                   cfg_invert,
  input  logic                   cfg_runs_off,
  input  logic                   cfg_refs_off,

  output logic                   row_valid,
  input  logic                   row_ready,
  output logic [ROW_BITS-1:0]    row_data,
  output logic                   row_last,
  output logic                   row_taken,
  output logic                   idle
);

  // tag aligned with the lane registers
  logic tag_valid;
  logic tag_last;
  logic tag_stripe_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_last <= 1'b0;
      tag_stripe_last <= 1'b0;
    end else begin
      tag_valid <= fd_valid;
      tag_last <= fd_last;
      tag_stripe_last <= fd_stripe_last;
    end
  end

  // slice routing of each lane
  logic [LANES-1:0][31:0]      upper_word;
  logic [LANES-1:0][31:0]      lower_word;
  logic [LANES-1:0][SLICES-1:0] upper_select;
  logic [LANES-1:0][SLICES-1:0] lower_select;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int b = 0; b < 32; b++) begin
        upper_word[k][b] = lane_word[k][b] && b >= int'(lane_split[k]);
        lower_word[k][b] = lane_word[k][b] && b < int'(lane_split[k]);
      end
      for (int s = 0; s < SLICES; s++) begin
        upper_select[k][s] = lane_valid[k] && int'(lane_slice[k]) == s;
        lower_select[k][s] = lane_valid[k] && int'(lane_slice[k]) + 1 == s;
      end
    end
  end

  // slice or of all lanes
  logic [ROW_BITS-1:0] contribution;

  always_comb begin
    contribution = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < LANES; k++) begin
        contribution[32*s +: 32] = contribution[32*s +: 32] | ({32{upper_select[k][s]}} & upper_word[k]) | ({32{lower_select[k][s]}} & lower_word[k]);
      end
    end
  end

  // accumulator
  logic                accumulating;
  logic [ROW_BITS-1:0] accumulator;
  logic [ROW_BITS-1:0] image_sum;
  logic                accumulator_clk;

  assign image_sum = ({ROW_BITS{accumulating}} & accumulator) | contribution;

  bmd_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(tag_valid && !tag_last),
    .scan_en(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= image_sum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
    end else if (tag_valid) begin
      accumulating <= !tag_last;
    end
  end

  // two completed images waiting for their run masks
  logic [1:0]          image_valid;
  logic [1:0]          image_last;
  logic                image_write;
  logic                image_read;
  logic [ROW_BITS-1:0] image [2];
  logic                image_done;
  logic                image_move;

  assign image_done = tag_valid && tag_last;

  for (genvar i = 0; i < 2; i++) begin : g_image
    logic image_clk;

    bmd_clock_gate u_gate (
      .clk(clk),
      .enable(image_done && image_write == 1'(i)),
      .scan_en(scan_en),
      .gated_clk(image_clk)
    );

    logic [ROW_BITS-1:0] entry;

    always_ff @(posedge image_clk) begin
      entry <= image_sum;
    end

    assign image[i] = entry;
  end

  assign mask_ready = image_valid[image_read] && (!row_valid || row_ready);
  assign image_move = mask_ready && mask_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_valid <= '0;
      image_last <= '0;
      image_write <= 1'b0;
      image_read <= 1'b0;
    end else begin
      if (image_done) begin
        image_valid[image_write] <= 1'b1;
        image_last[image_write] <= tag_stripe_last;
        image_write <= !image_write;
      end
      if (image_move) begin
        image_valid[image_read] <= 1'b0;
        image_read <= !image_read;
      end
    end
  end

  // row value
  logic [ROW_BITS-1:0] tile_image;
  logic [ROW_BITS-1:0] row_value;
  logic                row_clk;

  assign tile_image = image[image_read];
  assign row_value = (tile_image & {ROW_BITS{!cfg_refs_off}}) ^ (mask & {ROW_BITS{!cfg_runs_off}}) ^ {ROW_BITS{cfg_invert}};

  bmd_clock_gate u_row_gate (
    .clk(clk),
    .enable(image_move),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= row_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_last <= 1'b0;
      row_taken <= 1'b0;
    end else begin
      if (image_move) begin
        row_valid <= 1'b1;
        row_last <= image_last[image_read];
      end else if (row_ready) begin
        row_valid <= 1'b0;
      end
      row_taken <= image_move;
    end
  end

  assign idle = !tag_valid && !accumulating && image_valid == '0 && !row_valid;

  // invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(image_done && image_valid[image_write]));
      assert (!(row_ready && !row_valid));
    end
  end

endmodule
