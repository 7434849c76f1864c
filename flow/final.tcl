source [file join [file dirname [info script]] settings.tcl]
file mkdir $reports

read_libraries
read_db [file join $build 5_antenna.odb]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# checks of the routed database
check_placement
set check [file join $reports 6_final_drc.rpt]
detailed_route -check_only -output_drc $check
set channel [open $check]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file [file join $reports 6_final_antenna.rpt]]
set wiring [check_wiring]

# database and DEF, written ahead of extraction, which drops the router's patches
set final_odb [file join $build 6_final.odb]
set final_def [file join $build 6_final.def]
write_db $final_odb
write_def $final_def

# the open tool's antenna check on the DEF, which sign-off's check follows; the router's own misses met4 faults
set ::env(BMD_ANTENNA_DEF) $final_def
set ::env(BMD_ANTENNA_REPORT) [file join $reports 6_final_antenna_open.rpt]
set open_log [file join $reports 6_final_antenna_open.log]
set open_antennas -1
if {![catch {exec {*}$::env(BMD_ANTENNA_CHECK) [file join $root flow antenna_check.tcl] > $open_log 2>@1}]} {
  set channel [open $open_log]
  regexp -line {^antenna check: ([0-9]+) nets in violation} [read $channel] -> open_antennas
  close $channel
}

# layout stream with the cells' and the SRAM's own layouts
set final_gds [file join $build 6_final.gds]
# the kit's own technology file names no outline layer, so the flow's sky130hd one maps the layers
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set layer_tech [file join $flow_home platforms sky130hd sky130hd.lyt]
set cell_gds [file join $cells_dir gds sky130_fd_sc_hd.gds]
set sram_gds [file join $kit sky130_sram_macros gds $sram.gds]
write_gds -tech $layer_tech -cells [list $cell_gds $sram_gds] $final_gds
exec python3 [file join $root flow gds_pins.py] $final_gds --top $design >@ stdout

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $rc_rules
set setup_ss [sta::worst_slack -max -corner ss]
set setup_ff [sta::worst_slack -max -corner ff]
set hold_ss [sta::worst_slack -min -corner ss]
set hold_ff [sta::worst_slack -min -corner ff]

set report [file join $reports 6_final.rpt]
set channel [open $report w]
puts $channel "routed design, functional constraints, propagated clocks, wires extracted with the most RC at every corner"
puts $channel [format "setup wns ss %.3f ff %.3f" $setup_ss $setup_ff]
puts $channel [format "hold wns ss %.3f ff %.3f" $hold_ss $hold_ff]
puts $channel "router rule violations $violations"
puts $channel "antenna violations $antennas"
if {$open_antennas < 0} {
  puts $channel "antenna violations, open tool: not checked, see $open_log"
  puts $channel "FAIL antenna check of the open tool did not run"
} else {
  puts $channel "antenna violations, open tool $open_antennas"
}
puts $channel "wiring faults $wiring"
foreach {label value limit} [list "setup at ss" $setup_ss 0 "setup at ff" $setup_ff 0 "hold at ss" $hold_ss 0 "hold at ff" $hold_ff 0] {
  if {$value < $limit} { puts $channel [format "FAIL %s %.3f ns" $label $value] }
}
foreach {label count} [list "router rule violations" $violations "antenna violations" $antennas \
    "antenna violations of the open tool" $open_antennas "wiring faults" $wiring] {
  if {$count > 0} { puts $channel "FAIL $count $label" }
}
close $channel
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $report
report_design_area >> $report
