source [file join [file dirname [info script]] settings.tcl]

set corner $::env(BMD_CORNER)
set mode $::env(BMD_MODE)
set handoff [file join $build handoff]
file mkdir $reports [file join $build logs]

# one corner a session: with several loaded, the fast model takes the slow clock-to-output
read_corner $corner
read_db [file join $build 6_final.odb]
read_spef -corner $corner [file join $handoff ${design}_$corner.spef]

# the top gives the ports its own drivers, and a driving cell here would be counted into every arc of the model
set mode_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set model_sdc [file join $build logs handoff_${mode}_$corner.sdc]
set channel [open $mode_sdc]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\M}]
close $channel
set channel [open $model_sdc w]
puts $channel [join $lines "\n"]
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set corner_name [string map {sky130_fd_sc_hd__ ""} [file rootname [file tail $corner_lib($corner)]]]
write_timing_model -corner $corner -library_name ${design}_${mode}_$corner_name [file join $handoff ${design}_${mode}_$corner.lib]
report_checks -path_delay min_max -corner $corner -digits 3 > [file join $reports handoff_${mode}_$corner.rpt]
