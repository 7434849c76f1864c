# placement regions for the row builder's bit groups, the lanes and the run queue's table, held
# only through global placement; repair and legalization afterwards are free
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# channel under a span of x, between the halos of the macros above and below it
proc channel_between {x0 x1} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set y0 [um [$core yMin]]
  set y1 [um [$core yMax]]
  set middle [expr {($y0 + $y1) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box xMax]] <= $x0 || [um [$box xMin]] >= $x1} continue
    if {[um [$box yMax]] < $middle} {
      set y0 [expr {max($y0, [um [$box yMax]] + $::macro_halo)}]
    } else {
      set y1 [expr {min($y1, [um [$box yMin]] - $::macro_halo)}]
    }
  }
  return [list $y0 $y1]
}

proc cells_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

set placement_groups {}
proc hold_in_region {name insts x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set x0 [expr {round($x0 / $::site_width) * $::site_width}]
  set x1 [expr {round($x1 / $::site_width) * $::site_width}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  lappend ::placement_groups $group $region
  puts [format "regions: %-12s %5d cells, %8.0f um2 in %.1f to %.1f x %.1f to %.1f um, %.0f%%" $name \
    [llength $insts] [cell_area $insts] $x0 $x1 $y0 $y1 \
    [expr {100 * [cell_area $insts] / (($x1 - $x0) * ($y1 - $y0))}]]
}

# macro columns
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set west_column [expr {$core_x1 - $core_x0 - 2 * $column_pitch - $macro_width}]
set column2_x0 [expr {$core_x0 + $west_column + $column_pitch}]
set column3_x0 [expr {$column2_x0 + $column_pitch}]

# row builder: groups in output order on either side of the lanes, which stand over the gap
# between columns 2 and 3 next to the dictionary's read data
lassign [channel_between $column2_x0 $core_x1] row_y0 row_y1
set row_height_um [expr {$row_y1 - $row_y0}]
set gap_middle [expr {$column3_x0 - ($column_pitch - $macro_width) / 2 + $row_shift}]
set lanes [cells_matching $lane_pattern]
set lanes_width [expr {[cell_area $lanes] / $row_region_density / $row_height_um}]
set lanes_x0 [expr {$gap_middle - $lanes_width / 2}]
set lanes_x1 [expr {$gap_middle + $lanes_width / 2}]
hold_in_region lanes $lanes $lanes_x0 $row_y0 $lanes_x1 $row_y1

set west_edge $lanes_x0
set east_edge $lanes_x1
for {set group [expr {$groups / 2 - 1}]} {$group >= 0} {incr group -1} {
  set insts [cells_matching [format $group_pattern $group]]
  set width [expr {[cell_area $insts] / $row_region_density / $row_height_um}]
  hold_in_region group$group $insts [expr {$west_edge - $width}] $row_y0 $west_edge $row_y1
  set west_edge [expr {$west_edge - $width}]
}
for {set group [expr {$groups / 2}]} {$group < $groups} {incr group} {
  set insts [cells_matching [format $group_pattern $group]]
  set width [expr {[cell_area $insts] / $row_region_density / $row_height_um}]
  hold_in_region group$group $insts $east_edge $row_y0 [expr {$east_edge + $width}] $row_y1
  set east_edge [expr {$east_edge + $width}]
}
set row_west_edge $west_edge
if {$east_edge > $core_x1 - $output_reserve} {
  error [format "regions: the row builder reaches %.1f um, past the output unit's %.0f um at the east end" $east_edge $output_reserve]
}

# the parser, the run queue and the scheduler follow each other from the west end along the channel, so
# that each clock gate's registers stay together; spread over the strips beside the run banks, the
# scheduler's gates needed four buffer levels below them
set west_edge [expr {$core_x0 + $region_start}]
set column1_middle [expr {$core_x0 + $west_column + $macro_width / 2}]
lassign [channel_between $column1_middle [expr {$column1_middle + 1}]] y0 y1
foreach {name pattern density} $west_regions {
  set insts [cells_matching $pattern]
  set width [expr {[cell_area $insts] / $density / ($y1 - $y0)}]
  hold_in_region $name $insts $west_edge $y0 [expr {$west_edge + $width}] $y1
  set west_edge [expr {$west_edge + $width + $region_spacing}]
}
if {$west_edge > $row_west_edge} {
  error [format "regions: the west regions reach %.1f um, past the row builder's west edge at %.1f um" $west_edge $row_west_edge]
}
