# Closure on the routed database: the scan chains' ends.
#
# The stitch chooses each chain's last register after global placement by its reset alone, and a register
# that reset clears but that loads every cycle takes unknown data at the first clock edge after reset, so
# scan_out is unknown in functional mode. Where a chain ends on such a register, an enabled cleared register
# of the same chain becomes its last, with the placement left as it is; the touched nets are routed again and
# timing is repaired on extracted wires as in the route stage. A choice of the clock's delay cells and gate
# feeds on this database was tried as well and left out (runs/2026-12-24-cts-7.rst).
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] crosstalk.tcl]
source [file join [file dirname [info script]] congestion.tcl]
file mkdir $reports

read_libraries
read_db [file join $build 5_route.odb]
set ::clock_tree_built 1
read_sdc $func_sdc
set_max_transition $signal_max_slew [current_design]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left 1 -right 1

set block [ord::get_db_block]

set fillers {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

set channel [open [file join $reports 5_closure.rpt] w]
proc out {text} {
  puts "closure: $text"
  puts $::channel $text
}

# clock arrival of clk at a pin at ss, midway between early and late, as the clock report reads it
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene ss -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc driver_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "closure: [$inst getName] has no output"
}

# arrivals of every register and macro clock pin of clk at ss, latest first
proc clock_sinks {} {
  set rows {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set time [arrival $pin]
    if {$time eq ""} continue
    lappend rows [list $time $pin]
  }
  lsort -real -decreasing -index 0 $rows
}

# nets whose pins change, routed again after the edits
set touched {}
proc touch {net} {
  if {$net ne "NULL"} { lappend ::touched [$net getName] }
}
proc with_touch {inst script} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  uplevel 1 $script
  $inst setDoNotTouch $kept
}

proc timing_line {label} {
  out [format "%-22s setup wns %.3f at ss, hold wns %.3f at ff, clk insertion %.3f ns at ss" $label \
    [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff] [lindex [lindex [clock_sinks] 0] 0]]
}

extract_parasitics -for_timing -ext_model_file $rc_rules
timing_line "routed"
remove_fillers
foreach inst [$block getInsts] {
  set location([$inst getName]) [$inst getLocation]
}

