source [file join [file dirname [info script]] .. settings.tcl]

proc stop {text} {
  puts "crosstalk attribution: ERROR $text"
  exit 2
}

foreach name {BMD_CORNER BMD_MODE BMD_SI_SPEF BMD_SI_OUT BMD_SI_CHECK} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
}
set corner $::env(BMD_CORNER)
set mode $::env(BMD_MODE)
set spef_file $::env(BMD_SI_SPEF)
set out $::env(BMD_SI_OUT)
set check $::env(BMD_SI_CHECK)
set layout [file join $build 6_final.odb]
if {[info exists ::env(BMD_SI_DB)]} {
  set layout [file normalize $::env(BMD_SI_DB)]
}
set factor 2.0
if {[info exists ::env(BMD_SI_FACTOR)]} {
  set factor $::env(BMD_SI_FACTOR)
}
if {![dict exists {func 1 shift 1} $mode]} { stop "no mode $mode" }
if {![dict exists {hold 1 setup 1} $check]} { stop "no check $check" }
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
foreach file [list $layout $spef_file $sdc] {
  if {![file exists $file]} { stop "$file does not exist" }
}
file mkdir $out

read_corner $corner
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc plain_parasitics {} {
  read_spef -corner $::corner -max $::spef_file
  read_spef -corner $::corner -min $::spef_file
}

# coupling at the factor on late paths and none on early ones, as the crosstalk-delay check reads it
proc bound_parasitics {} {
  read_spef -corner $::corner -max -coupling_reduction_factor $::factor $::spef_file
  read_spef -corner $::corner -min -coupling_reduction_factor 0.0 $::spef_file
}

proc ns {value} {
  format %.4f $value
}

# the worst path of a kind through a pin or to an endpoint: slack, startpoint and endpoint, or empty
proc worst_path {delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} { stop "slack of a path is no number: $slack" }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

if {$check eq "hold"} {
  # hold cells: the repair's own, and delay cells of other names, on data nets only
  set cells {}
  set clocked 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match hold* [$inst getName]] && ![regexp {__(dlygate|clkdlybuf)} $master]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq ""} continue
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    if {[[$output getNet] getSigType] eq "CLOCK" || [get_property $pin is_clock]} {
      incr clocked
      continue
    }
    lappend cells [list [get_full_name [get_property $pin instance]] $master $pin]
  }
  if {![llength $cells]} { stop "no hold cells in $layout" }

  # each cell's worst hold path with the plain parasitics, then with the bound
  plain_parasitics
  set plain {}
  foreach cell $cells {
    dict set plain [lindex $cell 0] [worst_path min -through [lindex $cell 2]]
  }
  set limit 1.0
  if {[info exists ::env(BMD_SI_ENDPOINT_SLACK)]} {
    set limit $::env(BMD_SI_ENDPOINT_SLACK)
  }
  set endpoints {}
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max $limit] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
      dict set endpoints $name $slack
    }
  }

  bound_parasitics
  set channel [open [file join $out hold_cells_${mode}_$corner.tsv] w]
  puts $channel "# hold cells of $layout, $mode at $corner, from $spef_file: worst hold path through each output, plain and with coupling x$factor late and x0 early, ns"
  puts $channel [join {cell master plain_slack plain_startpoint plain_endpoint bound_slack bound_startpoint bound_endpoint} \t]
  foreach cell $cells {
    lassign $cell name master pin
    set row [list $name $master]
    foreach path [list [dict get $plain $name] [worst_path min -through $pin]] {
      if {$path eq ""} {
        lappend row - - -
      } else {
        lassign $path slack from to
        lappend row [ns $slack] $from $to
      }
    }
    puts $channel [join $row \t]
  }
  close $channel

  # endpoints within the limit with the plain parasitics, with both figures
  set channel [open [file join $out hold_endpoints_${mode}_$corner.tsv] w]
  puts $channel "# hold endpoints of $layout, $mode at $corner, plain slack under $limit ns, from $spef_file: plain and with coupling x$factor late and x0 early, ns"
  puts $channel [join {endpoint plain bound} \t]
  dict for {name slack} $endpoints {
    set target [get_pins -quiet $name]
    if {$target eq ""} { set target [get_ports -quiet $name] }
    if {[llength $target] != 1} { stop "no endpoint $name" }
    set path [worst_path min -to $target]
    if {$path eq ""} { stop "no hold path to $name with the bound" }
    puts $channel [join [list $name [ns $slack] [ns [lindex $path 0]]] \t]
  }
  close $channel
  puts "crosstalk attribution: hold of $mode at $corner, [llength $cells] hold cells ($clocked on clock nets left out), [dict size $endpoints] endpoints under $limit ns"
  exit 0
}

