set block [ord::get_db_block]
set db [ord::get_db]

lassign [reset_source $block] source most
if {$source eq ""} {
  error "reset tree: no output of $reset_synchronizer reaches a pin of $reset_pins"
}
set source_net [$source getNet]
lassign [reset_loads $source_net] sinks old_buffers
set source_name "[[$source getInst] getName]/[[$source getMTerm] getName]"

# buffers stand clear of the macros and their halos, inside the core
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
}
proc clear_point {x y} {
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

proc reset_buffer {name master x y} {
  set cell [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  set net [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm X] connect $net
  lassign [clear_point $x $y] x y
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$cell getWidth] / 2}] [expr {[ord::microns_to_dbu $y] - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::reset_buffers $inst
  return $inst
}
set reset_buffers {}

proc node {inst} {
  set box [$inst getBBox]
  list [$inst findITerm A] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most size members within span (half perimeter), split along the longer side: at the median
# while a group is too large, then at the widest gap, so that a leaf never straddles a macro or a bare stretch
proc split_points {points size span} {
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
  concat [split_points [lrange $sorted 0 $cut-1] $size $span] [split_points [lrange $sorted $cut end] $size $span]
}

proc centre {points} {
  set total_x 0.0
  set total_y 0.0
  foreach point $points {
    set total_x [expr {$total_x + [lindex $point 1]}]
    set total_y [expr {$total_y + [lindex $point 2]}]
  }
  list [expr {$total_x / [llength $points]}] [expr {$total_y / [llength $points]}]
}

# buffers already on the net come out, a tree built before among them
$source_net setDoNotTouch 0
foreach inst $old_buffers {
  $inst setDoNotTouch 0
  [[$inst findITerm X] getNet] setDoNotTouch 0
}
foreach inst $old_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# leaves at the centre of each cluster of sinks
set points {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  lappend points [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set clusters {}
set strays {}
foreach cluster [split_points $points $reset_leaf_size $reset_leaf_span] {
  if {[llength $cluster] < $reset_leaf_min} {
    lappend strays $cluster
  } else {
    lappend clusters $cluster
  }
}

# a few stray sinks join the nearest cluster rather than take a leaf of their own
if {[llength $clusters] == 0} {
  set clusters $strays
  set strays {}
}
foreach stray $strays {
  lassign [centre $stray] x y
  set nearest 0
  set shortest 1e12
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [centre [lindex $clusters $index]] cluster_x cluster_y
    set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
    if {$distance < $shortest} {
      set nearest $index
      set shortest $distance
    }
  }
  lset clusters $nearest [concat [lindex $clusters $nearest] $stray]
}

set nodes {}
set leaf_sizes {}
foreach cluster $clusters {
  set leaf [reset_buffer reset_leaf_[llength $nodes] $reset_leaf_cell {*}[centre $cluster]]
  foreach point $cluster {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect [[$leaf findITerm X] getNet]
  }
  lappend leaf_sizes [llength $cluster]
  lappend nodes [node $leaf]
}
set leaves [llength $nodes]

# branch levels at the centre of their buffers below, up to a root that drives at most reset_fanout
set level 0
set long_nets {}
while {[llength $nodes] > $reset_fanout} {
  incr level
  set parents {}
  foreach group [split_points $nodes $reset_fanout 1e9] {
    set branch [reset_buffer reset_branch${level}_[llength $parents] $reset_branch_cell {*}[centre $group]]
    lappend long_nets [[$branch findITerm X] getNet]
    foreach point $group {
      [lindex $point 0] connect [[$branch findITerm X] getNet]
    }
    lappend parents [node $branch]
  }
  set nodes $parents
}
set root [reset_buffer reset_root $reset_branch_cell {*}[centre $nodes]]
lappend long_nets [[$root findITerm X] getNet]
foreach point $nodes {
  [lindex $point 0] connect [[$root findITerm X] getNet]
}

# a root beside the synchronizer drove the far branches through 1,500 um of wire, 1.76 ns of slew at
# sign-off; the root stands at its branches' centre instead, fed by a buffer beside the synchronizer
lassign [[$source getInst] getLocation] x y
set feed [reset_buffer reset_feed $reset_branch_cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
lappend long_nets [[$feed findITerm X] getNet]
[$root findITerm A] connect [[$feed findITerm X] getNet]
[$feed findITerm A] connect $source_net

# a buffer far from the buffer that drives it is reached through a repeater halfway
set repeaters 0
foreach inst $reset_buffers {
  set input [$inst findITerm A]
  set driver [[$input getNet] getFirstDriverTerm]
  if {$driver eq "NULL" || [$driver getInst] ni $reset_buffers} continue
  lassign [node $inst] pin x y
  lassign [node [$driver getInst]] pin driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $reset_repeat_length} continue
  set repeater [reset_buffer reset_repeater_$repeaters $reset_branch_cell [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
  lappend long_nets [[$repeater findITerm X] getNet]
  [$repeater findITerm A] connect [$input getNet]
  $input disconnect
  $input connect [[$repeater findITerm X] getNet]
  incr repeaters
}
global_connect

# the feed, root, branch and repeater nets run hundreds of microns beside switching wires and take the
# wider rule to lower their coupling
create_ndr -name reset_tree {*}$reset_rule
foreach net $long_nets {
  assign_ndr -ndr reset_tree -net [$net getName]
}

# the repair stages leave the tree as built
$source_net setDoNotTouch 1
foreach inst $reset_buffers {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}

puts [format "reset tree: %s to %d pins (%d set and clear), %d old buffers removed, %d leaves of %d to %d pins, %d branch levels, %d repeaters" \
  $source_name [llength $sinks] $most [llength $old_buffers] $leaves \
  [tcl::mathfunc::min {*}$leaf_sizes] [tcl::mathfunc::max {*}$leaf_sizes] $level $repeaters]
