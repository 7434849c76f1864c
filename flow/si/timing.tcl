source [file join [file dirname [info script]] .. settings.tcl]

set corner $::env(BMD_CORNER)
set mode $::env(BMD_MODE)
set task $::env(BMD_SI_TASK)
set spef_file $::env(BMD_SI_SPEF)
set out $::env(BMD_SI_OUT)
set layout [file join $build 6_final.odb]
if {[info exists ::env(BMD_SI_DB)]} {
  set layout [file normalize $::env(BMD_SI_DB)]
}
foreach file [list $layout $spef_file] {
  if {![file exists $file]} {
    puts "crosstalk timing: ERROR $file does not exist"
    exit 2
  }
}
file mkdir [file dirname $out]

# one corner a session
read_corner $corner
read_db $layout
set ::clock_tree_built 1
# the free mode is the functional one without case analysis, so that the test controls switch too
if {$mode eq "free"} {
  set channel [open $func_sdc]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_case_analysis\M}]
  close $channel
  set free_sdc [file rootname $out]_free.sdc
  set channel [open $free_sdc w]
  puts $channel [join $lines "\n"]
  close $channel
  read_sdc $free_sdc
} else {
  read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
}
set_propagated_clock [all_clocks]

if {$task eq "slews"} {
  # each net's fastest transitions at its driver; aggressors that switch together do not slow each
  # other, so their coupling counts for nothing
  read_spef -corner $corner -coupling_reduction_factor 0.0 $spef_file
  set channel [open $out w]
  puts $channel "# slews of $mode at $corner from $spef_file, ns"
  set drivers [concat [get_pins -hierarchical -filter "direction == output" *] [all_inputs]]
  foreach pin $drivers {
    if {[catch {get_nets -quiet -of_objects $pin} net]} {
      puts "crosstalk timing: ERROR no net on [get_full_name $pin]: $net"
      exit 2
    }
    if {$net eq "" || $net eq "NULL"} continue
    set values {}
    foreach property {slew_min_rise slew_min_fall} {
      if {[catch {get_property $pin $property} value]} {
        puts "crosstalk timing: ERROR no $property on [get_full_name $pin]: $value"
        exit 2
      }
      lappend values [expr {$value eq "" || $value == 0.0 ? "-" : $value}]
    }
    puts $channel "[get_full_name $net]\t[join $values \t]"
  }
  close $channel
  puts "crosstalk timing: [llength $drivers] drivers of $mode at $corner written to $out"
  exit 0
}

# coupling at twice its value (or the factor given) on late paths and none on early ones: for setup the
# launch clock and data are late and the capture clock early, for hold the reverse
set factor 2.0
if {[info exists ::env(BMD_SI_FACTOR)]} {
  set factor $::env(BMD_SI_FACTOR)
}
if {[info exists ::env(BMD_SI_LATE)]} {
  read_spef -corner $corner -max $::env(BMD_SI_LATE)
  read_spef -corner $corner -min $::env(BMD_SI_EARLY)
  set source "$::env(BMD_SI_LATE) (late), $::env(BMD_SI_EARLY) (early)"
} else {
  read_spef -corner $corner -max -coupling_reduction_factor $factor $spef_file
  read_spef -corner $corner -min -coupling_reduction_factor 0.0 $spef_file
  set source "$spef_file, coupling x[format %g $factor] late and x0 early"
}

