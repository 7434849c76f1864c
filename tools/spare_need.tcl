# synthesis of one revision with the combinational cells limited to the spare mix, for the count by type
# of what the ECO revision needs; the flops keep every type
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SPARE_BARRED)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
# every module is built alone, so that only the changed modules' cells differ between the revisions
set_keep_hierarchy -all -ports
link_design
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
synthesize
report_cell_usage > $out/cells.txt
