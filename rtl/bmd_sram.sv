module bmd_sram #(
  parameter bit READ_PORT1 = 1'b0
) (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        cs1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic clk1;
  logic csb1;

  // port 1 is clocked only where it serves reads; elsewhere it is parked
  if (READ_PORT1) begin : g_port1
    assign clk1 = clk;
    assign csb1 = ~cs1;
  end else begin : g_port1_off
    assign clk1 = 1'b0;
    assign csb1 = 1'b1;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(~cs),
    .web0(~we),
    .wmask0(wmask),
    .addr0(addr),
    .din0(wdata),
    .dout0(rdata),
    .clk1(clk1),
    .csb1(csb1),
    .addr1(addr1),
    .dout1(rdata1)
  );

endmodule
