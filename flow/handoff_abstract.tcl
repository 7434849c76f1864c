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
