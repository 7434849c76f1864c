source [file join [file dirname [info script]] settings.tcl]

set handoff [file join $build handoff]
file mkdir $handoff

read_libraries
read_db [file join $build 6_final.odb]

# abstract: met1 to met4 closed over the whole block, signal pins on met2 and met3, the met5 straps as supply pins
write_abstract_lef -bloat_occupied_layers [file join $handoff $design.lef]

# netlists, one of them with the supply connections
write_verilog [file join $handoff $design.v]
write_verilog -include_pwr_gnd [file join $handoff ${design}_power.v]

# constraints of both modes, with the reference registers of the port budgets taken on the extracted layout
extract_parasitics -for_timing -ext_model_file $rc_rules
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
write_sdc [file join $handoff ${design}_func.sdc]
read_sdc -mode shift [file join $root constraints ${design}_shift.sdc]
write_sdc -mode shift [file join $handoff ${design}_shift.sdc]
