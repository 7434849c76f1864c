source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] crosstalk.tcl]
file mkdir $reports

read_libraries
read_db $place_odb
read_sdc $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
# estimates from the extraction rules; the layer values of the technology LEF make clock stages look twice as fast
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# the ECO's kept decode nets, held since placement, stay held
source [file join [file dirname [info script]] eco_hooks.tcl]
hold_eco_hooks $block cts

# regions from the core and the macros
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set column_x0 {}
set column_x1 {}
set channel_y0 $core_y0
set channel_y1 $core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  lappend column_x0 [um [$box xMin]]
  lappend column_x1 [um [$box xMax]]
  if {[um [$box yMin]] < ($core_y0 + $core_y1) / 2} {
    set channel_y0 [expr {max($channel_y0, [um [$box yMax]])}]
  } else {
    set channel_y1 [expr {min($channel_y1, [um [$box yMin]])}]
  }
}
set column_x0 [lsort -real -unique $column_x0]
set column_x1 [lsort -real -unique $column_x1]
set west_end [lindex $column_x0 0]
set channel_y [expr {($channel_y0 + $channel_y1) / 2}]
set band_y0 [expr {$channel_y0 + $macro_halo + 2}]
set band_y1 [expr {$channel_y1 - $macro_halo - 2}]

# clock taps: the west column, one for each macro column (split at the gaps' centre lines) and the east end
set east_end 280.0
set gap_centre1 [expr {([lindex $column_x1 0] + [lindex $column_x0 1]) / 2}]
set gap_centre2 [expr {([lindex $column_x1 1] + [lindex $column_x0 2]) / 2}]
set east_x [expr {$core_x1 - $east_end}]
set taps {west column1 column2 column3 east}
set tap_x0 [list $core_x0 $west_end $gap_centre1 $gap_centre2 $east_x]
proc tap_of {x} {
  set found [lindex $::taps 0]
  foreach tap $::taps start $::tap_x0 {
    if {$x >= $start} { set found $tap }
  }
  return $found
}

