set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner first so that it sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)

# and2_0's implant shape breaks the npc.2 spacing rule against cells in the next row
set_dont_use sky130_fd_sc_hd__and2_0

# registers pair by name with the rtl, never stored inverted
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
# every cell is named by its module for the placement regions, and logic is optimized over the borders
# but for the bit groups, which decode the lane fields themselves so that only the raw fields travel
set_keep_hierarchy -all -across
set_keep_hierarchy -in_place bmd_row_group
link_design

# the rtl places every clock gate; an always-enabled one would otherwise be folded away
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# the parser's kept decode wires, where the functional ECO joins the layout, stay nets of their own; two
# of them are equal, and without this one of the two names went
set_dont_touch [get_nets -hierarchical {*token_length* *token_complete *token_row *token_run *token_runs*}]

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# build
synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 4 > $out/timing.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
