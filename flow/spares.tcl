# spare cells, after global placement and before the scan chains and the reset tree, so that the
# spare flops join a chain and a reset leaf of their clock, and every repair after it leaves them alone
set block [ord::get_db_block]
set db [ord::get_db]

# anchor points of a cluster: the matching cells, or the drivers of the matching nets, split into
# equal parts along x, each part at its median
proc spare_anchors {kind pattern count} {
  set points {}
  if {$kind eq "cells"} {
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  } else {
    foreach net [$::block getNets] {
      if {![regexp $pattern [$net getName]]} continue
      set driver [$net getFirstDriverTerm]
      if {$driver eq "NULL"} continue
      set box [[$driver getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $points] < $count} {
    error "spares: $pattern finds [llength $points] $kind for $count clusters"
  }
  set points [lsort -integer -index 0 $points]
  set anchors {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $points] / $count}]
    set last [expr {($part + 1) * [llength $points] / $count - 1}]
    set share [lrange $points $first $last]
    set middle [expr {[llength $share] / 2}]
    set x [lindex [lsort -integer [lmap point $share {lindex $point 0}]] $middle]
    set y [lindex [lsort -integer [lmap point $share {lindex $point 1}]] $middle]
    lappend anchors [list $x $y]
  }
  return $anchors
}

# clock and reset of each domain: the clock port's net, which reaches the ungated registers before the
# tree is built, and the reset that clears that domain's registers
proc sequential_clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} { incr count }
  }
  return $count
}

foreach domain {clk ring_clk} {
  set net [[$block findBTerm $domain] getNet]
  if {[sequential_clock_loads $net] == 0} {
    error "spares: $domain reaches no register directly"
  }
  set spare_clock($domain) $net
}
lassign [reset_source $block] source count
set spare_reset(clk) [$source getNet]
set resets [dict create]
foreach iterm [$spare_clock(ring_clk) getITerms] {
  set reset [[$iterm getInst] findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} { dict incr resets [[$reset getNet] getName] }
}
if {[dict size $resets] == 0} { error "spares: no register on ring_clk has a reset" }
set spare_reset(ring_clk) [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]]
set enable_net [$block findNet $scan_enable]

# cells of a cluster in rows centred on the anchor, from its lower left corner
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]
set width_dbu [ord::microns_to_dbu $spare_cluster_width]
set tie_master [$db findMaster $tie_cell]
set spare_count 0
set spare_flops 0
foreach {cluster mix_name domain reset kind pattern count} $spare_clusters {
  set index 0
  foreach anchor [spare_anchors $kind $pattern $count] {
    set name $spare_prefix$cluster
    if {$count > 1} { append name $index }
    incr index

    set masters [list $tie_master]
    foreach {type number} [dict get $spare_mixes $mix_name] {
      set master [$db findMaster sky130_fd_sc_hd__$type]
      if {$master eq "NULL"} { error "spares: no cell $type" }
      for {set copy 0} {$copy < $number} {incr copy} { lappend masters $master }
    }
    set total 0
    foreach master $masters { incr total [expr {[$master getWidth] + 2 * $site_dbu}] }
    set rows [expr {max(1, int(ceil(double($total) / $width_dbu)))}]
    lassign $anchor x0 y0
    set x0 [expr {$x0 - $width_dbu / 2}]
    set y0 [expr {$y0 - $rows * $row_dbu / 2}]

    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    set x $x0
    set y $y0
    set number 0
    foreach master $masters {
      if {$master eq $tie_master} {
        set inst [odb::dbInst_create $block $master ${name}_tie]
        [$inst findITerm LO] connect $low
        if {$reset eq "tied"} { [$inst findITerm HI] connect $high }
      } else {
        set inst [odb::dbInst_create $block $master ${name}_$number]
        incr number
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          switch [[$iterm getMTerm] getName] {
            CLK     { $iterm connect $spare_clock($domain) }
            RESET_B { $iterm connect [expr {$reset eq "tied" ? $high : $spare_reset($domain)}] }
            SCE     { $iterm connect $enable_net }
            SCD     {}
            default { $iterm connect $low }
          }
        }
        # a flop holds its scan input on its own output until the chains are stitched
        if {[$master isSequential]} {
          set output [odb::dbNet_create $block [$inst getName]_q]
          [$inst findITerm Q] connect $output
          [$inst findITerm SCD] connect $output
          incr spare_flops
        }
        incr spare_count
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      # the tree builder stops on a flop that repair may not touch, so only the gates are held
      if {![$master isSequential]} { $inst setDoNotTouch 1 }
      incr x [expr {[$master getWidth] + 2 * $site_dbu}]
      if {$x - $x0 > $width_dbu} {
        set x $x0
        incr y $row_dbu
      }
    }
    $low setDoNotTouch 1
    if {$reset eq "tied"} { $high setDoNotTouch 1 } else { odb::dbNet_destroy $high }
  }
}
puts "spares: $spare_count cells, $spare_flops of them flops, in [expr {[llength $spare_clusters] / 7}] cluster kinds"
