module bmd_dict (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tile_we,
  input  logic [5:0]  tile_id,
  input  logic [4:0]  tile_row,
  input  logic [31:0] tile_data,

  input  logic        rd_en,
  input  logic [5:0]  rd_tile,
  input  logic [4:0]  rd_row,

  output logic [31:0] tile_word
);

  logic [8:0]  address;
  logic [1:0]  bank;
  logic [3:0]  read_s1;
  logic [1:0]  bank_s1;
  logic [1:0]  bank_s2;
  logic [31:0] capture [4];

  // port 0 pins
  assign address = tile_we ? {tile_id[3:0], tile_row} : {rd_tile[3:0], rd_row};
  assign bank = tile_we ? tile_id[5:4] : rd_tile[5:4];

  // read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_s1 <= '0;
      bank_s1 <= '0;
      bank_s2 <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        read_s1[i] <= rd_en && !tile_we && rd_tile[5:4] == 2'(i);
      end
      bank_s1 <= rd_tile[5:4];
      bank_s2 <= bank_s1;
    end
  end

  // banks
  logic [3:0]  select;
  logic [31:0] read_data [4];
  logic [31:0] unused_read1 [4];

  for (genvar i = 0; i < 4; i++) begin : g_select
    assign select[i] = (tile_we || rd_en) && bank == 2'(i);
  end

  bmd_sram #(
    .READ_PORT1(1'b0)
  ) u_bank0 (
    .clk(clk),
    .cs(select[0]),
    .we(tile_we),
    .wmask(4'hf),
    .addr(address),
    .wdata(tile_data),
    .rdata(read_data[0]),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1(unused_read1[0])
  );

  bmd_sram #(
    .READ_PORT1(1'b0)
  ) u_bank1 (
    .clk(clk),
    .cs(select[1]),
    .we(tile_we),
    .wmask(4'hf),
    .addr(address),
    .wdata(tile_data),
    .rdata(read_data[1]),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1(unused_read1[1])
  );

  bmd_sram #(
    .READ_PORT1(1'b0)
  ) u_bank2 (
    .clk(clk),
    .cs(select[2]),
    .we(tile_we),
    .wmask(4'hf),
    .addr(address),
    .wdata(tile_data),
    .rdata(read_data[2]),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1(unused_read1[2])
  );

  bmd_sram #(
    .READ_PORT1(1'b0)
  ) u_bank3 (
    .clk(clk),
    .cs(select[3]),
    .we(tile_we),
    .wmask(4'hf),
    .addr(address),
    .wdata(tile_data),
    .rdata(read_data[3]),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1(unused_read1[3])
  );

  // capture registers
  for (genvar i = 0; i < 4; i++) begin : g_capture
    logic capture_clk;

    // only the bank that was read is clocked, so the macro output, valid until
    // just after this edge, reaches the flop without a mux in its path
    bmd_clock_gate u_gate (
      .clk(clk),
      .enable(read_s1[i]),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    logic [31:0] held;

    always_ff @(posedge capture_clk) begin
      held <= read_data[i];
    end

    assign capture[i] = held;
  end

  // bank select
  assign tile_word = capture[bank_s2];

endmodule
