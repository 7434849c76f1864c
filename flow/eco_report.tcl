source [file join [file dirname [info script]] settings.tcl]
file mkdir $reports [file join $build logs] [file join $build parasitics]
set base [file normalize $::env(BMD_BASE)]
set layout $::env(BMD_REPORT_LAYOUT)
set stem [dict get [list base [file join $base 6_final] eco [file join $build 5_route]] $layout]

# the report's corners, each with its own RC as in sign-off
set timed_corners {ss ff}
define_corners {*}$timed_corners
foreach corner $timed_corners {
  read_liberty -corner $corner $corner_lib($corner)
  read_liberty -corner $corner $sram_lib
}
read_db $stem.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# wires of the layout's DEF from the open extractor
set spef_prefix [file join $build parasitics $layout]
set ::env(BMD_EXTRACT_DEF) $stem.def
set ::env(BMD_EXTRACT_SPEF) $spef_prefix
set ::env(BMD_EXTRACT_CORNERS) $timed_corners
set extract_log [file join $build logs 5_eco_extract_$layout.log]
if {[catch {exec {*}$::env(BMD_EXTRACT) [file join $root flow extract.tcl] > $extract_log 2>@1}]} {
  error "eco report: the extraction of $stem.def failed, see $extract_log"
}
foreach corner $timed_corners {
  read_spef -corner $corner ${spef_prefix}_$corner.spef
}

# a driver without parasitics is timed as if it had no wire, so only drivers that reach no load may lack them
set annotation [file join $build logs 5_eco_annotation_$layout.txt]
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set lines [split [read $channel] "\n"]
close $channel
set bare {}
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]] }
  if {$pin eq ""} {
    lappend bare $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} { lappend bare $name }
}
if {[llength $bare] > 0} {
  error "eco report: [llength $bare] drivers on a net have no extracted wires, such as [lrange $bare 0 4]"
}

set setup [sta::worst_slack -max -corner ss]
set hold [sta::worst_slack -min -corner ff]

# the base's figures, which the ECO's report compares with
set base_figures [file join $reports 5_eco_base.rpt]
if {$layout eq "base"} {
  set channel [open $base_figures w]
  puts $channel [format "base setup wns at ss %.3f, hold wns at ff %.3f" $setup $hold]
  close $channel
  exit
}

set channel [open $base_figures]
set text [read $channel]
close $channel
if {![regexp {setup wns at ss (\S+), hold wns at ff (\S+)} $text -> setup_before hold_before]} {
  error "eco report: no base figures in $base_figures"
}
set channel [open [file join $reports 5_eco_changes.rpt]]
set changes [string trimright [read $channel]]
close $channel

set report [file join $reports 5_eco.rpt]
set channel [open $report w]
puts $channel $changes
puts $channel "wires of both layouts from the open extractor, most RC at ss and least at ff"
puts $channel [format "setup wns at ss %.3f before, %.3f after" $setup_before $setup]
puts $channel [format "hold wns at ff %.3f before, %.3f after" $hold_before $hold]

# the parser's one-cycle loop through the new gates in front of the kept decode nets
foreach net [lsort [get_nets -quiet {eco_header eco_pair eco_token_*}]] {
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  set slack [get_property $driver slack_max]
  puts $channel [format "loop through %s (%s): setup slack %.3f" [get_full_name $net] \
    [get_property [get_cells -of_objects $driver] ref_name] $slack]
}
close $channel
puts [exec cat $report]
report_checks -path_delay max -corner ss -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {cap slew} -digits 3 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $report
