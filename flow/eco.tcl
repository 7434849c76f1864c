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
extract_parasitics -ext_model_file $rc_rules
set setup_before [sta::worst_slack -max -corner ss]
set hold_before [sta::worst_slack -min -corner ff]

# the change, found on the base netlist by function
set edits [file join $build eco_edits.tcl]
exec python3 [file join $root flow eco_points.py] --netlist [file join $base 6_final.v] \
  --liberty $corner_lib(tt) --out $edits >@ stdout
source $edits

# names are stored with their brackets escaped, as the base's are
proc stored {name} {
  return [string map {\[ \\[ \] \\]} [string map {\\ {}} $name]]
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [stored $name]]
  }
  return $net
}

proc neighbour_of {inst} {
  return [inst_named [string map {[4] [3]} [string map {\\ {}} [$inst getName]]]]
}

proc inst_named {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the mean location of a net's other pins, or of its driver alone
proc net_centre {net exclude} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $exclude} continue
    lassign [centre $iterm] x y
    incr xs $x
    incr ys $y
    incr count
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
      incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# new cells, connected as the change lists them
remove_fillers
set added {}
set touched {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master [stored $name]]
  foreach {pin net_name} $pins {
    set net [net_named $net_name]
    [$inst findITerm $pin] connect $net
    lappend touched [$net getName]
  }
  lappend added $inst
}

# a spliced net keeps its driver and the new cell; every other load moves to the new cell's output
foreach entry $eco_splices {
  lassign $entry net_name output
  set net [$block findNet $net_name]
  set new_net [net_named $output]
  set cell [inst_named $output]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $cell || [$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $new_net
  }
  lappend touched $net_name $output
}

foreach entry $eco_moves {
  lassign $entry inst_name pin net_name
  set iterm [[inst_named $inst_name] findITerm $pin]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [net_named $net_name]
  lappend touched $net_name
}

# starting locations: a new flop beside its bit 3 neighbour, logic among the pins it joins
set flops {}
foreach inst $added {
  if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
}
foreach inst $flops {
  set neighbour [neighbour_of $inst]
  lassign [$neighbour getLocation] x y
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

# clock leaves: nets that feed register clock pins and trace back to the port through buffers only
proc leaf_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    if {![string match {sky130_fd_sc_hd__clkbuf_*} [$master getName]] &&
        ![string match {sky130_fd_sc_hd__buf_*} [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstDriverTerm]
  if {$driver eq "NULL"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} { incr sinks }
  }
  if {$sinks == 0} continue
  set domain [leaf_domain $net]
  if {$domain ne ""} {
    lappend leaves [list $net $domain [centre $driver]]
  }
}

# each new flop on the nearest leaf of its domain, the same one that its neighbour's clock traces to
foreach inst $flops {
  set neighbour [neighbour_of $inst]
  set domain [leaf_domain [[$neighbour findITerm CLK] getNet]]
  if {$domain eq ""} {
    set domain [expr {[string match u_ring.* [$inst getName]] ? "ring_clk" : $clock_pin}]
  }
  lassign [centre [$inst findITerm CLK]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_domain point
    if {$leaf_domain ne $domain} continue
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no $domain leaf for [$inst getName]" }
  [$inst findITerm CLK] connect $best
  lappend touched [$best getName]
  puts [format "eco: %s on %s leaf %s, driver %.1f um away" [$inst getName] $domain [$best getName] \
    [ord::dbu_to_microns $best_distance]]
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

extract_parasitics -ext_model_file $rc_rules
set setup_after [sta::worst_slack -max -corner ss]
set hold_after [sta::worst_slack -min -corner ff]
set report [file join $reports 5_eco.rpt]
set channel [open $report w]
puts $channel "short run pair ECO on [file join $base 6_final.odb]"
puts $channel "cells added [llength $added], flops added [llength $flops], nets routed again [llength [lsort -unique $touched]]"
puts $channel [format "setup wns at ss %.3f before, %.3f after" $setup_before $setup_after]
puts $channel [format "hold wns at ff %.3f before, %.3f after" $hold_before $hold_after]
close $channel
puts [exec cat $report]

write_db [file join $build 5_route.odb]
write_def [file join $build 5_route.def]
