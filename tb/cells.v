`timescale 1ns / 1ps

// latch open while CLK is low, so the enable is held through the high phase
module sky130_fd_sc_hd__sdlclkp_2 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
