module bmd_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fd_valid,
  input  logic        fd_empty,
  input  logic [7:0]  fd_x,
  input  logic [7:0]  fd_pitch,
  input  logic [3:0]  fd_first,
  input  logic [3:0]  fd_count_m1,
  input  logic [31:0] tile_word,

  output logic        lane_valid,
  output logic [31:0] lane_word,
  output logic [2:0]  lane_slice,
  output logic [4:0]  lane_split
);

  logic [4:0]  copy;
  logic [11:0] position;
  logic        copy_valid;
  logic        place;
  logic [31:0] rotated;
  logic        word_clk;

  // copy position
  assign copy = {1'b0, fd_first} + 5'(INDEX);
  assign position = 12'(fd_x) + 12'(copy) * 12'(fd_pitch);
  assign copy_valid = copy <= {1'b0, fd_count_m1};
  assign place = fd_valid && !fd_empty && copy_valid && position[11:8] == '0;

  // rotation left by position mod 32
  assign rotated = (tile_word << position[4:0]) | (tile_word >> (6'd32 - 6'(position[4:0])));

  bmd_clock_gate u_gate (
    .clk(clk),
    .enable(place),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    lane_word <= rotated;
    lane_slice <= position[7:5];
    lane_split <= position[4:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= place;
    end
  end

endmodule
