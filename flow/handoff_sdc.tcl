source [file join [file dirname [info script]] settings.tcl]

set corner $::env(BMD_CORNER)
set mode $::env(BMD_MODE)
set handoff [file join $build handoff]
file mkdir $reports

# the port budgets refer to the register nearest the mean clock arrival, which differs from corner to corner,
# so each corner's constraints are written in a session that holds that corner alone
read_corner $corner
read_db [file join $build 6_final.odb]
read_spef -corner $corner [file join $handoff ${design}_$corner.spef]

set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]
write_sdc [file join $handoff ${design}_${mode}_$corner.sdc]

# reference register of each clock against the mean arrival, midway between early and late
set report [open [file join $reports handoff_reference_${mode}_$corner.rpt] w]
puts $report [format "%-9s %-6s %-6s %10s %10s %10s  %s" clock mode corner mean_ns pin_ns offset_ps pin]
foreach clock {clk ring_clk} {
  set pin [lindex [at_mean_arrival $clock] end]
  set mean [mean_clock_arrival $clock]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  puts $report [format "%-9s %-6s %-6s %10.4f %10.4f %10.2f  %s" $clock $mode $corner $mean $arrival \
    [expr {($arrival - $mean) * 1000.0}] [get_full_name $pin]]
}
close $report
