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

proc stop_on_repair_overflow {report changed} {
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
  if {$crossed} {
    error "global route overflows on $crossed gcells that nets of the repair cross, see $report"
  }
  puts "congestion: [file tail $report] lists $edges full gcell edges, none crossed by a net of the repair ([dict size $changed] nets)"
}

# The router writes the markers of an earlier route into a report when its own route stores none, and
# a database keeps them, so every checked route starts with none left.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
}