if {$task eq "windows"} {
  # each net's switching windows in its clock's period, from the earliest to the latest arrival and slew
  set channel [open $out w]
  puts $channel "# switching windows of $mode at $corner from $source, ns: net, clock tree, clock, spans"
  set drivers [concat [get_pins -hierarchical -filter "direction == output" *] [all_inputs]]
  foreach pin $drivers {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set name [get_full_name $net]
    set domains [get_property $pin clock_domains]
    set clocks [get_property $pin clocks]
    set tree ""
    if {[llength $clocks] == 1} {
      set tree [get_name [lindex $clocks 0]]
    }
    set values {}
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall slew_max_rise slew_max_fall} {
      lappend values [get_property $pin $property]
    }
    lassign $values early_rise late_rise early_fall late_fall slew_rise slew_fall
    set owners [expr {$tree ne "" ? $clocks : $domains}]
    # a net with neither arrival nor slew is held by a constant in this mode; one with a slew and no clock
    # (an asynchronous input) can switch at any time
    set timed [expr {$early_rise ne "" || $early_fall ne ""}]
    set moving [expr {$slew_rise ne "" && $slew_rise > 0.0 || $slew_fall ne "" && $slew_fall > 0.0}]
    if {!$timed && !$moving} {
      puts $channel "$name\t$tree\t-\tnever"
      continue
    }
    if {!$timed || [llength $owners] != 1} {
      puts $channel "$name\t$tree\t*\talways"
      continue
    }
    set clock [lindex $owners 0]
    set period [get_property $clock period]
    set spans {}
    # arrivals are read at half the swing, so an edge starts moving up to a slew before its arrival
    if {$tree ne ""} {
      lappend spans [list [expr {$early_rise - $slew_rise}] [expr {$late_rise + $slew_rise}]] \
        [list [expr {$early_fall - $slew_fall}] [expr {$late_fall + $slew_fall}]]
    } else {
      set slew [::tcl::mathfunc::max {*}[lsearch -all -inline -not [list $slew_rise $slew_fall] {}]]
      set early [expr {[::tcl::mathfunc::min {*}[lsearch -all -inline -not [list $early_rise $early_fall] {}]] - $slew}]
      set late [::tcl::mathfunc::max {*}[lsearch -all -inline -not [list [expr {$late_rise + $slew_rise}] [expr {$late_fall + $slew_fall}]] {}]]
      lappend spans [list $early $late]
    }
    set text {}
    set always 0
    foreach span $spans {
      lassign $span start end
      if {$end - $start >= $period} {
        set always 1
        break
      }
      set start [expr {fmod($start, $period)}]
      if {$start < 0} { set start [expr {$start + $period}] }
      set end [expr {$start + [lindex $span 1] - [lindex $span 0]}]
      if {$end > $period} {
        lappend text [format %.4f:%.4f $start $period] [format %.4f:%.4f 0 [expr {$end - $period}]]
      } else {
        lappend text [format %.4f:%.4f $start $end]
      }
    }
    puts $channel "$name\t$tree\t[get_name $clock]\t[expr {$always ? "always" : [join $text ,]}]"
  }
  close $channel
  puts "crosstalk timing: windows of [llength $drivers] drivers of $mode at $corner written to $out"
  exit 0
}

set check [dict get {setup max hold min} $::env(BMD_SI_CHECK)]
set kind [dict get {max setup min hold} $check]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set channel [open $out w]
puts $channel "crosstalk delay: $mode at $corner, $kind, $source"
close $channel
report_checks -path_delay $check -group_path_count 3 -sort_by_slack -digits 3 -fields {slew cap} >> $out
report_checks -path_delay $check -group_path_count 20 -sort_by_slack -format end -digits 3 >> $out

# paths listed with their own figures: the worst of this timing, or those of a list from another run
proc path_row {end} {
  list [$end startpoint] [$end endpoint] [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end check_crpr]]
}

proc listed_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    puts "crosstalk timing: ERROR no pin $name"
    exit 2
  }
  return $pin
}

# a setup path's figure once the plain parasitics are loaded: within half a nanosecond of the share bound
# it is timed again with the plain credit, otherwise the whole bound is taken off
proc setup_figure {from to slack credit share_bound} {
  if {$slack - $share_bound >= 0.5} {
    return [expr {$slack - $share_bound}]
  }
  set end [find_timing_paths -from $from -to $to -path_delay max]
  set plain [sta::time_sta_ui [$end check_crpr]]
  return [expr {$slack - $credit + $plain}]
}

