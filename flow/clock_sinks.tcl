source [file join [file dirname [info script]] settings.tcl]

set layout [file join $build 6_final.odb]
if {[info exists ::env(BMD_CLOCK_DB)]} {
  set layout [file normalize $::env(BMD_CLOCK_DB)]
}
set mode func
if {[info exists ::env(BMD_MODE)]} {
  set mode $::env(BMD_MODE)
}
set corner ss
if {[info exists ::env(BMD_CORNER)]} {
  set corner $::env(BMD_CORNER)
}
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set stage [file rootname [file tail $layout]]
set out [file join $reports clock_sinks_${stage}_${mode}_$corner.tsv]
if {[info exists ::env(BMD_CLOCK_SINKS)]} {
  set out [file normalize $::env(BMD_CLOCK_SINKS)]
}

proc stop {text} {
  puts "clock sinks: ERROR $text"
  exit 2
}

foreach path [list $layout $sdc $rc_rules] {
  if {![file exists $path]} { stop "$path does not exist" }
}
if {[lsearch -exact $corners $corner] < 0} { stop "no corner $corner" }

file mkdir [file dirname $out]

read_corner $corner
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} { stop "$layout has no routed wires to extract" }
extract_parasitics -for_timing -ext_model_file $rc_rules

# early and late arrival of a clock's rising edge at a pin, on whichever transition it reaches the pin
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found {}
  foreach {-> clock rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
      dict set found $clock [list $rise_early $rise_late]
    } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
      dict set found $clock [list $fall_early $fall_late]
    }
  }
  return $found
}

proc middle {pin clock} {
  set found [arrivals $pin]
  if {![dict exists $found $clock]} { return "" }
  lassign [dict get $found $clock] early late
  format %.4f [expr {($early + $late) / 2}]
}

proc slew {pin} {
  set values {}
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} { lappend values $value }
  }
  if {![llength $values]} { return "" }
  format %.4f [tcl::mathfunc::max {*}$values]
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# pin and wire load of a net as the timer sees them
proc net_load {name} {
  with_output_to_variable text [list report_net -digits 5 $name]
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> wire wire_max] ||
      ![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> pins pins_max]} {
    stop "no capacitance of net $name in its report"
  }
  if {$wire_max ne ""} { set wire $wire_max }
  if {$pins_max ne ""} { set pins $pins_max }
  list $wire $pins
}

# the input that carries the clock: a gate's clock pin, otherwise the input that the clock reaches
proc clock_input {inst clock} {
  set candidates {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL"} { return $iterm }
    if {[middle [sta_pin $iterm] $clock] ne ""} { lappend candidates $iterm }
  }
  if {[llength $candidates] != 1} {
    stop "[llength $candidates] clocked inputs of [$inst getName] for $clock"
  }
  lindex $candidates 0
}

# one row per clock-tree cell and clock, and the cell that drives it
set stages {}
set channel [open $out w]
puts $channel "# clock sinks of $layout, $mode mode at $corner, extracted with $rc_rules"
puts $channel "# times in ns, capacitance in pF, lengths and places in um; arrivals are midway between early and late"
puts $channel [join {stage clock instance master input input_arrival output_arrival output_slew net wire_length wire_cap pin_cap fanout rule x y driver} \t]

proc stage_of {inst clock} {
  set key [list [$inst getName] $clock]
  if {[dict exists $::stages $key]} { return [dict get $::stages $key] }
  set input [clock_input $inst $clock]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  if {$output eq ""} { stop "no driven output on [$inst getName]" }
  set net [$output getNet]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}]
  lassign [net_load [$net getName]] wire_cap pin_cap
  set rule [$net getNonDefaultRule]
  lassign [$inst getLocation] x y
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr fanout }
  }
  set driver [driver_of [$input getNet] $clock]
  set in_arrival [middle [sta_pin $input] $clock]
  set out_arrival [middle [sta_pin $output] $clock]
  if {$in_arrival eq "" || $out_arrival eq ""} { stop "no arrival of $clock through [$inst getName]" }
  set row [list stage $clock [$inst getName] [[$inst getMaster] getName] [[$input getMTerm] getName] \
    $in_arrival $out_arrival [slew [sta_pin $output]] [$net getName] [format %.1f $length] \
    [format %.5f $wire_cap] [format %.5f $pin_cap] $fanout [expr {$rule eq "NULL" ? "-" : [$rule getName]}] \
    [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]] [expr {$driver eq "" ? "-" : $driver}]]
  puts $::channel [join $row \t]
  dict set ::stages $key [$inst getName]
  return [$inst getName]
}

# the cell that drives a net of the tree, or empty at a clock port
proc driver_of {net clock} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [stage_of [$iterm getInst] $clock] }
  }
  if {![llength [$net getBTerms]]} { stop "net [$net getName] has neither driver nor port" }
  return ""
}

# cells from the root to the sink's own net
proc path_of {iterm clock} {
  set path {}
  set name [driver_of [$iterm getNet] $clock]
  while {$name ne ""} {
    set path [linsert $path 0 $name]
    set inst [$::block findInst $name]
    set name [driver_of [[clock_input $inst $clock] getNet] $clock]
  }
  return $path
}

set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  set macro [[[$iterm getInst] getMaster] isBlock]
  dict for {clock times} [arrivals $pin] {
    lassign $times early late
    set path [path_of $iterm $clock]
    set box [$iterm getBBox]
    lappend sinks [list sink $clock [get_full_name $pin] [[[$iterm getInst] getMaster] getName] \
      [format %.4f $early] [format %.4f $late] [format %.4f [expr {($early + $late) / 2}]] [slew $pin] $macro \
      [format %.1f [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]] \
      [format %.1f [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] [join $path ,]]
  }
}
if {![llength $sinks]} { stop "no clock reaches a register" }

puts $channel [join {sink clock pin master early late arrival slew macro x y path} \t]
foreach row $sinks {
  puts $channel [join $row \t]
}
close $channel
puts "clock sinks: [llength $sinks] sinks and [dict size $stages] tree cells of $stage, $mode at $corner, written to $out"