# ---- scan chain ends ----------------------------------------------------------------------------------------
# A chain's last register drives scan_out in functional mode, so it must hold a known value after reset: it
# must be cleared by reset and load only when enabled. The stitch chose the nearest cleared register; where
# that one loads every cycle, the chain's enabled cleared register nearest to it becomes the last instead.
proc scan_flop {inst} { expr {[$inst findITerm SCD] ne "NULL"} }
proc enabled_cleared {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return 0 }
  # a register whose clear is tied off by a constant cell is never cleared
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  expr {[regexp {\$_DFFE_P[PN][01][PN]_$} [$inst getName]] && ![string match $::sync_first_stage [$inst getName]]}
}
# the register whose scan data input a net reaches through buffers and inverter pairs, and the register that
# drives a net through them
proc scan_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [scan_flop $inst]} {
        lappend found $iterm
      } elseif {[regexp {__(buf|clkbuf|dly|clkdlybuf|inv|clkinv)} [[$inst getMaster] getName]]} {
        set output [[driver_pin $inst] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $found
}
proc scan_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[scan_flop $inst]} { return $inst }
    if {![regexp {__(buf|clkbuf|dly|clkdlybuf|inv|clkinv)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
}
# buffers left with no load are taken out
proc remove_unloaded {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getITerms]] > 1} return
    set inst [$driver getInst]
    if {![regexp {__(buf|dly|clkdlybuf|inv|clkinv)} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    out "  buffer [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set chain 0
set ended 0
set added {}
while {[set port [$block findBTerm "$scan_out_port\[$chain\]"]] ne "NULL"} {
  set port_net [$port getNet]
  set last [scan_source $port_net]
  if {$last eq ""} { error "closure: no register drives $scan_out_port\[$chain\]" }
  if {[enabled_cleared $last]} {
    out "chain $chain ends on [$last getName], an enabled cleared register"
    incr chain
    continue
  }
  # the chain in order, from its scan input
  set members {}
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
    lappend members $inst
    set net [[$inst findITerm Q] getNet]
    if {$inst eq $last} break
  }
  if {[lindex $members end] ne $last} { error "closure: chain $chain does not trace to [$last getName]" }
  lassign [$last getLocation] lx ly
  set best ""
  foreach inst [lrange $members 0 end-1] {
    if {![enabled_cleared $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "closure: chain $chain has no enabled cleared register" }
  set index [lsearch -exact $members $best]
  set after [lindex $members [expr {$index + 1}]]
  # the register after the new end takes the new end's scan data; the new end follows the old last register
  set into [[$best findITerm SCD] getNet]
  set out_net [[$best findITerm Q] getNet]
  set after_pin [$after findITerm SCD]
  set old_after [$after_pin getNet]
  with_touch $after { $after_pin disconnect; $after_pin connect $into }
  touch $into
  touch $old_after
  remove_unloaded $old_after
  set last_q [[$last findITerm Q] getNet]
  with_touch $best {
    [$best findITerm SCD] disconnect
    [$best findITerm SCD] connect $last_q
  }
  touch $last_q
  # scan_out follows the new end. The cells that serve the port alone are kept; the first of them whose
  # input net is shared with the old end's functional loads is fed from a new cell beside the new end, a
  # buffer or an inverter so that the chain keeps its polarity, and the new end's output sees one small load
  set port_cell ""
  set shared $port_net
  while {1} {
    set driver [driver_of $shared]
    if {$driver eq ""} { error "closure: $scan_out_port\[$chain\] has no driver" }
    set inst [$driver getInst]
    if {$inst eq $last || ([llength [$shared getITerms]] + [$shared getBTermCount]) > 2} break
    set port_cell $inst
    set shared [[$inst findITerm A] getNet]
  }
  set inverted 0
  set net $shared
  while {[set inst [[driver_of $net] getInst]] ne $last} {
    if {[regexp {__(clk)?inv_} [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }
  set feed_master [expr {$inverted ? "sky130_fd_sc_hd__inv_2" : "sky130_fd_sc_hd__buf_2"}]
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $feed_master] closure_scan_out_$chain]
  set feed_net [odb::dbNet_create $block closure_scan_out_${chain}_feed]
  [$feed findITerm A] connect $out_net
  [driver_pin $feed] connect $feed_net
  lassign [$best getLocation] x y
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  lappend added $feed
  if {$port_cell eq ""} {
    $port disconnect
    $port connect $feed_net
  } else {
    set input [$port_cell findITerm A]
    with_touch $port_cell { $input disconnect; $input connect $feed_net }
  }
  touch $shared
  touch $feed_net
  touch $out_net
  out [format "chain %d ended on %s, which loads every cycle; it now ends on %s, %.1f um away, and %s follows %s" \
    $chain [$last getName] [$best getName] [ord::dbu_to_microns $best_distance] [$after getName] \
    [[lindex $members [expr {$index - 1}]] getName]]
  incr ended
  incr chain
}

# legal sites for the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $added} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect

# the touched nets routed again
global_route -start_incremental
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set congestion [file join $reports 5_closure_congestion.rpt]
file delete $congestion
clear_route_markers
global_route -end_incremental -congestion_report_file $congestion
stop_on_overflow $congestion
detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer \
  -output_drc [file join $reports 5_closure_drc.rpt] -droute_time_limit 3600 -verbose 1
extract_parasitics -for_timing -ext_model_file $rc_rules
timing_line "chain ends routed"

# timing repaired on extracted wires, as in the route stage, with a congestion report of its own
set repair_congestion [file join $reports 5_closure_repair_congestion.rpt]
file delete $repair_congestion
global_route -start_incremental
clear_route_markers
global_route -end_incremental -congestion_report_file $repair_congestion
# Hold of the ends that the coupling takes below the target on the route stage's table (sign-off's extractor,
# switching windows) is padded by that shortfall. The repair times its own extraction, which read these ends up
# to 0.1 ns slower at ff on the first builds, so each end's raise is taken from the repair's own slack: the
# capture register's hold uncertainty, or an output port's minimum delay, grows until the repair must add the
# shortfall.
proc escaped {name} { string map {[ \\[ ] \\]} $name }
set shares [dict create]
set padded 0
foreach mode {func shift} {
  set table [file join $build coupling hold_$mode.tsv]
  if {![file exists $table]} {
    puts "closure: no coupling table $table"
    exit 2
  }
  set table_channel [open $table]
  foreach line [split [read $table_channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name share end plain coupled
    if {$coupled >= $crosstalk_hold_target || [regexp {/(RESET_B|SET_B)$} $end]} continue
    set end_pin [expr {[string match port:* $name] ? [get_ports -quiet [escaped $end]] : [get_pins -quiet [escaped $end]]}]
    if {$end_pin eq ""} {
      puts "closure: no end $end of the coupling table"
      exit 2
    }
    set own [find_timing_paths -to $end_pin -path_delay min -corner ff]
    if {![llength $own]} continue
    set raise [expr {max(0.0, [sta::time_sta_ui [[lindex $own 0] slack]] - $hold_margin + $crosstalk_hold_target - $coupled)}]
    if {$raise <= 0.0} continue
    incr padded
    if {[string match port:* $name]} { set name [list $name $end] }
    if {![dict exists $shares $name] || [dict get $shares $name] < $raise} { dict set shares $name $raise }
  }
  close $table_channel
}
# the constraints' port budgets by clock
set outside [dict create clk $clk_outside ring_clk $ring_outside]
set raised 0
set ports 0
dict for {name share} $shares {
  if {[llength $name] == 2} {
    lassign $name clock port
    set clock [string range $clock 5 end]
    set pin [get_ports -quiet [escaped $port]]
    if {$pin eq "" || ![dict exists $outside $clock]} {
      puts "closure: no output port $port or budget of $clock for the coupling table"
      exit 2
    }
    set_output_delay {*}[dict get $outside $clock] -min [expr {-$share}] -add_delay $pin
    incr ports
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    puts "closure: no clock pin $name of the coupling table"
    exit 2
  }
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $share}] $pin
  incr raised
}
# setup uncertainty of each capture register raised where the coupling leaves an end's setup under the guard,
# by what the routed repair's margin does not already cover
set table [file join $build coupling setup_func.tsv]
if {![file exists $table]} {
  puts "closure: no coupling table $table"
  exit 2
}
set setup_shares [dict create]
set setup_ports 0
set table_channel [open $table]
foreach line [split [read $table_channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name share end plain coupled
  set raise [expr {$crosstalk_setup_guard + $share - $crosstalk_setup_margin(routed)}]
  if {$coupled >= $crosstalk_setup_guard || $raise <= 0.0} continue
  if {[string match port:* $name]} {
    incr setup_ports
    continue
  }
  if {![dict exists $setup_shares $name] || [dict get $setup_shares $name] < $raise} { dict set setup_shares $name $raise }
}
close $table_channel
dict for {name raise} $setup_shares {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    puts "closure: no clock pin $name of the coupling table"
    exit 2
  }
  set_clock_uncertainty -setup [expr {$setup_uncertainty + $raise}] $pin
}
out [format "setup uncertainty raised by the coupling on %d clock pins; %d output ports under the guard are left to the check" \
  [dict size $setup_shares] $setup_ports]

# The metal-only ECO adds no delay cell and retimes the ring's and the configuration register's ends
# on its own spares, which took up to 0.16 ns of their hold slack on release 1.3, so these keep a margin.
set eco_ends 0
foreach pattern $eco_hold_registers {
  foreach pin [get_pins -quiet -hierarchical -filter "is_clock == 1" $pattern] {
    set name [get_full_name $pin]
    set share [expr {[dict exists $shares $name] ? [dict get $shares $name] : 0.0}]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + max($share, $eco_hold_margin)}] $pin
    incr eco_ends
  }
}
out [format "hold of %d ends under %.2f ns with the coupling padded: uncertainty raised on %d clock pins, minimum output delay lowered on %d ports; the ECO's margin on %d clock pins" \
  $padded $crosstalk_hold_target $raised $ports $eco_ends]

set before_repair [design_state]
repair_routed_timing -setup_margin $crosstalk_setup_margin(routed) -hold_margin $hold_margin -extract_args [list -ext_model_file $rc_rules] \
  -design_args {-slew_margin 10 -cap_margin 10}
timing_line "repaired"
reroute_repair_overflow $repair_congestion [changed_nets $before_repair] [file join $reports 5_closure_repair_drc.rpt]
repair_routed_critical_slews closure $repair_congestion [file join $reports 5_closure_repair_drc.rpt]

# The critical nets' slew repair lengthens the paths that it buffers, and the ends whose setup uncertainty
# the coupling raised have no slack to spare: on release 1.4.1's first build it took the run decoder's end
# broadcast into row group 5 from 1.70 to 0.41 ns at ss, and the crosstalk-delay check then missed by
# 0.68 ns. Setup is repaired once more on the routed wires, and the repair's nets are routed again.
set before_repair [design_state]
repair_routed_timing -setup_margin $crosstalk_setup_margin(routed) -hold_margin $hold_margin -extract_args [list -ext_model_file $rc_rules] \
  -design_args {-slew_margin 10 -cap_margin 10}
timing_line "repaired after slews"
reroute_repair_overflow $repair_congestion [changed_nets $before_repair] [file join $reports 5_closure_repair_drc.rpt]
reroute_loops $repair_congestion [file join $reports 5_closure_repair_drc.rpt]

filler_placement $fillers
global_connect
check_placement
set check [file join $reports 5_closure_check.rpt]
detailed_route -check_only -output_drc $check
set check_channel [open $check]
set violations [regexp -all -line {^violation type} [read $check_channel]]
close $check_channel
out "$violations violations of the router's rules after fill"

set moved 0
foreach inst [$block getInsts] {
  if {[regexp {__(decap|fill)_} [[$inst getMaster] getName]]} continue
  if {[info exists location([$inst getName])] && [$inst getLocation] ne $location([$inst getName])} { incr moved }
}
out "chains ended anew $ended, cells added [llength $added], cells moved $moved"
close $channel

write_db [file join $build 5_closure.odb]
write_def [file join $build 5_closure.def]
