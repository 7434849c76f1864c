source [file join [file dirname [info script]] settings.tcl]

set corner $::env(BMD_CORNER)
set handoff [file join $build handoff]
file mkdir $handoff $reports [file join $build logs]

# one corner a session: with several loaded, the fast model takes the slow clock-to-output
define_corners $corner
read_liberty -corner $corner $corner_lib($corner)
read_liberty -corner $corner $sram_lib
read_db [file join $build 6_final.odb]

# parasitics from the corner's own RC rules
set rc_corner [dict get {ss max tt nom ff min} $corner]
set rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.$rc_corner.calibre]
set spef [file join $handoff ${design}_$corner.spef]
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef -corner $corner $spef

# the top gives the ports its own drivers, and a driving cell here would be counted into every arc of the model
set model_sdc [file join $build logs handoff_$corner.sdc]
set channel [open $func_sdc]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\M}]
close $channel
set channel [open $model_sdc w]
puts $channel [join $lines "\n"]
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set corner_name [string map {sky130_fd_sc_hd__ ""} [file rootname [file tail $corner_lib($corner)]]]
write_timing_model -corner $corner -library_name ${design}_$corner_name [file join $handoff ${design}_$corner.lib]
report_checks -path_delay min_max -corner $corner -digits 3 > [file join $reports handoff_$corner.rpt]
