source [file join [file dirname [info script]] settings.tcl]

proc fail {text} {
  puts "grade paths: ERROR $text"
  exit 2
}

foreach name {BMD_CORNER BMD_MODE BMD_GRADE_SPEF BMD_GRADE_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(BMD_CORNER)
set mode $::env(BMD_MODE)
set spef_file [file normalize $::env(BMD_GRADE_SPEF)]
set out [file normalize $::env(BMD_GRADE_OUT)]
set tasks plain
if {[info exists ::env(BMD_GRADE_TASKS)]} {
  set tasks $::env(BMD_GRADE_TASKS)
}
set layout [file join $build 6_final.odb]
if {![dict exists {func 1 shift 1} $mode]} { fail "no mode $mode" }
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
foreach file [list $layout $spef_file $sdc] {
  if {![file exists $file]} { fail "$file does not exist" }
}
file mkdir $out

# the parasitics are read before the constraints as well as after, as sign-off reads them: the port
# budgets take the register nearest the mean clock arrival as their reference, and that choice needs the wires
read_corner $corner
read_db $layout
read_spef -corner $corner $spef_file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef -corner $corner $spef_file

set clock [get_clocks clk]
set period [get_property $clock period]
set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]

# plain timing
set channel [open [file join $out plain_${mode}_$corner.tsv] w]
puts $channel "# $mode at $corner, clk period $period ns, [file tail $sdc], [file tail $spef_file]"
puts $channel [join {slack check group worst_slack failing_ends worst_start worst_end} \t]
foreach {delay kind} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set groups {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    dict set groups [$end path_group_name] [list [get_property $end slack] 0 \
      [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  }
  if {![dict size $groups]} { fail "no $kind paths of $mode at $corner" }
  set failing {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0] {
    if {[get_property $end slack] < 0.0} {
      dict set failing [$end path_group_name] [get_full_name [$end endpoint]] 1
    }
  }
  set total 0
  dict for {group row} $groups {
    set count [expr {[dict exists $failing $group] ? [dict size [dict get $failing $group]] : 0}]
    incr total $count
    puts $channel [join [list slack $kind $group [format %.4f [lindex $row 0]] $count {*}[lrange $row 2 3]] \t]
  }
  puts $channel [join [list slack $kind all [format %.4f $worst] $total - -] \t]
}
close $channel
puts "grade paths: plain timing of $mode at $corner written"

# launch clock latency; an input port's is that of its budget's reference register
set reference [lindex [at_mean_arrival clk] end]
if {[llength $reference] != 1 || [get_property $reference is_port]} {
  fail "no reference register for the port budgets"
}

proc launch_latency {end edge} {
  set pins [[$end path] pins]
  set start [lsearch -exact $pins [$end startpoint]]
  if {$start < 0} { fail "startpoint missing from its own path" }
  set clock_pin [lindex $pins [expr {$start + 1}]]
  if {$clock_pin eq ""} {
    return [get_property $::reference arrival_max_rise]
  }
  if {$edge eq "v"} {
    return [expr {[get_property $clock_pin arrival_max_fall] - $::fall_edge}]
  }
  return [get_property $clock_pin arrival_max_rise]
}

# one path as a row
proc path_row {end} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$end path] tag] -> launch_clock launch_edge]} {
    fail "no launch clock in the tag [[$end path] tag]"
  }
  set capture [$end target_clk_edge]
  if {$capture eq "NULL"} { fail "no capture clock on [get_full_name [$end endpoint]]" }
  list [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] [$end path_group_name] \
    $launch_clock [get_name [get_property $end endpoint_clock]] $launch_edge [$capture transition] \
    [format %.4f [get_property $end slack]] [format %.4f [launch_latency $end $launch_edge]] \
    [format %.4f [sta::time_sta_ui [$end target_clk_delay]]] [format %.4f [sta::time_sta_ui [$end check_crpr]]]
}

# worst path of a query
proc worst_path {delay args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay {*}$args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  if {$worst eq ""} { return "" }
  path_row $worst
}

# delay cells on a path
proc padding {end} {
  set cells {}
  set total 0.0
  set count 0
  set before ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    set arrival [get_property $point arrival]
    if {[lindex $before 0] eq $name} {
      if {[regexp {__(dlygate|clkdlybuf|dlymetal)} [get_property $inst ref_name]] || [string match hold* $name]} {
        set total [expr {$total + $arrival - [lindex $before 1]}]
        incr count
      }
    } else {
      lappend cells $name
    }
    set before [list $name $arrival]
  }
  list $count [format %.4f $total] [join [lrange $cells 0 end-1] ,]
}

