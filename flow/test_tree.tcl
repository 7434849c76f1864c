# planned trees of the test ports, built after the clock tree's gate copies have joined their enables
set block [ord::get_db_block]
set db [ord::get_db]

set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
}

proc test_clear_point {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x0 - 2}] $y] [list [expr {$x1 + 2}] $y] [list $x [expr {$y0 - 2}]] [list $x [expr {$y1 + 2}]]]
    set lengths [list [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]
    lassign [lindex $moves [lsearch $lengths [tcl::mathfunc::min {*}$lengths]]] x y
  }
  set x [expr {min(max($x, [ord::dbu_to_microns [$::core xMin]] + 2), [ord::dbu_to_microns [$::core xMax]] - 2)}]
  set y [expr {min(max($y, [ord::dbu_to_microns [$::core yMin]] + 2), [ord::dbu_to_microns [$::core yMax]] - 2)}]
  list $x $y
}

proc test_buffer {name x y} {
  set cell [$::db findMaster $::test_tree_cell]
  set inst [odb::dbInst_create $::block $cell $name]
  set net [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm X] connect $net
  lassign [test_clear_point $x $y] x y
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$cell getWidth] / 2}] [expr {[ord::microns_to_dbu $y] - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::test_buffers $inst
  return $inst
}

proc test_node {inst} {
  set box [$inst getBBox]
  list [$inst findITerm A] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most size members within span (half perimeter), split at the median along the longer side
# while too large, then at the widest gap
proc test_split {points size span} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $size && ($width + $height <= $span || [llength $points] == 1)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set cut [expr {[llength $sorted] / 2}]
  if {[llength $points] <= $size} {
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
  }
  concat [test_split [lrange $sorted 0 $cut-1] $size $span] [test_split [lrange $sorted $cut end] $size $span]
}

proc test_centre {points} {
  set total_x 0.0
  set total_y 0.0
  foreach point $points {
    set total_x [expr {$total_x + [lindex $point 1]}]
    set total_y [expr {$total_y + [lindex $point 2]}]
  }
  list [expr {$total_x / [llength $points]}] [expr {$total_y / [llength $points]}]
}

# whether a horizontal or vertical segment runs through a macro or its halo
proc test_crosses {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box left bottom right top
    if {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top} {
      return 1
    }
  }
  return 0
}

# corners of a path round the macros: one of the two L shapes where either is clear, else the shortest path
# on a grid of test_grid cells that avoids the macros' halos
proc test_path {x0 y0 x1 y1} {
  if {![test_crosses $x0 $y0 $x1 $y0] && ![test_crosses $x1 $y0 $x1 $y1]} {
    return [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  }
  if {![test_crosses $x0 $y0 $x0 $y1] && ![test_crosses $x0 $y1 $x1 $y1]} {
    return [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]
  }
  set step $::test_grid
  set left [ord::dbu_to_microns [$::core xMin]]
  set bottom [ord::dbu_to_microns [$::core yMin]]
  set columns [expr {int(ceil(([ord::dbu_to_microns [$::core xMax]] - $left) / $step))}]
  set rows [expr {int(ceil(([ord::dbu_to_microns [$::core yMax]] - $bottom) / $step))}]
  set from [list [expr {min(int(($x0 - $left) / $step), $columns - 1)}] [expr {min(int(($y0 - $bottom) / $step), $rows - 1)}]]
  set to [list [expr {min(int(($x1 - $left) / $step), $columns - 1)}] [expr {min(int(($y1 - $bottom) / $step), $rows - 1)}]]
  array set came [list $from start]
  set queue [list $from]
  while {[llength $queue] && ![info exists came($to)]} {
    set next {}
    foreach cell $queue {
      lassign $cell column row
      foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
        set neighbour [list [expr {$column + $dc}] [expr {$row + $dr}]]
        lassign $neighbour c r
        if {$c < 0 || $r < 0 || $c >= $columns || $r >= $rows || [info exists came($neighbour)]} continue
        set cx [expr {$left + ($c + 0.5) * $step}]
        set cy [expr {$bottom + ($r + 0.5) * $step}]
        if {$neighbour ne $to && [test_crosses [expr {$cx - 0.5}] [expr {$cy - 0.5}] [expr {$cx + 0.5}] [expr {$cy + 0.5}]]} continue
        set came($neighbour) $cell
        lappend next $neighbour
      }
    }
    set queue $next
  }
  if {![info exists came($to)]} {
    error "test tree: no path round the macros from ($x0, $y0) to ($x1, $y1)"
  }
  set cells [list $to]
  while {$came([lindex $cells 0]) ne "start"} {
    set cells [linsert $cells 0 $came([lindex $cells 0])]
  }
  set points [list [list $x0 $y0]]
  foreach cell [lrange $cells 1 end-1] {
    lassign $cell c r
    lappend points [list [expr {$left + ($c + 0.5) * $step}] [expr {$bottom + ($r + 0.5) * $step}]]
  }
  lappend points [list $x1 $y1]
  return $points
}

