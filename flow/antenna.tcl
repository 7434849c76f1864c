source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] congestion.tcl]
file mkdir $reports
set work [file join $build antenna]
file mkdir $work

read_libraries
# the routed layout: the base's closure stage, or the ECO's route
set routed [file join $build 5_route.odb]
if {[info exists ::env(BMD_ROUTED)]} {
  set routed [file normalize $::env(BMD_ROUTED)]
}
read_db $routed
set ::clock_tree_built 1
read_sdc $func_sdc
set_max_transition $signal_max_slew [current_design]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters $padded_cells -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set check_script [file join $root flow antenna_check.tcl]
set fillers {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# diffusion rules and the diode's diffusion, from the views that the check reads
set channel [open $tech_lef]
set tech_text [read $channel]
close $channel
proc diffusion_rule {layer kind} {
  set keyword [expr {$kind eq "Side area" ? "ANTENNADIFFSIDEAREARATIO" : "ANTENNADIFFAREARATIO"}]
  if {![regexp "\nLAYER $layer\\s*\n(.*?)\nEND $layer" $::tech_text -> body]} {
    error "antenna: no layer $layer in $::tech_lef"
  }
  if {![regexp "$keyword\\s+PWL\\s*\\((\[^;\]*)\\)\\s*;" $body -> points]} {
    return {}
  }
  return [regexp -all -inline {[0-9.]+} $points]
}

set channel [open $cell_lef]
set cell_text [read $channel]
close $channel
if {![regexp "MACRO $antenna_diode\n(.*?)\nEND $antenna_diode" $cell_text -> diode_body] ||
    ![regexp {ANTENNADIFFAREA\s+([0-9.]+)} $diode_body -> diode_area]} {
  error "antenna: no diffusion area for $antenna_diode in $cell_lef"
}

# least diffusion at which the rule allows a ratio, or -1 beyond the rule's last point
proc diffusion_for {points ratio} {
  set previous {}
  foreach {area allowed} $points {
    if {$ratio <= $allowed} {
      if {$previous eq ""} { return $area }
      lassign $previous area0 allowed0
      if {$allowed == $allowed0} { return $area0 }
      return [expr {$area0 + ($ratio - $allowed0) * ($area - $area0) / ($allowed - $allowed0)}]
    }
    set previous [list $area $allowed]
  }
  return -1
}

# diodes that bring a pin's required ratio to its ratio plus the margin, or -1 if none can
proc diodes_needed {layer kind ratio required} {
  set points [diffusion_rule $layer $kind]
  if {$points eq ""} { return -1 }
  set present [diffusion_for $points $required]
  set wanted [diffusion_for $points [expr {$ratio * (1 + $::antenna_margin)}]]
  if {$wanted < 0} { return -1 }
  return [expr {max(1, int(ceil(($wanted - $present) / $::diode_area - 1e-9)))}]
}

# the open-tool check on a DEF of the current database, and its report read back
proc open_check {round} {
  set def [file join $::work round$round.def]
  set report [file join $::work round$round.rpt]
  write_def $def
  set ::env(BMD_ANTENNA_DEF) $def
  set ::env(BMD_ANTENNA_REPORT) $report
  set log [file join $::work round$round.log]
  if {[catch {exec {*}$::env(BMD_ANTENNA_CHECK) $::check_script > $log 2>@1}]} {
    error "antenna: the open-tool check failed, see $log"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^antenna check: ([0-9]+) nets in violation} $text -> count]} {
    error "antenna: the open-tool check gave no count, see $log"
  }
  set faults [read_report $report]
  set nets [lsort -unique [lmap fault $faults { dict get $fault net }]]
  if {[llength $nets] != $count} {
    error "antenna: $count nets counted, [llength $nets] read from $report"
  }
  return $faults
}

