module bmd_crossing_delay
  import bmd_pkg::*;
(
  input  logic [CONFIG_BITS-1:0] ring_shadow,
  output logic [CONFIG_BITS-1:0] cfg_shadow
);

  int  delayed_bit = -1;
  real delay_ns = 0.0;

  initial begin
    if (!$value$plusargs("delay_bit=%d", delayed_bit)) delayed_bit = -1;
    if (!$value$plusargs("delay_ns=%f", delay_ns)) delay_ns = 0.0;
  end

  // a transport delay, so that every edge of the bit arrives, each delay_ns late
  for (genvar i = 0; i < CONFIG_BITS; i++) begin : g_bit
    logic late = 1'b0;

    always @(ring_shadow[i]) late <= #(delay_ns) ring_shadow[i];

    assign cfg_shadow[i] = i == delayed_bit ? late : ring_shadow[i];
  end

endmodule
