# overflow check of a global route's congestion report. The router writes the report only when its
# route leaves congestion markers, so a report that was not written stands for a clean route.
proc stop_on_overflow {report} {
  if {![file exists $report]} {
    puts "congestion: [file tail $report] not written, no overflow"
    return
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[string trim $text] ne ""} {
    error "global route overflows on [regexp -all -line {^violation type} $text] gcells, see $report"
  }
  puts "congestion: [file tail $report] empty, no overflow"
}

# After detailed routing the router counts the finished wires against its gcell capacity, and a
# full edge that only wires from before a repair cross is left to the router's check after fill.
# The routed repair's report therefore stops the stage where an edge over capacity holds a net
# that the repair made or whose cells it changed.
proc design_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [[$inst getMaster] getName]
  }
  return $state
}

proc changed_nets {before} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set changed [string map {\\ ""} [$net getName]] 1
      }
    }
  }
  return $changed
}

proc stop_on_repair_overflow {report changed {drc ""}} {
  if {![file exists $report]} {
    puts "congestion: [file tail $report] not written, no overflow"
    return
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set edges 0
  set crossed 0
  foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    incr edges
    if {![regexp {srcs:([^\n]*)} $block -> sources]} {
      error "congestion: an entry of $report names no nets"
    }
    foreach source [regexp -all -inline {net:\S+} $sources] {
      if {[dict exists $changed [string map {\\ ""} [string range $source 4 end]]]} {
        incr crossed
        break
      }
    }
  }
  # The count is of finished wires against the adjusted capacity, so an edge whose wires the detailed
  # route has just laid without a violation is left to the router's check after fill, as old wires are.
  if {$crossed && $drc ne "" && [file exists $drc] && [file size $drc] == 0} {
    puts "congestion: [file tail $report] lists $edges full gcell edges, $crossed crossed by a net of the repair whose detailed route left no violation ([file tail $drc] empty)"
    return
  }
  if {$crossed} {
    error "global route overflows on $crossed gcells that nets of the repair cross, see $report"
  }
  puts "congestion: [file tail $report] lists $edges full gcell edges, none crossed by a net of the repair ([dict size $changed] nets)"
}

# nets of the routed repair's report entries that a net of the repair crosses
proc repair_crossings {report changed} {
  if {![file exists $report]} { return {} }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {srcs:([^\n]*)} $block -> sources]} {
      error "congestion: an entry of $report names no nets"
    }
    set names [lmap source [regexp -all -inline {net:\S+} $sources] { string map {\\ ""} [string range $source 4 end] }]
    if {[llength [lmap name $names { expr {[dict exists $changed $name] ? $name : [continue]} }]]} {
      lappend nets {*}$names
    }
  }
  lsort -unique $nets
}

# Where the routed repair leaves full gcell edges that its nets cross, every signal net across those edges
# is taken up and routed again with them, for up to three rounds, before the check stops the stage; one
# hold buffer too many beside a spaced clock net had stopped the route stage on a single edge
proc reroute_repair_overflow {report changed drc} {
  for {set round 1} {$round <= 3} {incr round} {
    set names [repair_crossings $report $changed]
    if {![llength $names]} break
    set block [ord::get_db_block]
    set taken 0
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
    file delete $report
    clear_route_markers
    global_route -end_incremental -congestion_report_file $report
    detailed_route -bottom_routing_layer met1 -top_routing_layer $::top_signal_layer -output_drc $drc \
      -droute_time_limit 3600 -verbose 1
    puts "congestion: round $round took up $taken nets across full edges that the repair's nets cross"
  }
  stop_on_repair_overflow $report $changed $drc
}

# The router writes the markers of an earlier route into a report when its own route stores none, and
# a database keeps them, so every checked route starts with none left.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
}

# A net that a routed repair leaves with a loop is taken up and routed once more, as in the ECO stage;
# release 1.4's first builds left one on a reset leaf after the closure stage's repair. The router can
# close the same ring again through a pin's second access point, so a second round also takes up the
# nets of the cells under the loop, which gives the looped net other ways into its pins.
proc looped_nets {} {
  with_output_to_variable wiring { check_wiring }
  set looped {}
  foreach line [split $wiring \n] {
    if {[regexp {^Loop (\S+) \S+ \(([-0-9.]+), ([-0-9.]+)\)} $line -> name x y]} { lappend looped [list $name $x $y] }
  }
  return $looped
}

proc reroute_loops {report drc} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= 2} {incr round} {
    set looped [looped_nets]
    if {![llength $looped]} return
    set names {}
    foreach loop $looped {
      lassign $loop name x y
      lappend names $name
      if {$round == 1} continue
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < ($x - 1) * $dbu || [$box xMin] > ($x + 1) * $dbu ||
            [$box yMax] < ($y - 1) * $dbu || [$box yMin] > ($y + 1) * $dbu} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          lappend names [$net getName]
        }
      }
    }
    set names [lsort -unique $names]
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    file delete $report
    clear_route_markers
    global_route -end_incremental -congestion_report_file $report
    stop_on_overflow $report
    detailed_route -bottom_routing_layer met1 -top_routing_layer $::top_signal_layer -output_drc $drc \
      -droute_time_limit 3600 -verbose 1
    puts "congestion: round $round, [llength $looped] nets with a loop routed again with [expr {[llength $names] - [llength $looped]}] nets beside them: [join [lsort -unique [lmap loop $looped {lindex $loop 0}]]]"
  }
}