proc read_report {report} {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set faults {}
  foreach line $lines {
    if {[regexp {^Net: (\S+)$} $line -> net]} continue
    if {[regexp {^  Pin:\s+(\S+) \((\S+)\)$} $line -> pin master]} continue
    if {[regexp {^    Layer: (\S+)$} $line -> layer]} continue
    if {[regexp {^      (Partial|Cumulative) area ratio:\s+([0-9.]+)\s*$} $line -> which ratio]} continue
    if {[regexp {^      Required ratio:\s+([0-9.]+) \(([A-Za-z ]+)\)( \(VIOLATED\))?\s*$} $line -> required kind violated]} {
      if {$violated eq ""} continue
      if {[string match Cumulative* $kind]} {
        error "antenna: $net at $pin breaks a cumulative rule on $layer, which this stage does not repair"
      }
      lappend faults [dict create net $net pin $pin layer $layer kind $kind ratio $ratio required $required]
      continue
    }
    if {[string trim $line] eq ""} continue
    error "antenna: unread line in $report: $line"
  }
  return $faults
}

# an instance terminal by its name in the report, which escapes brackets
proc find_iterm {net pin} {
  set plain [string map {\\ {}} $pin]
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$name eq $pin || [string map {\\ {}} $name] eq $plain} { return $iterm }
  }
  error "antenna: no pin $pin on [$net getName]"
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# the input pins of a net but its diodes
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} { lappend sinks $iterm }
  }
  return $sinks
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
  }
  return ""
}

set diode_master [$db findMaster $antenna_diode]
set tie_master [$db findMaster $tie_cell]
set top_layer [$tech findLayer $top_signal_layer]
set strip_nets {}
set split_nets {}
set history {}
file delete {*}[glob -nocomplain [file join $reports 5_antenna_round*_congestion.rpt]]