set listed {}
if {[info exists ::env(BMD_SI_PATHS_OF)]} {
  set channel [open $::env(BMD_SI_PATHS_OF)]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 3} {
      puts "crosstalk timing: ERROR line not understood in $::env(BMD_SI_PATHS_OF): $line"
      exit 2
    }
    lassign $fields from to
    set ends [find_timing_paths -from [listed_pin $from] -to [listed_pin $to] -path_delay $check]
    if {[llength $ends] == 0} {
      puts "crosstalk timing: ERROR no $kind path from $from to $to"
      exit 2
    }
    set row ""
    foreach end $ends {
      if {$row eq "" || [sta::time_sta_ui [$end slack]] < [lindex $row 2]} { set row [path_row $end] }
    }
    lappend listed $row
  }
  close $channel
} elseif {[info exists ::env(BMD_SI_PATHS)]} {
  foreach end [find_timing_paths -path_delay $check -group_path_count $::env(BMD_SI_PATH_COUNT) -endpoint_path_count 1 -sort_by_slack] {
    lappend listed [path_row $end]
  }
}

# Launch and capture are a period apart in a setup check, so the shared clock path's neighbours can switch
# differently at the two edges, and the crosstalk share of the reconvergence credit is taken back. That
# share is at most the largest growth of a clock pin's early-to-late spread over the plain parasitics, so
# only paths within half a nanosecond of that are timed again.
set figure $worst
set path_figures {}
if {$check eq "max"} {
  set clock_pins [get_pins -hierarchical -filter "is_clock == 1" *]
  set spread {}
  foreach pin $clock_pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
      dict set spread [get_full_name $pin] [expr {$late - $early}]
    }
  }
  set share_bound 0.0
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack \
    -slack_max [expr {$share_bound + 5.0}]]
  set rows {}
  foreach end $paths {
    lappend rows [path_row $end]
  }
  read_spef -corner $corner -max $spef_file
  read_spef -corner $corner -min $spef_file
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {![dict exists $spread $name]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) >= 1e6 || abs($early) >= 1e6} {
      puts "crosstalk timing: ERROR no arrival at $name with the plain parasitics"
      exit 2
    }
    set plain [expr {$late - $early}]
    set share_bound [expr {max($share_bound, [dict get $spread $name] - $plain)}]
  }
  set figure ""
  set timed 0
  foreach row $rows {
    lassign $row from to slack credit
    set path_figure [setup_figure {*}$row $share_bound]
    if {$slack - $share_bound < 0.5} { incr timed }
    if {$figure eq "" || $path_figure < $figure} { set figure $path_figure }
    dict set path_figures [list $from $to] $path_figure
  }
  if {$figure eq ""} { set figure [expr {$worst - $share_bound}] }
  foreach row $listed {
    set key [lrange $row 0 1]
    if {![dict exists $path_figures $key]} { dict set path_figures $key [setup_figure {*}$row $share_bound] }
  }
  set channel [open $out a]
  puts $channel [format "reconvergence credit: crosstalk share at most %.3f ns; %d paths timed again with the credit of the plain parasitics" $share_bound $timed]
  close $channel
}

set channel [open $out a]
puts $channel [format "worst %s slack %.3f ns" $kind $figure]
close $channel

# a list of its own keeps the worst by figure, a given list its order
if {[info exists ::env(BMD_SI_PATHS)]} {
  if {$check eq "min"} {
    foreach row $listed { dict set path_figures [lrange $row 0 1] [lindex $row 2] }
  }
  set rows {}
  if {[info exists ::env(BMD_SI_PATHS_OF)]} {
    foreach row $listed { lappend rows [list {*}[lrange $row 0 1] [dict get $path_figures [lrange $row 0 1]]] }
  } else {
    dict for {key value} $path_figures { lappend rows [list {*}$key $value] }
    set rows [lrange [lsort -real -index 2 $rows] 0 [expr {$::env(BMD_SI_PATH_COUNT) - 1}]]
  }
  set channel [open $::env(BMD_SI_PATHS) w]
  puts $channel "# $kind paths of $mode at $corner, $source: startpoint, endpoint, slack in ns"
  foreach row $rows {
    lassign $row from to value
    puts $channel [format "%s\t%s\t%.3f" [get_full_name $from] [get_full_name $to] $value]
  }
  close $channel
}
puts [format "crosstalk timing: %s at %s, worst %s slack %.3f ns (%.3f with the full reconvergence credit)" $mode $corner $kind $figure $worst]