# the point at a distance along a path of corners
proc test_along {points distance} {
  set walked 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$walked + $length >= $distance && $length > 0} {
      set share [expr {($distance - $walked) / $length}]
      return [list [expr {$ax + $share * ($bx - $ax)}] [expr {$ay + $share * ($by - $ay)}]]
    }
    set walked [expr {$walked + $length}]
  }
  lindex $points end
}

proc test_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# A driver reaches a load further than test_near through a chain of repeaters along a path round the
# macros, the first within test_near of the driver and the rest at most test_wire_length apart, so that
# no net of the tree runs long; a straight chain had put repeaters on both sides of a run bank
proc test_link {prefix driver_net driver_x driver_y load x y {near ""}} {
  if {$near eq ""} { set near $::test_near }
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $near && ![test_crosses $driver_x $driver_y $x $driver_y]
      && ![test_crosses $x $driver_y $x $y]} {
    $load connect $driver_net
    return 0
  }
  set path [test_path $driver_x $driver_y $x $y]
  set distance [test_length $path]
  set rest [expr {max($distance - $near, 0.0)}]
  set steps [expr {max(1, int(ceil($rest / $::test_wire_length)))}]
  set net $driver_net
  set added 0
  for {set step 0} {$step < $steps} {incr step} {
    set repeater [test_buffer ${prefix}_$added {*}[test_along $path [expr {min($near, $distance) + $step * $rest / $steps}]]]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
    incr added
  }
  $load connect $net
  return $added
}

# a held cell's pin joins another net, as the spare flops' scan enables do
proc test_connect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne ""} { $iterm connect $net }
  $inst setDoNotTouch $kept
}

# sinks behind buffers and inverters, with the number of inversions before each
proc test_sinks {net} {
  set sinks {}
  set cells {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_[0-9]+$} $master -> kind]} {
        lappend cells $inst
        set output [expr {[string match *inv $kind] ? [$inst findITerm Y] : [$inst findITerm X]}]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inversions + [string match *inv $kind]}]]
        }
      } elseif {![regexp {__diode_} $master]} {
        lappend sinks [list $iterm $inversions]
      }
    }
  }
  list $sinks $cells
}

proc test_tree {port} {
  set block $::block
  set port_net [[$block findBTerm $port] getNet]
  lassign [test_sinks $port_net] sinks old_cells
  foreach sink $sinks {
    if {[lindex $sink 1] % 2} {
      error "test tree: [[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName] lies behind an odd number of inverters from $port"
    }
  }

  # the repairs' buffers and inverters come out
  foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        foreach load [$net getITerms] { test_connect $load "" }
        odb::dbNet_destroy $net
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach sink $sinks {
    test_connect [lindex $sink 0] ""
  }

  # leaves at the centre of each cluster of sinks
  set points {}
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set nodes {}
  set repeaters 0
  foreach cluster [test_split $points $::test_leaf_size $::test_leaf_span] {
    set leaf [test_buffer ${port}_leaf_[llength $nodes] {*}[test_centre $cluster]]
    foreach point $cluster {
      test_connect [lindex $point 0] [[$leaf findITerm X] getNet]
    }
    lappend nodes [test_node $leaf]
  }
  set leaves [llength $nodes]

  # branch levels at their children's centre, up to one root
  set level 0
  while {[llength $nodes] > 1} {
    incr level
    set parents {}
    foreach group [test_split $nodes $::test_fanout 1e9] {
      set name ${port}_branch${level}_[llength $parents]
      set branch [test_buffer $name {*}[test_centre $group]]
      lassign [test_node $branch] pin branch_x branch_y
      set child 0
      foreach point $group {
        incr repeaters [test_link ${name}_repeater$child [[$branch findITerm X] getNet] $branch_x $branch_y {*}$point]
        incr child
      }
      lappend parents [test_node $branch]
    }
    set nodes $parents
  }

  # The port reaches the root through repeaters from its pin, the first at the core's edge: the port's net,
  # held by the chip's driver alone, coupled 67 % of its capacitance over 60 um through the die margin.
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign [test_clear_point $pin_x $pin_y] pin_x pin_y
  incr repeaters [test_link ${port}_feed $port_net $pin_x $pin_y {*}[lindex $nodes 0] 0.0]

  puts [format "test tree: %s to %d pins, %d old buffers and inverters removed, %d leaves, %d branch levels, %d repeaters" \
    $port [llength $sinks] [llength $old_cells] $leaves $level $repeaters]
  $port_net setDoNotTouch 1
}

set test_buffers {}
foreach port $test_ports {
  test_tree $port
}
global_connect

# the repair stages leave the trees as built
foreach inst $test_buffers {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
puts "test tree: [llength $test_buffers] buffers of $test_tree_cell"

# half perimeter of the longest net of the trees, with its name
proc test_longest_net {} {
  set longest {0 ""}
  foreach inst $::test_buffers {
    set net [[$inst findITerm X] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > [lindex $longest 0]} { set longest [list $span [$net getName]] }
  }
  return $longest
}
