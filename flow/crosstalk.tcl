# nets on setup paths within a slack of the limit at ss
proc critical_nets {slack} {
  set nets [dict create]
  foreach end [find_timing_paths -path_delay max -corner ss -group_path_count 1000000 -endpoint_path_count 3 \
      -slack_max $slack] {
    foreach pin [[$end path] pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
  }
  return $nets
}

# The tight slew limit holds on the critical nets alone. Every other net and its driver is kept from the
# repair that the body runs, and the constraints' limit holds for them in every other repair.
proc with_critical_nets {stage body {slack {}}} {
  if {$slack eq {}} { set slack $::critical_setup_slack }
  set block [ord::get_db_block]
  set names [critical_nets $slack]
  set critical [dict create]
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "$stage: ERROR no net $name in the database"
      exit 2
    }
    dict set critical [$net getName] 1
  }
  set kept_nets {}
  set kept_insts [dict create]
  foreach net [$block getNets] {
    if {[dict exists $critical [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend kept_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} continue
      $inst setDoNotTouch 1
      dict set kept_insts [$inst getName] $inst
    }
  }
  # a driver of a critical net stays free to size
  set held 0
  foreach name [dict keys $critical] {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} { incr held }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [dict exists $kept_insts [$inst getName]]} {
        $inst setDoNotTouch 0
        dict unset kept_insts [$inst getName]
      }
    }
  }
  set before [llength [$block getInsts]]
  set_max_transition $::critical_max_slew [current_design]
  uplevel #0 $body
  set_max_transition $::signal_max_slew [current_design]
  foreach net $kept_nets { $net setDoNotTouch 0 }
  dict for {name inst} $kept_insts { $inst setDoNotTouch 0 }
  puts [format "%s: %d critical nets within %.1f ns of setup at ss held to %.2f ns slews (%d of them kept as built), %d cells added" \
    $stage [dict size $critical] $slack $::critical_max_slew $held [expr {[llength [$block getInsts]] - $before}]]
}

# The routed repairs hold the constraints' limit, and on the first builds they left critical nets at
# up to 1.1 ns after detailed routing (a dictionary write address into bank 2). The limit is applied
# again on the extracted wires to the nets of paths within the routed slack, and the touched nets are
# routed again; with every critical net the new cells overflowed 48 gcells.
proc repair_routed_critical_slews {stage congestion drc} {
  set block [ord::get_db_block]
  extract_parasitics -for_timing -ext_model_file $::rc_rules
  set before [design_state]
  with_critical_nets $stage repair_design $::critical_routed_slack
  set changed [changed_nets $before]
  if {![dict size $changed]} return

  # legal sites for the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
  global_connect

  global_route -start_incremental
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  file delete $congestion
  clear_route_markers
  global_route -end_incremental -congestion_report_file $congestion
  reroute_repair_overflow $congestion $changed $drc
  detailed_route -bottom_routing_layer met1 -top_routing_layer $::top_signal_layer -output_drc $drc \
    -droute_time_limit 3600 -verbose 1
  extract_parasitics -for_timing -ext_model_file $::rc_rules
  puts [format "%s: %d nets routed again after the critical nets' slew repair, setup wns %.3f at ss, hold wns %.3f at ff" \
    $stage [dict size $changed] [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
}