# clock gate copies by tap. A gate whose registers lie under several taps, number more than 64 under one,
# or spread further than 150 um, gets a copy for each further group, which is split along the longer side
# of its spread. The tree below the gates sets the insertion of the whole clock, since the other branches
# are delayed to match, and a spread gate needed four buffer levels. A copy shares the enable and test
# enable nets of its original, so the equivalence check proves it as an enable.
set clock_net [$block findNet $clock_pin]
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set copy_size 64
set copy_spread 150.0
set copy_least 2
proc split_loads {loads} {
  set points {}
  foreach load $loads {
    set box [[$load getInst] getBBox]
    lappend points [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set spread [um [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]]
  set spread_out [expr {$spread > $::copy_spread && [llength $loads] >= 2 * $::copy_least}]
  if {[llength $loads] <= $::copy_size && !$spread_out} {
    return [list $loads]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 $half-1]] [split_loads [lrange $sorted $half end]]
}

set copies 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  $gate swapMaster [$db findMaster $gate_cell]
  set gated [$output getNet]
  set by_tap [dict create]
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} continue
    set box [[$load getInst] getBBox]
    dict lappend by_tap [tap_of [um [expr {([$box xMin] + [$box xMax]) / 2}]]] $load
  }
  set parts {}
  dict for {tap loads} $by_tap {
    lappend parts {*}[split_loads $loads]
  }
  if {[llength $parts] < 2} continue

  # the original keeps the largest part
  set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
  set index 0
  foreach loads [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect $clock_net
    set net [odb::dbNet_create $block [$gated getName]_$index]
    [$copy findITerm GCLK] connect $net
    set total_x 0
    set total_y 0
    foreach load $loads {
      $load disconnect
      $load connect $net
      set box [[$load getInst] getBBox]
      incr total_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr total_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $copy setLocation [expr {$total_x / [llength $loads]}] [expr {$total_y / [llength $loads]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  puts [format "cts: %s and %d copies for %s registers" [$gate getName] $index [join [lmap loads $parts {llength $loads}] /]]
}
puts "cts: $copies clock gate copies"

# sinks of clk by tap
foreach tap $taps {
  set sinks($tap) {}
  set sum_x($tap) 0.0
  set sum_y($tap) 0.0
}
foreach iterm [$clock_net getITerms] {
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set tap [tap_of $x]
  lappend sinks($tap) $iterm
  set sum_x($tap) [expr {$sum_x($tap) + $x}]
  set sum_y($tap) [expr {$sum_y($tap) + $y}]
}

# a clock gate belongs to the tap of its registers' centre and is placed beside that tap later, so that
# the tree below the gate starts where its registers are; the placer left the lane and row builder gates
# at the west end of registers that span both east columns
proc register_centre {gate} {
  set total 0.0
  set count 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set box [[$load getInst] getBBox]
    set total [expr {$total + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    incr count
  }
  expr {$count ? $total / $count : ""}
}
foreach tap $taps {
  set placed($tap) [llength $sinks($tap)]
  set kept {}
  foreach iterm $sinks($tap) {
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] eq "NULL" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
      lappend kept $iterm
      continue
    }
    set centre [register_centre $inst]
    lappend gates([expr {$centre eq "" ? $tap : [tap_of $centre]}]) $iterm
  }
  set sinks($tap) $kept
}

# A macro column's tap keeps at most tap_max_sinks ungated sinks, and the easternmost of the rest go to the
# next tap east. The tree builder gave the column1 tap three buffer levels at 898 sinks where it had given two
# at 748, and that tap then set the whole clock's insertion 0.36 ns later.
set tap_max_sinks 800
foreach tap {column1 column2 column3} next {column2 column3 east} {
  if {[llength $sinks($tap)] <= $tap_max_sinks} continue
  set ordered {}
  foreach iterm $sinks($tap) {
    set box [$iterm getBBox]
    lappend ordered [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
  }
  set ordered [lsort -real -index 0 $ordered]
  set sinks($tap) [lmap entry [lrange $ordered 0 [expr {$tap_max_sinks - 1}]] {lindex $entry 2}]
  foreach entry [lrange $ordered $tap_max_sinks end] {
    lassign $entry x y iterm
    lappend sinks($next) $iterm
    set sum_x($tap) [expr {$sum_x($tap) - $x}]
    set sum_y($tap) [expr {$sum_y($tap) - $y}]
    set sum_x($next) [expr {$sum_x($next) + $x}]
    set sum_y($next) [expr {$sum_y($next) + $y}]
    incr placed($tap) -1
    incr placed($next)
  }
  puts [format "cts: %d sinks east of %.1f um go from the %s tap to the %s tap" \
    [expr {[llength $ordered] - $tap_max_sinks}] [lindex $ordered $tap_max_sinks 0] $tap $next]
}

# each tap sits at the centre of its sinks as placed, gates included, at the channel's height; the west tap
# stays in the west column, on the channel's centre line
foreach tap $taps {
  set count $placed($tap)
  if {$count == 0} {
    error "cts: no clock sinks for the $tap tap"
  }
  set x [expr {$sum_x($tap) / $count}]
  set y [expr {min(max($sum_y($tap) / $count, $band_y0), $band_y1)}]
  if {$tap eq "west"} {
    set x [expr {min(max($x, $core_x0 + 10), $west_end - $macro_halo - 10)}]
    set y $channel_y
  }
  set tap_point($tap) [list $x $y]
  if {![info exists gates($tap)]} { set gates($tap) {} }
  puts [format "cts: %-7s tap at %7.1f %6.1f for %4d sinks and %2d clock gates" $tap $x $y [llength $sinks($tap)] [llength $gates($tap)]]
}

# the strips between a run bank and the core edge are reached from the channel only round the macro. The router
# took up to 1,800 um there for gated nets that the placement estimate took straight across the macro in 600 um,
# so the sinks of a strip, and the gates whose registers lie in it, hang from a tap buffer of their own at the
# strip's end beside the gap. That tap is fed from the branch of the nearest tap; a branch buffer of its own at
# the split loaded the trunk and made every branch 0.15 to 0.19 ns later once routed. A strip beside a run bank
# of the first column is fed round the bank's west end instead (below).
proc register_point {gate} {
  set total_x 0.0
  set total_y 0.0
  set count 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set box [[$load getInst] getBBox]
    set total_x [expr {$total_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set total_y [expr {$total_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
  }
  expr {$count ? [list [expr {$total_x / $count}] [expr {$total_y / $count}]] : ""}
}

set gap [expr {[lindex $column_x0 1] - [lindex $column_x1 0]}]
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {$y0 > $channel_y && $y1 < $core_y1 - 1} {
    dict set strips north_strip [list $x0 $y1 $x1 $core_y1 [expr {$x1 + $gap / 2}] [expr {($y1 + $core_y1) / 2}]]
  } elseif {$y1 < $channel_y && $y0 > $core_y0 + 1} {
    dict set strips south_strip [list $x0 $core_y0 $x1 $y0 [expr {$x1 + $gap / 2}] [expr {($core_y0 + $y0) / 2}]]
  }
  # the west column beside a run bank: its tap stands at the column's mouth on the channel
  if {$x0 > $core_x0 + 1 && $x0 < $west_end + 1} {
    set column_x [expr {($core_x0 + $x0 - $macro_halo) / 2}]
    if {$y0 > $channel_y} {
      dict set strips north_column [list $core_x0 $y0 [expr {$x0 - $macro_halo}] $core_y1 $column_x [expr {$y0 + 4}]]
    } else {
      dict set strips south_column [list $core_x0 $core_y0 [expr {$x0 - $macro_halo}] $y1 $column_x [expr {$y1 - 4}]]
    }
  }
}
# a turned run bank has its port-0 clock pin on its east edge near the die edge, 400 um up the gap from the
# channel, where the column's tree left a slew of 0.2 ns at tt; such a pin gets a tap of its own in the gap
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {abs($x - [um [$box xMax]]) > 2 || ($y > $band_y0 - 100 && $y < $band_y1 + 100)} continue
    set name [expr {$y > $channel_y ? "north_gap" : "south_gap"}]
    dict set strips $name [list [expr {$x - 2}] [expr {$y - 2}] [expr {$x + 2}] [expr {$y + 2}] \
      [expr {$x + $macro_halo + 4}] $y]
  }
}

dict for {strip box} $strips {
  lassign $box x0 y0 x1 y1 tap_x tap_y
  set gates($strip) {}
  set strip_sinks($strip) {}
  foreach tap $taps {
    set kept {}
    foreach iterm $gates($tap) {
      set point [register_point [$iterm getInst]]
      lassign $point x y
      if {$point eq "" || $x < $x0 - $macro_halo || $x > $x1 + $macro_halo || $y < $y0 || $y > $y1} {
        lappend kept $iterm
        continue
      }
      lappend gates($strip) $iterm
      set gate_point([[$iterm getInst] getName]) [list $x [expr {min(max($y, $y0 + 4), $y1 - 4)}]]
    }
    set gates($tap) $kept

    # registers and macro clock pins in the strip, the macro's edge included
    set kept {}
    foreach iterm $sinks($tap) {
      set box [$iterm getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$x < $x0 - $macro_halo || $x > $x1 + $macro_halo || $y < $y0 - 1 || $y > $y1 + 1} {
        lappend kept $iterm
        continue
      }
      lappend strip_sinks($strip) $iterm
    }
    set sinks($tap) $kept
  }

  set tap_point($strip) [list $tap_x $tap_y]
  set feed_point $tap_point($strip)
  if {[string match *_gap $strip]} {
    set feed_point [list $tap_x [expr {$tap_y > $channel_y ? $band_y1 : $band_y0}]]
  }
  set nearest {}
  foreach tap $taps {
    lassign $tap_point($tap) x y
    lappend nearest [list $tap [expr {abs($x - [lindex $feed_point 0]) + abs($y - [lindex $feed_point 1])}]]
  }
  set strip_feed($strip) [lindex [lsort -real -index 1 $nearest] 0 0]
  puts [format "cts: %-11s tap at %7.1f %6.1f for %2d clock gates and %d sinks, on the %s branch" $strip {*}$tap_point($strip) \
    [llength $gates($strip)] [llength $strip_sinks($strip)] $strip_feed($strip)]
}

# buffers of the trunk and branches, placed by hand
proc clock_buffer {name master x y input} {
  set cell [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  set x0 [expr {[dbu $x] - [$cell getWidth] / 2}]
  set y0 [expr {[dbu $y] - [$cell getHeight] / 2}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  lappend ::clock_buffers $inst
  return $output
}
set clock_buffers {}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a point at a given length along a path of manhattan legs
proc along {points length} {
  set start [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set leg [distance $start $point]
    if {$length <= $leg} {
      set share [expr {$leg > 0 ? $length / $leg : 0}]
      return [list [expr {[lindex $start 0] + $share * ([lindex $point 0] - [lindex $start 0])}] \
                   [expr {[lindex $start 1] + $share * ([lindex $point 1] - [lindex $start 1])}]]
    }
    set length [expr {$length - $leg}]
    set start $point
  }
  return $start
}

# trunk: from the clock pin north up the west column to the channel's centre line, then east to the channel's centre
# a clkbuf_16 stage costs about 0.3 ns at ss before any wire, while 1,000 um of the trunk's double-width met3 and
# met4 wire add only about 0.13 ns, so the root buffer drives the whole trunk (0.45 ns slew at the split).
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_step 2000.0
set pin_box [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBBox]
set root [list [expr {max([um [$pin_box xMin]], $core_x0 + 5)}] [expr {$core_y0 + 5}]]
set corner [list [expr {($core_x0 + $west_end - $macro_halo) / 2}] $channel_y]
set split [list [expr {($core_x0 + $core_x1) / 2}] $channel_y]
set trunk [list $root [list [lindex $corner 0] [lindex $root 1]] $corner $split]
set trunk_length [expr {[distance [lindex $trunk 0] [lindex $trunk 1]] + [distance [lindex $trunk 1] $corner] + [distance $corner $split]}]
set trunk_legs [expr {int(ceil($trunk_length / $trunk_step))}]

set net $clock_net
for {set leg 0} {$leg < $trunk_legs} {incr leg} {
  set point [along $trunk [expr {$leg * $trunk_length / $trunk_legs}]]
  set net [clock_buffer clk_trunk_$leg $trunk_cell {*}$point $net]
}
set split_net $net
puts [format "cts: trunk of %.0f um in %d legs, split at %.1f %.1f" $trunk_length $trunk_legs {*}$split]

# The gates of a tap are split by their registers' centre into parts of at most gates_per_tap gates whose
# centres lie within part_spread (half the perimeter of their box). Each part stands in rows of four beside a
# tap buffer of its own at the centre of its registers, so that a gate's tree starts where its registers are:
# with every gate of a tap in rows beside the tap, the clock ran from the split back west to the column's tap
# and east again to registers 500 um away, under three buffer levels below the gate (run record Clock tree 7).
# The rows keep edge_margin from the channel's edges, where the macros' pins leave few routing tracks; rows
# 6 um from the edge overflowed global routing by one track beside the south run bank (run record Clock tree 8).
set gates_per_tap 24
set part_spread 250.0
set edge_margin 30.0
proc split_gates {items} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= $::gates_per_tap && ($dx + $dy <= $::part_spread || [llength $items] < 2)} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_gates [lrange $sorted 0 $half-1]] [split_gates [lrange $sorted $half end]]
}

# branches: each tap has its own clkbuf_16 at the split, which drives the branch to the tap buffer
set branch_cell sky130_fd_sc_hd__clkbuf_16
set tap_cell_master sky130_fd_sc_hd__clkbuf_16
set tap_nets {}
set gate_nets {}
# nets of the gates' tap buffers, which drive their gates with no tree between
set direct_nets {}
set groups {}
foreach tap $taps {
  set branch [clock_buffer clk_${tap}_1 $branch_cell {*}$split $split_net]
  set net [clock_buffer clk_${tap}_tap $tap_cell_master {*}$tap_point($tap) $branch]
  lappend tap_nets [$net getName]
  lappend groups $tap
  foreach iterm $sinks($tap) {
    $iterm disconnect
    $iterm connect $net
  }

  # the clock gates hang from tap buffers of their own on the same branch, so that the tree above them is not
  # built through the tree of the registers that have no gate. Each gates' tap buffer drives its part's gates
  # directly and gets no tree of its own: a leaf buffer between tap and gate cost every gated tree about
  # 0.26 ns at ss, and the gated trees are the deepest.
  if {[llength $gates($tap)]} {
    set items {}
    foreach iterm $gates($tap) {
      set point [register_point [$iterm getInst]]
      if {$point eq ""} { set point $tap_point($tap) }
      lappend items [list $iterm {*}$point]
    }
    set part 0
    foreach part_items [split_gates $items] {
      set group [expr {$part == 0 ? "${tap}_gates" : "${tap}_gates$part"}]
      set n [llength $part_items]
      set mx [expr {[tcl::mathop::+ {*}[lmap item $part_items {lindex $item 1}]] / $n}]
      set my [expr {[tcl::mathop::+ {*}[lmap item $part_items {lindex $item 2}]] / $n}]
      set rows [expr {($n + 3) / 4}]
      set x [expr {min(max($mx - 32, $core_x0 + 2), $core_x1 - 70)}]
      set y [expr {min(max($my - 1.5 * $rows, $band_y0 + $edge_margin), $band_y1 - $edge_margin - 3 * $rows)}]
      if {$tap eq "west"} {
        set x [expr {min($x, $west_end - $macro_halo - 70)}]
      }
      set tap_point($group) [list [expr {$x + 26}] [expr {$y - 6 + 1.5 * $rows}]]
      set net [clock_buffer clk_${group}_tap $tap_cell_master {*}$tap_point($group) $branch]
      lappend direct_nets [$net getName]
      lappend groups $group
      set index 0
      foreach item $part_items {
        set iterm [lindex $item 0]
        set column [expr {$index % 4}]
        set inst [$iterm getInst]
        $inst setLocation [dbu [expr {$x + 8 + 12 * $column + ($column >= 2 ? 12 : 0)}]] [dbu [expr {$y - 6 + 3 * ($index / 4)}]]
        $inst setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $net
        incr index
      }
      puts [format "cts: %-15s %2d gates at %7.1f %6.1f" $group $n {*}$tap_point($group)]
      incr part
    }
  }
  puts [format "cts: %-7s branch of %.0f um" $tap [distance $split $tap_point($tap)]]
}

# strip taps and their gates
dict for {strip box} $strips {
  if {![llength $gates($strip)] && ![llength $strip_sinks($strip)]} continue
  set branch [[[$block findInst clk_$strip_feed($strip)_1] findITerm X] getNet]
  lassign [dict get $strips $strip] x0 y0 x1 y1
  if {[string match *_strip $strip] && abs($x0 - $west_end) < 1} {
    # A strip beside a run bank of the first column is reached round the bank's west end, from a buffer of its
    # own on the trunk's west leg. Fed from the split, its tap stood at the strip's east end and the north
    # strip's tree ran 700 um back west to the run queue's count registers, the latest of the layout once the
    # gates stood at their registers (3.546 ns at ss, run record Clock tree 8).
    set tap_point($strip) [list [expr {$x0 + 6}] [expr {($y0 + $y1) / 2}]]
    set feed_y [expr {min([lindex $tap_point($strip) 1], $channel_y)}]
    set branch [clock_buffer clk_${strip}_1 $branch_cell [lindex $corner 0] $feed_y $split_net]
    puts [format "cts: %-11s tap at %7.1f %6.1f, fed from the trunk at %.1f %.1f" $strip {*}$tap_point($strip) [lindex $corner 0] $feed_y]
  }
  if {[string match *_gap $strip]} {
    # the gap's tap is reached from a buffer at the gap's mouth on the channel, so that the branch
    # carries no wire up the gap
    set mouth_y [expr {[lindex $tap_point($strip) 1] > $channel_y ? $band_y1 : $band_y0}]
    set branch [clock_buffer clk_${strip}_1 $branch_cell [lindex $tap_point($strip) 0] $mouth_y $branch]
  }
  set net [clock_buffer clk_${strip}_tap $tap_cell_master {*}$tap_point($strip) $branch]
  lappend gate_nets [$net getName]
  lappend groups $strip
  foreach iterm $gates($strip) {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign $gate_point([$inst getName]) x y
    $inst setLocation [expr {[dbu $x] - [$box getDX] / 2}] [expr {[dbu $y] - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm $strip_sinks($strip) {
    $iterm disconnect
    $iterm connect $net
  }
}

# Three times the spacing on the trunk and branches, which route on the clock layers, since their own
# coupling sets the crosstalk share of the launch-to-capture spread; with twice the spacing the crosstalk
# delay missed setup (run record Release 8). With double width as well the extracted taps were about
# 0.17 ns later at ss, because the wider wire's capacitance cost more than its lower resistance saved.
create_ndr -name clock_trunk -width *1 -spacing *3
assign_ndr -ndr clock_trunk -net [$clock_net getName]
foreach inst $clock_buffers {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm X] getNet] getName]
}
global_connect

# the hand-placed buffers go to legal sites before the tree is built around them
detailed_placement
foreach inst $clock_buffers {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# nets behind the clock gates of both clocks get trees of their own
set gated_nets {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    lappend gated_nets [[$gated getNet] getName]
  }
}
set ring_net [[$block findBTerm ring_clk] getNet]

# tree below the taps, with a bound on skew and on the slew at the registers
set tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set max_skew 0.25
# A clkbuf_16 edge grows by about 1 ns per pF at tt, so a leaf that keeps its registers within 0.13 ns at tt
# drives about 0.11 pF: some 30 registers over 80 um. The tree builder times the slow corner, where the
# same edges are about 1.5 times slower, so the sink limit is given at ss.
set cluster_size 32
set cluster_diameter 80
set max_sink_slew 0.20
set tree_options [list -buf_list $tree_cells -max_skew $max_skew -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -max_sink_slew $max_sink_slew]
# the gated nets come first, so that the trees of the gates' tap buffers are balanced against them
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
clock_tree_synthesis -clk_nets [concat $tap_nets $gate_nets [list [$ring_net getName]]] {*}$tree_options

# Every SRAM clock pin has a leaf buffer of its own. Where that leaf leaves the pin's slew over sram_clock_slew
# at ss in the placement estimate, it grows: a clkbuf_4 left dictionary bank 2 at 0.201 ns here and 0.160 ns
# at tt once routed, over the 0.15 ns at which the clock pins are held.
set sram_clock_slew 0.12
estimate_parasitics -placement
foreach pin [get_pins -hierarchical *u_macro/clk*] {
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set driver [[$net getFirstDriverTerm] getInst]
  while {[get_property $pin slew_max] > $sram_clock_slew &&
         [regexp {^sky130_fd_sc_hd__clkbuf_(1|2|4|8)$} [[$driver getMaster] getName] -> strength]} {
    set bigger sky130_fd_sc_hd__clkbuf_[expr {$strength == 1 ? 2 : 2 * $strength}]
    puts [format "cts: %s at %.3f ns, its leaf %s grows to %s" [get_full_name $pin] [get_property $pin slew_max] \
      [$driver getName] $bigger]
    replace_cell [get_cells [$driver getName]] $bigger
    estimate_parasitics -placement
  }
}

# spare flops, free for the tree builder, are held from here on like the spare gates
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

# clock arrival at a pin in the slow corner, midway between early and late
proc arrival {pin {corner ss}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# sinks below a net, found by walking down through buffers, inverters and clock gates
proc sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output ""
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { set output $pin }
      }
      if {[regexp {__(clk)?(buf|inv|dlygate|dlybuf|clkdlybuf|sdlclkp|dlclkp)} [[$inst getMaster] getName]] && $output ne ""} {
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } else {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# mean arrival of the registers and macros below each tap
proc tap_means {} {
  estimate_parasitics -placement
  set means {}
  foreach tap $::groups {
    set total 0.0
    set count 0
    set last 0.0
    foreach pin [sinks_below [[[$::block findInst clk_${tap}_tap] findITerm X] getNet]] {
      set time [arrival $pin]
      if {$time eq ""} continue
      set total [expr {$total + $time}]
      set last [expr {max($last, $time)}]
      incr count
    }
    dict set means $tap [expr {$count ? $total / $count : 0.0}]
    dict set ::tap_last $tap $last
  }
  return $means
}

# the shallower trees wait behind delay cells in front of their tap buffer, so that every tap's registers
# arrive with the latest; a cell is taken out again if it makes its tap late by more than the tolerance or
# moves the tap's last register past the deepest tree, since the cell delays every register below it.
# The tap buffer keeps driving the tree, because a delay cell's weak output on a tree's long first wire
# (the column 3 tap's wires to the macros) was 1.8 ns slow once extracted.
proc add_delay {tap cell} {
  set stage 0
  while {[$::block findInst clk_${tap}_delay$stage] ne "NULL"} {
    incr stage
  }
  set buffer [$::block findInst clk_${tap}_tap]
  set input [$buffer findITerm A]
  set net [$input getNet]
  set delayed [clock_buffer clk_${tap}_delay$stage $cell {*}$::tap_point($tap) $net]
  $buffer setDoNotTouch 0
  $input disconnect
  $input connect $delayed
  $buffer setDoNotTouch 1
  list [lindex $::clock_buffers end] $net $delayed [list $input]
}

proc remove_delay {added} {
  lassign $added inst net delayed loads
  foreach iterm $loads {
    set owner [$iterm getInst]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $owner setDoNotTouch $kept
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $delayed
  set ::clock_buffers [lrange $::clock_buffers 0 end-1]
}

set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_8
}
set tolerance 0.06
set means [tap_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set insertion [tcl::mathfunc::max {*}[dict values $tap_last]]
puts [format "cts: registers at %.3f ns at most before delay cells, at ss" $insertion]
foreach tap $groups {
  # a tap whose registers all hang below clock gates has none of its own to delay
  if {[dict get $means $tap] == 0.0} continue
  # nor do the gates' taps: the estimate reads the gated trees up to 0.33 ns early, and once extracted the
  # gates that had waited behind delay cells held the latest registers
  if {[string match *_gates* $tap]} continue
  foreach cell $delay_cells {
    while {$latest - [dict get $means $tap] > $tolerance} {
      set added [add_delay $tap $cell]
      set trial [tap_means]
      if {[dict get $trial $tap] > $latest + $tolerance || [dict get $tap_last $tap] > $insertion} {
        remove_delay $added
        break
      }
      [lindex $added 0] setDoNotTouch 1
      set means $trial
      puts [format "cts: %-13s %s before the tap, registers at %.3f ns at ss" $tap $cell [dict get $means $tap]]
    }
  }
}

# The gates' taps drive their gates with no tree, so nothing balances a gate's tree against the others. A
# gate whose latest register lies more than gate_window before the deepest gated tree waits behind delay cells
# in front of its clock pin, never closer than gate_margin to that tree; the estimate reads the deep trees
# early, so the window bounds the skew and the margin keeps a delayed gate from becoming the latest.
set gate_window 0.3
set gate_margin 0.1
proc gate_last {gate} {
  set last 0.0
  foreach pin [sinks_below [[$gate findITerm GCLK] getNet]] {
    set time [arrival $pin]
    if {$time ne ""} { set last [expr {max($last, $time)}] }
  }
  return $last
}
set direct_gates {}
foreach name $direct_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend direct_gates [$iterm getInst] }
  }
}
estimate_parasitics -placement
set deepest 0.0
foreach gate $direct_gates {
  set gate_latest([$gate getName]) [gate_last $gate]
  set deepest [expr {max($deepest, $gate_latest([$gate getName]))}]
}
puts [format "cts: deepest tree of the gates on the gates' taps at %.3f ns at ss, estimated" $deepest]
set gate_delays 0
foreach gate $direct_gates {
  set name [$gate getName]
  foreach cell $delay_cells {
    while {$deepest - $gate_latest($name) > $gate_window} {
      set clock [$gate findITerm CLK]
      set net [$clock getNet]
      lassign [$gate getLocation] gx gy
      set delay_name clk_gate_delay$gate_delays
      set delayed [clock_buffer $delay_name $cell [um $gx] [um $gy] $net]
      set kept [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      $clock disconnect
      $clock connect $delayed
      $gate setDoNotTouch $kept
      estimate_parasitics -placement
      set trial [gate_last $gate]
      if {$trial > $deepest - $gate_margin} {
        remove_delay [list [lindex $clock_buffers end] $net $delayed [list $clock]]
        estimate_parasitics -placement
        break
      }
      [$block findInst $delay_name] setDoNotTouch 1
      incr gate_delays
      set gate_latest($name) $trial
      puts [format "cts: %-45s %s before the gate, registers at %.3f ns at ss" $name $cell $trial]
    }
  }
}
puts "cts: $gate_delays delay cells before gates on the gates' taps"
detailed_placement
set means [tap_means]

# constraints again, now with port budgets from the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_max_transition $signal_max_slew [current_design]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at both corners: setup at ss, hold at ff with a margin for extraction
repair_design
with_critical_nets cts repair_design
repair_timing -setup -setup_margin $crosstalk_setup_margin(cts)
repair_timing -hold -hold_margin [expr {$hold_margin + 0.05}]
detailed_placement
check_placement

# results
set cts_odb [file join $build 3_cts.odb]
set cts_def [file join $build 3_cts.def]
write_db $cts_odb
write_def $cts_def

estimate_parasitics -placement
set report [file join $reports 3_cts.rpt]
set channel [open $report w]
puts $channel "corner ss and ff, functional constraints, propagated clocks, placement wire estimate"
puts $channel "setup wns [format %.3f [sta::worst_slack -max -corner ss]]"
puts $channel "setup tns [format %.3f [sta::total_negative_slack -max -corner ss]]"
puts $channel "hold wns ff [format %.3f [sta::worst_slack -min -corner ff]]"
puts $channel "hold wns ss [format %.3f [sta::worst_slack -min -corner ss]]"
foreach tap $groups {
  puts $channel [format "tap %-13s arrival %.3f ns, registers %.3f ns at ss" $tap \
    [arrival [get_pins clk_${tap}_tap/X]] [dict get $means $tap]]
}

# the scan enable reaches every scan flop and clock gate through a buffer tree
set level 0
set widest 0
set scan_nets [list [[$block findBTerm $scan_enable] getNet]]
while {[llength $scan_nets]} {
  set next {}
  foreach net $scan_nets {
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(buf|inv)} [[$inst getMaster] getName]]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
      }
    }
  }
  set scan_nets $next
  incr level
}
puts $channel "scan enable tree: $level levels, at most $widest pins on a net"
if {$widest > 100} {
  puts $channel "FAIL scan enable: a net of its tree has $widest pins"
}
close $channel
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $report
report_design_area >> $report
