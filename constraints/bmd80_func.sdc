# the 80 MHz grade: the 75 MHz grade's constraints with clk at 12.5 ns and the crossings bounded by one clk period
# clocks
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram has a typical view only, used at every corner with a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# test controls held functional; this also blocks every scan_in path
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports out_*]

# the sram lists 0.04 ns on its address and mask pins, which no cell meets; the design limit holds them instead
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# clk: compressed stream
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 6.0 [get_ports {in_data* in_valid}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {in_data* in_valid}]
set_output_delay {*}$clk_outside -max 6.0 [get_ports in_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports in_ready]

# clk: bitmap
set_input_delay {*}$clk_outside -max 7.0 [get_ports out_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$clk_outside -max 7.0 [get_ports {out_data* out_valid out_last}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {out_data* out_valid out_last}]

# clk: scan chains 0 to 7
set clk_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set_input_delay {*}$clk_outside -max 20.0 [get_ports $clk_chains]
set_input_delay {*}$clk_outside -min 0.0 [get_ports $clk_chains]
set clk_chain_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set_output_delay {*}$clk_outside -max 20.0 [get_ports $clk_chain_outputs]
set_output_delay {*}$clk_outside -min 0.0 [get_ports $clk_chain_outputs]

# ring_clk: register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_din ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_din ring_shift ring_capture ring_update}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_dout]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_dout]

# ring_clk: scan chain 8
set_input_delay {*}$ring_outside -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# scan_en low selects the functional data at every scan flop, so nothing from scan_in is captured in this mode
set_false_path -from [get_ports scan_in*]
# the chains carry nothing of the function, so scan_out is not timed in this mode
set_false_path -to [get_ports scan_out*]

# crossings between clk and ring_clk
# the configuration crosses as one word: only the update mark is synchronized, and the clk side
# takes the shadow while it sees the mark high. The bound holds the mark and every shadow bit within
# one clk cycle of the ring edge that launches them, which the settling rule of the specification
# assumes.
set config_sync [get_pins {u_cfg.u_mark_sync.stage1*/D}]
set config_word [get_pins {u_cfg.cfg*/D}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [concat $config_sync $config_word]
# the mark decides the capture cycle, so hold has no meaning across the crossing
set_false_path -hold -from [get_clocks ring_clk] -to [concat $config_sync $config_word]

# the snapshot request is a level into the clk synchronizer of the status unit
set request_sync [get_pins {u_status.*stage1*/D}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
# synchronized level, no hold relation between the clocks
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# the acknowledge returns through the ring_clk synchronizer of the ring unit
set acknowledge_sync [get_pins {u_ring.*stage1*/D}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# synchronized level, no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# the snapshot register holds still while the acknowledge is high, and the ring loads it only after the synchronized acknowledge
set snapshot [get_cells {u_status.snap_data*}]
set_max_delay 12.5 -ignore_clock_latency -from $snapshot -to [get_clocks ring_clk]
# qualified data, stable for two ring_clk cycles before it is loaded
set_false_path -hold -from $snapshot -to [get_clocks ring_clk]

# asynchronous inputs
# both resets assert at any time and are released through a two-flop synchronizer
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the release is synchronized, so the pins have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
