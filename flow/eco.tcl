source [file join [file dirname [info script]] settings.tcl]
file mkdir $reports
set base [file normalize $::env(BMD_BASE)]
set log_prefix "eco:"

read_libraries
read_db [file join $base 6_final.odb]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]

# the base's slack from its final report, since extraction here would drop the router's patches
set channel [open [file join $base reports 6_final.rpt]]
set base_report [read $channel]
close $channel
if {![regexp -line {^setup wns ss (\S+) ff (\S+)} $base_report -> setup_before setup_ff_before] ||
    ![regexp -line {^hold wns ss (\S+) ff (\S+)} $base_report -> hold_ss_before hold_before]} {
  error "eco: no slack in the base's final report"
}

# names are stored with their brackets escaped, as the base's are
proc stored {name} {
  return [string map {\[ \\[ \] \\]} [string map {\\ {}} $name]]
}

proc net_named {name} {
  set net [$::block findNet [stored $name]]
  if {$net eq "NULL"} { error "eco: no net $name in the base layout" }
  return $net
}

proc inst_named {name} {
  set inst [$::block findInst [stored $name]]
  if {$inst eq "NULL"} { error "eco: no instance $name in the base layout" }
  return $inst
}

proc new_net {name} {
  set net [$::block findNet [stored $name]]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block [stored $name]] }
  return $net
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc buffer_master {master} {
  return [regexp {__(buf|clkbuf|dlygate\w*)_\d+$} [$master getName]]
}

# a new cell, its pins given as pin and net name
set added {}
set touched {}
proc add_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $::block $master [stored $name]]
  foreach {pin net_name} $pins {
    set net [new_net $net_name]
    [$inst findITerm $pin] connect $net
    lappend ::touched [$net getName]
  }
  lappend ::added $inst
  return $inst
}

# every load of the net moves to the output of the new cell, which reads the net itself
proc splice {net inst output} {
  set new [new_net $output]
  foreach iterm [loads_of $net] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $new
  }
  lappend ::touched [$net getName] [$new getName]
}

# drive strength by the number of loads taken over
proc sized {function loads} {
  set strength [expr {$loads <= 4 ? 1 : ($loads <= 10 ? 2 : 4)}]
  return sky130_fd_sc_hd__${function}_$strength
}

# hooks of the length decode, kept as named nets in the base
set hooks {}
foreach bit {1 2 3 4 5} { lappend hooks "u_parser.token_length\[$bit\]" }
lappend hooks u_parser.token_complete u_parser.token_row u_parser.token_run u_parser.token_runs\[0\] u_parser.token_runs\[1\]
foreach name $hooks {
  if {[$block findNet [stored $name]] eq "NULL"} {
    error "eco: the base layout has no net $name, so the short run pair has no point to join there"
  }
}

# the root of a hook: the net ahead of any buffers that the layout put in front of it
proc hook_root {name} {
  set net [net_named $name]
  while {1} {
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL"} { error "eco: hook $name has no driver" }
    set inst [$driver getInst]
    if {![buffer_master [$inst getMaster]]} break
    set net [[$inst findITerm A] getNet]
  }
  # a copy of the driver on the same inputs would carry the hook unchanged
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  foreach iterm [loads_of [lindex $inputs 1]] {
    set other [$iterm getInst]
    if {$other eq $inst || [$other getMaster] ne [$inst getMaster]} continue
    set same 1
    foreach {pin input} $inputs {
      if {[[$other findITerm $pin] getNet] ne $input} { set same 0 }
    }
    if {$same} { error "eco: [$other getName] repeats [$inst getName], the driver of hook $name" }
  }
  puts [format "eco: hook %s at %s, driven by %s (%s), %d loads" $name [$net getName] [$inst getName] \
    [[$inst getMaster] getName] [llength [loads_of $net]]]
  return $net
}

# base locations, to count the cells that move
foreach inst [$block getInsts] {
  set location([$inst getName]) [$inst getLocation]
}
remove_fillers

# the pair: header 1111 with the enable set
set enable g_cfg_sync\[4\].u_sync.q
add_cell eco_header sky130_fd_sc_hd__and4_1 [list A u_parser.buffer\[95\] B u_parser.buffer\[94\] \
  C u_parser.buffer\[93\] D u_parser.buffer\[92\] X eco_header]
add_cell eco_pair sky130_fd_sc_hd__and2_2 [list A eco_header B $enable X eco_pair]
add_cell eco_fill16 sky130_fd_sc_hd__or3_1 [list A u_parser.fill\[4\] B u_parser.fill\[5\] C u_parser.fill\[6\] X eco_fill16]

# length 16 for the pair: bit 4 set, bit 2 cleared; complete at 16 bits; a run token of two runs
foreach {name function} {
  u_parser.token_length[4] or2  u_parser.token_length[2] and2b  u_parser.token_complete mux2
  u_parser.token_row or2  u_parser.token_run or2  u_parser.token_runs[0] or2  u_parser.token_runs[1] or2
} {
  set net [hook_root $name]
  set output eco_[string map {. _ [ _ ] {}} [string map {u_parser. {}} $name]]
  set master [sized $function [llength [loads_of $net]]]
  switch $function {
    or2   { set pins [list A [$net getName] B eco_pair X $output] }
    and2b { set pins [list A_N eco_pair B [$net getName] X $output] }
    mux2  { set pins [list A0 [$net getName] A1 eco_fill16 S eco_pair X $output] }
  }
  splice $net [add_cell $output $master $pins] $output
}

# run entries of the pair, on the run queue's side of the buffer bits
set entries [file join $build eco_entries.tcl]
exec python3 [file join $root flow eco_entries.py] --netlist [file join $base 6_final.v] \
  --liberty $corner_lib(tt) --out $entries >@ stdout