# out_ready's fan-out
if {"ready" in $tasks} {
  set ready_delay [dict get {ss max ff min} $corner]
  set side [dict get {max late min early} $ready_delay]
  set port [[ord::get_db_block] findBTerm out_ready]
  if {$port eq "NULL"} { fail "no port out_ready" }

  # cone up to the registers
  set cone [dict create]
  set nets [list [list [$port getNet] out_ready 0]]
  set depth 0
  while {[llength $nets]} {
    incr depth
    set next {}
    foreach item $nets {
      lassign $item net parent logic
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $cone $name]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [[$iterm getMTerm] getName] in {CLK GATE}} continue
        set delay_cell [expr {[regexp {__(dlygate|clkdlybuf|dlymetal)} [$master getName]] || [string match hold* $name]}]
        set repeater [regexp {__(buf|inv|clkbuf|dlygate|clkdlybuf|dlymetal)} [$master getName]]
        dict set cone $name [list [$master getName] $depth $parent $logic $delay_cell]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $name [expr {$logic || !$repeater}]]
          }
        }
      }
    }
    set nets $next
  }
  if {![dict size $cone]} { fail "out_ready drives no cell" }

  set ready_file [file join $out ready_${mode}_$corner.tsv]
  set channel [open $ready_file w]
  puts $channel "# out_ready's fan-out, $mode at $corner, [file tail $spef_file], $side arrivals, ns"
  puts $channel [join {cell instance master depth parent behind_logic delay_rise delay_fall} \t]
  set delay_cells 0
  dict for {name row} $cone {
    lassign $row master depth parent logic delay_cell
    if {!$delay_cell} continue
    incr delay_cells
    set values {}
    foreach edge {rise fall} {
      set input [get_property [get_pins $name/A] arrival_${ready_delay}_$edge]
      set output [get_property [get_pins $name/X] arrival_${ready_delay}_$edge]
      if {![string is double -strict $input] || ![string is double -strict $output] || abs($input) > 1e6 || abs($output) > 1e6} {
        fail "no $side arrival at $name"
      }
      lappend values [format %.4f [expr {$output - $input}]]
    }
    puts $channel [join [list cell [string map {\\ {}} $name] $master $depth [string map {\\ {}} $parent] $logic {*}$values] \t]
  }

  # ends from out_ready and from any start
  puts $channel [join {end endpoint slack delay_cells padding cells own_start own_slack own_delay_cells own_padding own_cells} \t]
  set ready_ends [find_timing_paths -path_delay $ready_delay -from [get_ports out_ready] -group_path_count 10000000 -endpoint_path_count 1]
  if {![llength $ready_ends]} { fail "no $side path from out_ready" }
  set ready_pins {}
  foreach end $ready_ends {
    set pin [$end endpoint]
    lappend ready_pins $pin
    set own ""
    foreach other [find_timing_paths -path_delay $ready_delay -to $pin] {
      if {$own eq "" || [get_property $other slack] < [get_property $own slack]} { set own $other }
    }
    puts $channel [join [list end [get_full_name $pin] [format %.4f [get_property $end slack]] {*}[padding $end] \
      [get_full_name [$own startpoint]] [format %.4f [get_property $own slack]] {*}[padding $own]] \t]
  }
  close $channel
  puts "grade paths: out_ready's fan-out of $mode at $corner, [dict size $cone] cells, $delay_cells delay cells, [llength $ready_ends] ends"
}

