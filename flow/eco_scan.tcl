# new flops joined to the scan chains of their domain
proc chain_next {net} {
  set reached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend reached $inst
    } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate|inv|clkinv|bufinv)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set reached [concat $reached [chain_next [$output getNet]]]
        }
      }
    }
  }
  return $reached
}

set chains {}
set total [expr {$scan_chains(clk) + $scan_chains(ring_clk)}]
for {set chain 0} {$chain < $total} {incr chain} {
  set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  set members {}
  set net [$bterm getNet]
  while {1} {
    set reached [chain_next $net]
    if {[llength $reached] != 1} break
    set flop [lindex $reached 0]
    if {$flop in $members} { error "eco: scan chain $chain loops at [$flop getName]" }
    lappend members $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  lappend chains $members
}

set ring_chain -1
for {set chain 0} {$chain < $total} {incr chain} {
  foreach flop [lindex $chains $chain] {
    if {[string match u_ring.* [$flop getName]]} { set ring_chain $chain }
  }
}
if {$ring_chain < 0} { error "eco: no scan chain holds the ring's registers" }

# each new flop after the nearest member of its domain's chains whose output feeds the next
# member directly, so that the chain's end is kept and the new link stays short
foreach inst $flops {
  set ring [string match u_ring.* [$inst getName]]
  lassign [$inst getLocation] x y
  set best -1
  set after -1
  for {set chain 0} {$chain < $total} {incr chain} {
    if {($chain == $ring_chain) != $ring} continue
    set members [lindex $chains $chain]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set member [lindex $members $index]
      set next [lindex $members [expr {$index + 1}]]
      if {[[$next findITerm SCD] getNet] ne [[$member findITerm Q] getNet]} continue
      lassign [$member getLocation] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$after < 0 || $distance < $after_distance} {
        set best $chain
        set after $index
        set after_distance $distance
      }
    }
  }
  set members [lindex $chains $best]
  if {$after < 0} { error "eco: no place in scan chain $best for [$inst getName]" }
  set member [lindex $members $after]
  set next [lindex $members [expr {$after + 1}]]
  set link [[$member findITerm Q] getNet]
  [$inst findITerm SCD] connect $link
  [$inst findITerm SCE] connect [[$member findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  lappend touched [$link getName] [[[$inst findITerm Q] getNet] getName] [[[$member findITerm SCE] getNet] getName]
  lset chains $best [linsert $members [expr {$after + 1}] $inst]
  puts [format "eco: %s on scan chain %d after %s, %d flops" [$inst getName] $best [$member getName] \
    [llength [lindex $chains $best]]]
}
