source [file join [file dirname [info script]] settings.tcl]

set mode $::env(BMD_MODE)
set check $::env(BMD_CHECK)
set corner [dict get {hold ff setup ss} $check]
set delay [dict get {hold min setup max} $check]
set folder [file normalize $::env(BMD_COUPLING)]
set layout [file join $build 5_route.odb]
if {[info exists ::env(BMD_SI_DB)]} {
  set layout [file normalize $::env(BMD_SI_DB)]
}
set plain_spef [file join $folder route_$corner.spef]
set late_spef [file join $folder late_${mode}_$corner.spef]
set early_spef [file join $folder early_${mode}_$corner.spef]
set table [file join $folder ${check}_$mode.tsv]
foreach file [list $layout $plain_spef $late_spef $early_spef] {
  if {![file exists $file]} {
    puts "coupling $check: ERROR $file does not exist"
    exit 2
  }
}

read_corner $corner
read_db $layout
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]

# ends with the plain parasitics
read_spef -corner $corner $plain_spef
set plain [dict create]
foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 5.0] {
  dict set plain [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
}

# the same with the crosstalk-delay check's late and early parasitics of switching windows
read_spef -corner $corner -max $late_spef
read_spef -corner $corner -min $early_spef
set rows {}
set ends 0
set ports 0
foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1.0] {
  set pin [$end pin]
  set name [get_full_name $pin]
  set coupled [sta::time_sta_ui [$end slack]]
  set before [expr {[dict exists $plain $name] ? [dict get $plain $name] : 5.0}]
  set penalty [expr {$before - $coupled}]
  if {$penalty <= 0.0} continue
  incr ends
  # an output port's end is written under its name and capture clock
  if {[get_ports -quiet [string map {[ \\[ ] \\]} $name]] ne ""} {
    lappend rows [list "port:[get_name [$end target_clk]]" $penalty $name $before $coupled]
    incr ports
    continue
  }
  set cell [get_cells -quiet -of_objects $pin]
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
    lappend rows [list [get_full_name $clock_pin] $penalty $name $before $coupled]
  }
}

set channel [open $table w]
puts $channel "# $check of $mode at $corner on [file tail $layout]: clock pin (port:CLOCK for an output port), coupling share in ns, end,\n# plain and coupled slack"
foreach row $rows {
  puts $channel [join [list [lindex $row 0] {*}[lmap value [lrange $row 1 1] {format %.4f $value}] [lindex $row 2] \
    {*}[lmap value [lrange $row 3 4] {format %.4f $value}]] "\t"]
}
close $channel
puts [format "coupling %s: %s, %d ends under 1 ns with a coupling share, %d of them at ports, written to %s" \
  $check $mode $ends $ports $table]
