source [file join [file dirname [info script]] settings.tcl]
file mkdir $reports

# the specification's clock targets
set max_insertion 3.5
set max_skew 0.7
set max_port_offset 0.3
set max_pin_slew 0.150
set pin_slew_corner tt

set layout [file join $build 3_cts.odb]
if {[info exists ::env(BMD_CLOCK_DB)]} {
  set layout [file normalize $::env(BMD_CLOCK_DB)]
}
set mode func
if {[info exists ::env(BMD_MODE)]} {
  set mode $::env(BMD_MODE)
}
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set stage [file rootname [file tail $layout]]
set report [file join $reports clock_${stage}_$mode.rpt]

# ports whose registers are not held to the mean: clocks, resets, and inputs that the mode holds constant
set quiet_ports {clk ring_clk rst_n ring_rst_n test_mode scan_en}
if {$mode eq "func"} {
  lappend quiet_ports scan_in* scan_out*
}

set failures {}
proc fail {text} {
  lappend ::failures $text
}

foreach path [list $layout $sdc] {
  if {![file exists $path]} {
    puts "FAIL clock report: $path does not exist"
    exit 2
  }
}

read_libraries
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# routed layouts are extracted, others take the placement estimate
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
} else {
  set_extraction_rules_file $rc_rules
  estimate_parasitics -placement
}

# early and late arrival of a clock's rising edge at a pin; empty where the clock does not reach it
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

proc is_macro {pin} {
  [[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock
}

# registers on port paths, by instance name
set port_registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set quiet 0
  foreach pattern $quiet_ports {
    if {[string match $pattern $name]} { set quiet 1 }
  }
  if {$quiet} continue
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only]
  } else {
    set pins [get_fanin -to $port -startpoints_only]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_property $pin instance]] $name
  }
}

# slew limit on the clock network, if the constraints set one
set clock_slew_limit ""
set text [read [set channel [open $sdc]]]
close $channel
foreach line [split $text \n] {
  if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path\y} $line] && [regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
    set clock_slew_limit $value
  }
}
set clock_pins {}
if {$clock_slew_limit ne ""} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      lappend clock_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}

set channel [open $report w]
proc out {text} {
  puts $text
  puts $::channel $text
}
out "clock report of $stage, mode $mode, [expr {$routed ? "extracted" : "placement estimate"}]"
out "arrivals are midway between early and late; insertion is the latest, skew the spread over every sink"
out [format "%-9s %-6s %6s %9s %9s %9s %8s %8s %9s" clock corner sinks first last mean skew ports port_off]

foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  foreach corner $corners {
    set sinks 0
    set first 1e9
    set last -1e9
    set late_last -1e9
    set total 0.0
    set registers 0
    set times {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set times_pin [arrival $pin $clock_name $corner]
      if {$times_pin eq ""} continue
      lassign $times_pin early late
      set time [expr {($early + $late) / 2}]
      incr sinks
      set first [expr {min($first, $time)}]
      set last [expr {max($last, $time)}]
      set late_last [expr {max($late_last, $late)}]
      if {![is_macro $pin]} {
        set total [expr {$total + $time}]
        incr registers
        dict set times [get_full_name [get_property $pin instance]] $time
      }
    }
    if {$sinks == 0 || $registers == 0} {
      fail "$clock_name at $corner reaches no register"
      continue
    }
    set mean [expr {$total / $registers}]
    set skew [expr {$last - $first}]

    set ports 0
    set worst_offset 0.0
    set worst_register ""
    dict for {register port} $port_registers {
      if {![dict exists $times $register]} continue
      incr ports
      set offset [expr {abs([dict get $times $register] - $mean)}]
      if {$offset > $worst_offset} {
        set worst_offset $offset
        set worst_register "$register ($port)"
      }
    }
    out [format "%-9s %-6s %6d %9.3f %9.3f %9.3f %8.3f %8d %9.3f" $clock_name $corner $sinks $first $last $mean $skew $ports $worst_offset]
    if {$last > $max_insertion} {
      fail [format "%s at %s: insertion %.3f ns, over %.1f ns" $clock_name $corner $last $max_insertion]
    }
    if {$skew > $max_skew} {
      fail [format "%s at %s: skew %.3f ns, over %.1f ns" $clock_name $corner $skew $max_skew]
    }
    if {$worst_offset > $max_port_offset} {
      fail [format "%s at %s: port register %s %.3f ns from the mean, over %.1f ns" $clock_name $corner $worst_register $worst_offset $max_port_offset]
    }
  }
}

# slew at the clock pins of the registers and macros, both edges. A pin that no clock reaches (a macro's tied
# read clock) is left out; a clocked pin whose slew cannot be read fails. Every corner takes the slow RC rules
# here, so the typical figure reads some 10 % above one extracted with the nominal rules.
set pin_count 0
set pins_over 0
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} continue
  incr pin_count
  with_output_to_variable text [list report_slews -scenes $pin_slew_corner -digits 4 $pin]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
    fail "no clock slew read at [get_full_name $pin]"
    continue
  }
  set slew [expr {max($rise, $fall)}]
  if {$slew > $max_pin_slew} { incr pins_over }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
out [format "clock-pin slew at %s: %.3f ns at %s, %d of %d pins over %.3f ns" $pin_slew_corner $worst_slew $worst_slew_pin $pins_over $pin_count $max_pin_slew]
if {$pin_count == 0} {
  fail "no clocked register or macro pin found for the clock-pin slew"
}
if {$worst_slew > $max_pin_slew} {
  fail [format "clock-pin slew %.3f ns at %s on %s, over %.3f ns" $worst_slew $pin_slew_corner $worst_slew_pin $max_pin_slew]
}

# clock slew at every pin of the tree, where the constraints limit it
if {$clock_slew_limit ne ""} {
  foreach corner $corners {
    set worst 0.0
    set worst_pin ""
    foreach pin $clock_pins {
      with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
      foreach value [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
        if {[string is double -strict $value] && $value > $worst} {
          set worst $value
          set worst_pin [get_full_name $pin]
        }
      }
    }
    out [format "clock slew at %s: %.3f ns at %s, limit %.3f ns over %d pins" $corner $worst $worst_pin $clock_slew_limit [llength $clock_pins]]
    if {$worst > $clock_slew_limit} {
      fail [format "clock slew %.3f ns at %s on %s, over %.3f ns" $worst $corner $worst_pin $clock_slew_limit]
    }
  }
}

foreach text $failures {
  out "FAIL $text"
}
out [expr {[llength $failures] ? "clock report: [llength $failures] failures" : "clock report: pass"}]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