source $entries
foreach entry {0 1} {
  add_cell eco_pair_entry$entry sky130_fd_sc_hd__and2_4 [list A eco_header B $enable X eco_pair_entry$entry]
}
foreach entry $eco_entry_cells {
  lassign $entry name master pins
  add_cell $name $master $pins
}
foreach entry $eco_entry_moves {
  lassign $entry inst_name pin net_name
  set iterm [[inst_named $inst_name] findITerm $pin]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [new_net $net_name]
  lappend touched [stored $net_name]
}

# the three flops, each of its bit 3 neighbour's master and reset
proc add_flop {name neighbour pins} {
  set old [inst_named $neighbour]
  set reset [$old findITerm RESET_B]
  if {$reset ne "NULL"} { lappend pins RESET_B [[$reset getNet] getName] }
  set inst [add_cell $name [[$old getMaster] getName] $pins]
  if {[$inst findITerm SCD] eq "NULL"} { error "eco: $neighbour is not a scan flop" }
  lappend ::flops $inst
  set ::neighbour($inst) $old
  return $inst
}

set flops {}
set shadow u_ring.cfg_shadow\[4\]
set stage1 g_cfg_sync\[4\].u_sync.stage1
add_cell eco_update sky130_fd_sc_hd__and2b_1 {A_N ring_capture B ring_update X eco_update}
add_cell eco_shadow_d sky130_fd_sc_hd__mux2_1 [list A0 $shadow A1 u_ring.segment\[4\] S eco_update X eco_shadow_d]
add_flop $shadow\$_DFFE_PP0P_ u_ring.cfg_shadow\[3\]\$_DFFE_PP0P_ [list D eco_shadow_d Q $shadow]
add_flop $stage1\$_DFF_P_ g_cfg_sync\[3\].u_sync.stage1\$_DFF_P_ [list D $shadow Q $stage1]
add_cell eco_enable_d sky130_fd_sc_hd__mux2_1 [list A0 $enable A1 $stage1 S u_parser.cfg_load X eco_enable_d]
add_flop $enable\$_DFFE_PP_ g_cfg_sync\[3\].u_sync.q\$_DFFE_PP_ [list D eco_enable_d Q $enable]

# capture of segment bit 4 reads the shadow; the base's D is 0 in a capture
set segment [[inst_named u_ring.segment\[4\]\$_DFFE_PP0P_] findITerm D]
add_cell eco_capture sky130_fd_sc_hd__a21o_1 [list A1 ring_capture A2 $shadow B1 [[$segment getNet] getName] X eco_capture_d]
lappend touched [[$segment getNet] getName]
$segment disconnect
$segment connect [new_net eco_capture_d]

# starting locations: a new flop on its neighbour's site, logic among the pins it joins
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_centre {net exclude} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $exclude || [$iterm getInst] in $::added} continue
    lassign [centre $iterm] x y
    incr xs $x
    incr ys $y
    incr count
  }
  if {$count == 0} { return {} }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

foreach inst $flops {
  lassign [$neighbour($inst) getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    if {$inst in $flops} continue
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set point [net_centre $net $inst]
      if {$point eq ""} continue
      incr xs [lindex $point 0]
      incr ys [lindex $point 1]
      incr count
    }
    if {$count > 0} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

# each new flop on its neighbour's clock leaf, which must be a clock net driven by a clock buffer
foreach inst $flops {
  set leaf [[$neighbour($inst) findITerm CLK] getNet]
  set driver [$leaf getFirstDriverTerm]
  if {[$leaf getSigType] ne "CLOCK" || $driver eq "NULL" ||
      ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
    error "eco: [$neighbour($inst) getName] is not on a clock leaf, so [$inst getName] has none to join"
  }
  [$inst findITerm CLK] connect $leaf
  lappend touched [$leaf getName]
  puts [format "eco: %s on leaf %s of %s" [$inst getName] [$leaf getName] [[$driver getInst] getName]]
}

source [file join $root flow eco_scan.tcl]

# legal sites for the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
global_connect

# timing of the new logic before the routes
estimate_parasitics -placement
puts [format "eco: placed, setup wns %.3f at ss, hold wns %.3f at ff" \
  [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

# routes of the touched nets again
global_route -start_incremental
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
if {[file exists [file join $root tools eco_route_hook.tcl]]} {
  source [file join $root tools eco_route_hook.tcl]
}
detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer \
  -output_drc [file join $reports 5_eco_drc.rpt] -droute_time_limit 3600 -verbose 1

filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db [file join $build 5_route.odb]
write_def [file join $build 5_route.def]

# cells moved, against the base's locations
set moved 0
foreach inst [$block getInsts] {
  if {$inst in $added || [regexp {__(decap|fill)_} [[$inst getMaster] getName]]} continue
  if {[info exists location([$inst getName])] && [$inst getLocation] ne $location([$inst getName])} { incr moved }
}

extract_parasitics -for_timing -ext_model_file $rc_rules
set setup_after [sta::worst_slack -max -corner ss]
set hold_after [sta::worst_slack -min -corner ff]
set report [file join $reports 5_eco.rpt]
set channel [open $report w]
puts $channel "short run pair ECO on [file join $base 6_final.odb]"
puts $channel "cells added [llength $added], flops added [llength $flops], cells moved $moved, nets routed again [llength [lsort -unique $touched]]"
puts $channel [format "setup wns at ss %.3f before, %.3f after" $setup_before $setup_after]
puts $channel [format "hold wns at ff %.3f before, %.3f after" $hold_before $hold_after]
close $channel
puts [exec cat $report]
report_checks -path_delay max -corner ss -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $report
