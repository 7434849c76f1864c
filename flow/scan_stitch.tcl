# chains by location, one clock domain apart from the other, so that no lockup latch is needed
set block [ord::get_db_block]

# the clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A A_N} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc scan_output {inst} {
  set iterm [$inst findITerm Q]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Q_N]
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$iterm getNet]
}

# scan flops by domain
foreach domain [array names scan_chains] {
  set members($domain) {}
}
set strays {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists members($domain)]} {
    lappend strays [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  lappend members($domain) [list $x $y $inst]
}
if {[llength $strays]} {
  error "scan stitch: [llength $strays] scan flops on no chain clock, such as [lindex $strays 0]"
}

# a register that reset clears and that has a load enable, which scan_out may follow: its value after reset
# is known, because it does not load in the first cycle after reset
proc enabled_cleared {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return 0 }
  # a register whose clear is tied off by a constant cell is never cleared
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  expr {[regexp {\$_DFFE_P[PN][01][PN]_$} [$inst getName]] && ![string match $::sync_first_stage [$inst getName]]}
}

# columns of equal count from west to east, each walked south to north in rows of alternating direction
set row_pitch [ord::microns_to_dbu 20.0]
set chain 0
foreach domain {clk ring_clk} {
  set count $scan_chains($domain)
  set flops [lsort -integer -index 0 $members($domain)]
  set total [llength $flops]
  set parts {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend parts [lrange $flops $first $last]
  }

  # a column without such a register, as in the row builder, exchanges a flop for the nearest one of another column
  for {set part 0} {$part < $count} {incr part} {
    set column [lindex $parts $part]
    set found 0
    foreach flop $column {
      if {[enabled_cleared [lindex $flop 2]]} { incr found }
    }
    if {$found} continue
    set east [lindex [lsort -integer -index 0 $column] end 0]
    set best ""
    for {set other 0} {$other < $count} {incr other} {
      if {$other == $part} continue
      set index 0
      set found 0
      foreach flop [lindex $parts $other] {
        if {[enabled_cleared [lindex $flop 2]]} { incr found }
      }
      if {$found < 2} continue
      foreach flop [lindex $parts $other] {
        if {[enabled_cleared [lindex $flop 2]]} {
          set distance [expr {abs([lindex $flop 0] - $east)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other $index]
          }
        }
        incr index
      }
    }
    if {$best eq ""} {
      error "scan stitch: chain [expr {$chain + $part}] has no register that reset clears and that loads on an enable"
    }
    lassign $best distance other index
    set moved [lindex $parts $other $index]
    lset parts $other [lreplace [lindex $parts $other] $index $index]
    # the other column takes this column's flop nearest to it in return, so that the chains stay balanced
    set column [lsort -integer -index 0 [lindex $parts $part]]
    set returned [expr {$other > $part ? [lindex $column end] : [lindex $column 0]}]
    set column [expr {$other > $part ? [lrange $column 0 end-1] : [lrange $column 1 end]}]
    lset parts $part [concat $column [list $moved]]
    lset parts $other [concat [lindex $parts $other] [list $returned]]
    puts [format "scan stitch: chain %d takes %s from chain %d, %.1f um away" [expr {$chain + $part}] \
      [[lindex $moved 2] getName] [expr {$chain + $other}] [ord::dbu_to_microns $distance]]
  }

  foreach column $parts {
    set ordered {}
    foreach flop $column {
      lassign $flop x y inst
      set band [expr {$y / $row_pitch}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend ordered [list $band $key $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
    set insts [lmap item $ordered { lindex $item 2 }]

    # the chain ends on a register that reset clears and that loads on an enable, so that scan_out is known
    # after reset, and never on a synchronizer's first stage, whose output scan_out would time; a chain
    # with none ends on a cleared register, and the closure stage mends it
    set end [expr {[llength $insts] - 1}]
    while {$end > 0 && ![enabled_cleared [lindex $insts $end]]} {
      incr end -1
    }
    if {![enabled_cleared [lindex $insts $end]]} {
      set end [expr {[llength $insts] - 1}]
      while {$end > 0} {
        set candidate [lindex $insts $end]
        set cleared [expr {[$candidate findITerm RESET_B] ne "NULL" || [$candidate findITerm SET_B] ne "NULL"}]
        if {$cleared && ![string match $sync_first_stage [$candidate getName]]} break
        incr end -1
      }
    }
    if {$end < [llength $insts] - 1} {
      set insts [concat [lreplace $insts $end $end] [list [lindex $insts $end]]]
    }

    # scan_in, the flops in order, scan_out
    set input [$block findBTerm "$scan_in_port\[$chain\]"]
    if {[$input getNet] eq "NULL"} {
      $input connect [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    }
    set previous [$input getNet]
    foreach inst $insts {
      [$inst findITerm SCD] connect $previous
      set previous [scan_output $inst]
    }
    set output [$block findBTerm "$scan_out_port\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
      if {[$tied getITermCount] == 0 && [$tied getBTermCount] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    puts [format "scan stitch: chain %d on %s, %d flops, ends on %s" \
      $chain $domain [llength $insts] [[lindex $insts end] getName]]
    set chain_flops($chain) [llength $insts]
    incr chain
  }
}

# drivers of the old tie-offs that now drive nothing; spare cells drive nothing until an ECO uses them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match $spare_prefix* [$inst getName]]} continue
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] ne "NULL"} {
        incr loaded
      }
    }
  }
  if {$outputs > 0 && $loaded == 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