# setup: the worst paths with the bound, their cells and the delay of each net along them
set count 200
if {[info exists ::env(BMD_SI_PATH_COUNT)]} {
  set count $::env(BMD_SI_PATH_COUNT)
}
bound_parasitics
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0 [expr {$count - 1}]]
if {![llength $ends]} { stop "no setup paths of $mode at $corner" }

# the pins of a path with their arrival, and each net's delay from its driver to the path's load
proc path_points {end} {
  set points {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    lappend points [list [get_full_name $pin] [get_property $point arrival] $pin]
  }
  return $points
}

# each net on a path with its stage delay: from the driver cell's input to the path's load on the net, so
# that the load that coupling adds to the driver counts with the wire
proc net_rows {points} {
  set rows {}
  set before ""
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from from_name from_time from_pin
    lassign $to to_name to_time to_pin
    set net [get_nets -quiet -of_objects $to_pin]
    set driver_net [get_nets -quiet -of_objects $from_pin]
    if {$net ne "" && $driver_net ne "" && [get_full_name $net] eq [get_full_name $driver_net]} {
      set start [expr {$before eq "" ? $from_time : $before}]
      lappend rows [list [get_full_name $net] $from_name $to_name [expr {$to_time - $start}]]
    }
    set before $from_time
  }
  return $rows
}

proc path_row {end} {
  set points [path_points $end]
  list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [get_property $end slack] [lindex $points 0 1] [get_property $end arrival] [get_property $end required] $points \
    [net_rows $points]
}

set paths {}
foreach end $ends {
  lappend paths [path_row $end]
}

# the same startpoint and endpoint with the plain parasitics
plain_parasitics
set channel [open [file join $out setup_paths_${mode}_$corner.tsv] w]
puts $channel "# worst $count setup paths of $layout, $mode at $corner with coupling x$factor late and x0 early, from $spef_file, ns"
puts $channel [join {path rank startpoint endpoint bound_slack plain_slack bound_launch plain_launch bound_arrival plain_arrival bound_required plain_required cells} \t]
puts $channel [join {net rank net driver load bound_stage plain_stage} \t]
set rank 0
foreach path $paths {
  lassign $path from to slack launch arrival required points nets
  incr rank
  set from_pin [get_pins -quiet $from]
  if {$from_pin eq ""} { set from_pin [get_ports -quiet $from] }
  set to_pin [get_pins -quiet $to]
  if {$to_pin eq ""} { set to_pin [get_ports -quiet $to] }
  set plain_end ""
  foreach end [find_timing_paths -from $from_pin -to $to_pin -path_delay max] {
    if {$plain_end eq "" || [get_property $end slack] < [get_property $plain_end slack]} { set plain_end $end }
  }
  if {$plain_end eq ""} { stop "no plain setup path from $from to $to" }
  lassign [path_row $plain_end] - - plain_slack plain_launch plain_arrival plain_required - plain_nets
  set plain_stages {}
  foreach row $plain_nets {
    dict set plain_stages [lrange $row 0 2] [lindex $row 3]
  }
  set cells {}
  foreach point $points {
    set pin [lindex $point 2]
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin instance]
    set cell [get_full_name $inst]:[get_property $inst ref_name]
    if {[lsearch -exact $cells $cell] < 0} { lappend cells $cell }
  }
  puts $channel [join [list path $rank $from $to [ns $slack] [ns $plain_slack] [ns $launch] [ns $plain_launch] \
    [ns $arrival] [ns $plain_arrival] [ns $required] [ns $plain_required] [join $cells ,]] \t]
  foreach row $nets {
    set key [lrange $row 0 2]
    set plain_stage [expr {[dict exists $plain_stages $key] ? [ns [dict get $plain_stages $key]] : "-"}]
    puts $channel [join [list net $rank {*}$key [ns [lindex $row 3]] $plain_stage] \t]
  }
}
close $channel
puts "crosstalk attribution: setup of $mode at $corner, [llength $paths] paths"
