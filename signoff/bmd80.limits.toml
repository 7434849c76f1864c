kind = "block"
kit = "sky130hd"

# about 36,000 cells planned; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 72000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 6 mW per SRAM at 75 MHz, scaled with the access rate to 80 MHz
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.4

[timing]
# the 80 MHz grade of the same block: same outline, pins, modes and budgets, clk at 12.5 ns
# crossings and asynchronous inputs, bounded by one clk period
max_delay_ns = 12.5

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.4]

# compressed stream, west edge
[[timing.port]]
name = ["in_data", "in_valid", "in_ready"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
against = "mean"

# bitmap, east edge; the row drivers sit across the die
[[timing.port]]
name = ["out_data", "out_valid", "out_last", "out_ready"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
against = "mean"
load_ff = 25.0

# register ring, against ring_clk
[[timing.port]]
name = ["ring_din", "ring_shift", "ring_capture", "ring_update", "ring_dout"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "mean"

# scan, against each chain's clock in shift
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# sustained throughput of the workload run, which the testbench scales to 75 MHz: one 256-bit row
# every four cycles (5.12 Gb/s at 80 MHz)
[[goal]]
figure = "bench_output_gbps"
min = 4.8

# the 75 MHz grade's outline, so that the data chip takes either grade in the same place
[[goal]]
figure = "die_area_um2"
max = 2620000