set diode_nets [dict create]
set moved_nets {}
for {set round 0} {1} {incr round} {
  set faults [open_check $round]
  set nets [lsort -unique [lmap fault $faults { dict get $fault net }]]
  puts "antenna: round $round, [llength $nets] nets in violation: [join $nets {, }]"
  lappend history [list $round [llength $nets] $nets]
  if {[llength $nets] == 0} break
  # a metal-only revision adds no diode or buffer and keeps its fill
  if {[info exists ::env(BMD_METAL_ONLY)] && $::env(BMD_METAL_ONLY) eq "1"} {
    error "antenna: [llength $nets] nets in violation in a metal-only revision, which adds no cell: [join $nets {, }]"
  }
  if {$round >= $antenna_rounds} {
    error "antenna: [llength $nets] nets still in violation after $antenna_rounds rounds: [join $nets {, }]"
  }

  # a repair for every net: diodes where the rule allows them, else a shorter top-layer run
  set diodes {}
  set buffered {}
  set moved {}
  set tie_pins {}
  set strip_round 0
  foreach name $nets {
    set net [$block findNet $name]
    set worst 0
    set worst_pin ""
    set net_faults {}
    set pin_counts [dict create]
    foreach fault $faults {
      if {[dict get $fault net] ne $name} continue
      lappend net_faults $fault
      set count [diodes_needed [dict get $fault layer] [dict get $fault kind] [dict get $fault ratio] [dict get $fault required]]
      if {$count < 0} { set count inf }
      set pin [dict get $fault pin]
      if {![dict exists $pin_counts $pin] || $count > [dict get $pin_counts $pin]} { dict set pin_counts $pin $count }
      if {$worst_pin eq "" || $count > $worst} {
        set worst $count
        set worst_pin $pin
      }
    }
    set tied [expr {[driver_master $net] eq $tie_cell}]
    # every failing pin of the net gets its diodes in the same round: a tie net to seven SRAM address pins
    # took one pin a round and was still in violation after three. A net that diodes did not mend goes on
    # to the next remedy, since a diode legalized away from an SRAM pin did not count for it.
    if {$worst ne "inf" && $worst <= $antenna_max_diodes && ![dict exists $diode_nets $name]} {
      dict set diode_nets $name 1
      dict for {pin count} $pin_counts {
        lappend diodes $name $pin $count
        puts "antenna: $name, $count diodes beside $pin"
      }
    } elseif {[$net getSigType] eq "CLOCK" && [llength [net_sinks $net]] == 1 && [dict size $pin_counts] == 1 &&
              $name ni $moved_nets} {
      # A side-area ratio is not eased by diodes in the check, so a clock buffer that drives the failing
      # pin alone moves beside it, and its short net leaves no long run on that layer. The clock report
      # of the final layout judges the move.
      lappend moved_nets $name
      lappend moved $name $worst_pin
      puts "antenna: $name, its clock buffer moved beside $worst_pin"
    } elseif {[$net getSigType] eq "CLOCK"} {
      error "antenna: clock net $name needs $worst diodes at $worst_pin; a buffer needs the clock report first"
    } elseif {$tied && $name ni $strip_nets} {
      lappend strip_nets $name
      set strip_round 1
      puts "antenna: $name, rerouted with $top_signal_layer kept out of the rowless die margins"
    } elseif {$tied} {
      foreach fault $net_faults { lappend tie_pins $name [dict get $fault pin] }
      lappend split_nets $name
      puts "antenna: $name, a tie cell of its own for each failing pin"
    } else {
      foreach fault $net_faults { lappend buffered $name [dict get $fault pin] }
      puts "antenna: $name, a buffer beside each failing pin"
    }
  }

  # the top signal layer is kept out of the strips while the tie nets route again; the nets
  # that already cross them route again too, since their wires would overlap the blockage
  set obstructions {}
  set touched {}
  if {$strip_round} {
    foreach strip [rowless_strips $block] {
      lassign $strip x0 y0 x1 y1
      lappend obstructions [odb::dbObstruction_create $block $top_layer $x0 $y0 $x1 $y1]
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set box [[$net getWire] getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend touched [$net getName]
        }
      }
    }
  }

  remove_fillers
  global_route -start_incremental
  set added {}

  # diodes at the failing pin; legalization takes them to the nearest free site
  foreach {name pin count} $diodes {
    set net [$block findNet $name]
    lassign [pin_location [find_iterm $net $pin]] x y
    for {set index 0} {$index < $count} {incr index} {
      set diode_name antenna_diode_${round}_[llength $added]
      set diode [odb::dbInst_create $block $diode_master $diode_name]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      lappend added $diode_name
    }
    lappend touched $name
  }

  # a tie cell of its own beside each failing pin, on a net of its own
  foreach {name pin} $tie_pins {
    set net [$block findNet $name]
    set iterm [find_iterm $net $pin]
    set output ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set output [[$term getMTerm] getName] }
    }
    lassign [pin_location $iterm] x y
    set tie_name antenna_tie_${round}_[llength $added]
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${tie_name}_$output]
    [$tie findITerm $output] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    $tie setDoNotTouch 1
    lappend added $tie_name
    lappend touched $name
  }

  # a buffer beside each failing sink splits the long run
  foreach {name pin} $buffered {
    set net [$block findNet $name]
    set iterm [find_iterm $net $pin]
    lassign [pin_location $iterm] x y
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -load_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      -buffer_name antenna_buffer -net_name antenna_net]
    lappend added [get_full_name $buffer]
    lappend touched $name
  }

  # the driver of a clock net moves to the failing pin, and its input net routes again as well
  foreach {name pin} $moved {
    set net [$block findNet $name]
    lassign [pin_location [find_iterm $net $pin]] x y
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      lappend added [$driver getName]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend touched [[$input getNet] getName] }
      }
    }
    lappend touched $name
  }

  # only the new cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
  global_connect

  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set congestion [file join $reports 5_antenna_round${round}_congestion.rpt]
  clear_route_markers
  global_route -end_incremental -congestion_report_file $congestion
  stop_on_overflow $congestion
  detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer \
    -output_drc [file join $reports 5_antenna_drc.rpt] -droute_time_limit 3600 -verbose 1
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

  filler_placement $fillers
  global_connect
  puts "antenna: round $round added [llength $added] cells, routed [llength [lsort -unique $touched]] nets again"
}

# router's rules after the ECO
set check [file join $reports 5_antenna_check.rpt]
detailed_route -check_only -output_drc $check
set channel [open $check]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "antenna: $violations violations of the router's rules after the ECO"

set report [file join $reports 5_antenna.rpt]
set channel [open $report w]
puts $channel "antenna repair on the routed layout, checked by the open tool from DEF"
foreach entry $history {
  lassign $entry round count nets
  puts $channel "round $round: $count nets in violation [join $nets { }]"
}
close $channel

write_db [file join $build 5_antenna.odb]
write_def [file join $build 5_antenna.def]