# ends under the limit
if {"paths" in $tasks} {
  set limit 2.5
  if {[info exists ::env(BMD_GRADE_LIMIT)]} {
    set limit $::env(BMD_GRADE_LIMIT)
  }
  set rows {}
  set objects {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max $limit] {
    set name [get_full_name [$end endpoint]]
    if {[dict exists $rows $name] && [get_property $end slack] >= [lindex [dict get $rows $name] 7]} continue
    dict set rows $name [path_row $end]
    dict set objects $name [list [$end startpoint] [$end endpoint]]
  }
  if {![dict size $rows]} { fail "no setup end under $limit ns in $mode at $corner" }

  set registers [all_registers -cells]
  proc cells_of {pattern} {
    set found {}
    foreach cell $::registers {
      if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    if {![llength $found]} { fail "no register matches $pattern" }
    return $found
  }
  set requested [dict create \
    dict_read [list -from [cells_of u_dict.u_bank*.u_macro]] \
    run_read [list -from [cells_of u_run_queue.u_bank*.u_macro]] \
    dict_select_lanes [list -from [cells_of u_dict.bank_s2*] -to [get_cells g_lane*]] \
    dict_data_lanes [list -from [cells_of u_dict.g_capture*] -to [get_cells g_lane*]] \
    descriptor_lanes [list -from [cells_of u_sched.descriptor_s2*] -to [get_cells g_lane*]] \
    word_counts [list -from [cells_of u_out.word*] -to [get_cells u_run_queue.g_table*]] \
    word_buffer [list -from [cells_of u_out.word*] -to [cells_of u_parser.buffer*]] \
    in_data [list -from [get_ports in_data*]] \
    in_valid [list -from [get_ports in_valid]] \
    in_ready [list -to [get_ports in_ready]] \
    out_ready [list -from [get_ports out_ready]] \
    out_data [list -to [get_ports out_data*]] \
    out_valid [list -to [get_ports out_valid]] \
    out_last [list -to [get_ports out_last]]]
  set loop_cells {}
  foreach unit {u_parser u_run_decoder} {
    dict set loop_cells ${unit}_loop [cells_of $unit.*]
  }

  # requested groups and loops
  proc requested_rows {} {
    set found {}
    dict for {group query} $::requested {
      set count [llength [find_timing_paths -path_delay max {*}$query -group_path_count 10000000 -endpoint_path_count 1 -slack_max $::limit]]
      dict set found $group [list $count [worst_path max {*}$query]]
    }
    dict for {group cells} $::loop_cells {
      set worst ""
      set count 0
      foreach cell $cells {
        set row [worst_path max -from $cell -to $cell]
        if {$row eq ""} continue
        if {[lindex $row 7] < $::limit} { incr count }
        if {$worst eq "" || [lindex $row 7] < [lindex $worst 7]} { set worst $row }
      }
      dict set found $group [list $count $worst]
    }
    return $found
  }
  set requested_plain [requested_rows]
}

if {"ready" ni $tasks && "paths" ni $tasks} { exit 0 }

# coupling bound, x2 late and x0 early
read_spef -corner $corner -max -coupling_reduction_factor 2.0 $spef_file
read_spef -corner $corner -min -coupling_reduction_factor 0.0 $spef_file
set bound_worst [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]

if {"paths" in $tasks} {
  set channel [open [file join $out paths_${mode}_$corner.tsv] w]
  puts $channel "# setup ends under $limit ns, $mode at $corner, clk period $period ns, [file tail $spef_file]: the worst path of each,\
    plain and with coupling x2 late and x0 early on the same start and end, ns"
  puts $channel [join {end startpoint endpoint group launch_clock capture_clock launch_edge capture_edge plain_slack plain_launch\
    plain_capture plain_crpr bound_slack bound_launch bound_capture bound_crpr} \t]
  dict for {name row} $rows {
    lassign [dict get $objects $name] from to
    set bound [worst_path max -from $from -to $to]
    if {$bound eq ""} { fail "no setup path from [lindex $row 0] to $name with the coupling bound" }
    puts $channel [join [list end {*}$row {*}[lrange $bound 7 10]] \t]
  }

  # bound failures above the limit
  puts $channel [join {outside startpoint endpoint group launch_clock capture_clock launch_edge capture_edge bound_slack} \t]
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0] {
    if {[get_property $end slack] >= 0.0 || [dict exists $rows [get_full_name [$end endpoint]]]} continue
    puts $channel [join [list outside {*}[lrange [path_row $end] 0 7]] \t]
  }

  puts $channel [join {group name plain_ends plain_start plain_end plain_edges plain_slack bound_ends bound_start bound_end bound_slack} \t]
  set requested_bound [requested_rows]
  dict for {group item} $requested_plain {
    lassign $item plain_count plain
    lassign [dict get $requested_bound $group] bound_count bound
    set row [list group $group $plain_count]
    if {$plain eq ""} {
      lappend row none none - none
    } else {
      lappend row {*}[lrange $plain 0 1] [lindex $plain 5][lindex $plain 6] [lindex $plain 7]
    }
    lappend row $bound_count
    if {$bound eq ""} {
      lappend row none none none
    } else {
      lappend row {*}[lrange $bound 0 1] [lindex $bound 7]
    }
    puts $channel [join $row \t]
  }
  puts $channel [join {worst check slack} \t]
  puts $channel [join [list worst bound $bound_worst] \t]
  close $channel
  puts "grade paths: [dict size $rows] setup ends under $limit ns of $mode at $corner, [dict size $requested_plain] groups written"
}

# out_ready's ends with the bound
if {"ready" in $tasks} {
  set channel [open $ready_file a]
  puts $channel [join {bound endpoint slack delay_cells padding own_start own_slack own_delay_cells own_padding} \t]
  foreach pin $ready_pins {
    set row [list bound [get_full_name $pin]]
    foreach query [list [list -from [get_ports out_ready] -to $pin] [list -to $pin]] {
      set worst ""
      foreach end [find_timing_paths -path_delay $ready_delay {*}$query] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
      }
      if {$worst eq ""} { fail "no $side path to [get_full_name $pin] with the coupling bound" }
      if {[llength $row] > 2} { lappend row [get_full_name [$worst startpoint]] }
      lappend row [format %.4f [get_property $worst slack]] {*}[lrange [padding $worst] 0 1]
    }
    puts $channel [join $row \t]
  }
  close $channel
  puts "grade paths: out_ready's [llength $ready_pins] ends of $mode at $corner timed with the coupling bound"
}
