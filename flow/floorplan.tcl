source [file join [file dirname [info script]] settings.tcl]
file mkdir $reports

read_libraries
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# macros by query
foreach {bank column row pattern} $macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $bank matches [llength $found] macros"
  }
  set macro_inst($bank) [lindex $found 0]
}

# standard-cell area with every flop counted as its scan twin
proc scan_twin {master} {
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} {
    return $master
  }
  if {![dict exists $::scan_pairs $kind]} {
    return $master
  }
  set twin [$::db findMaster sky130_fd_sc_hd__[dict get $::scan_pairs $kind]_$drive]
  if {$twin eq "NULL"} {
    set twin [$::db findMaster sky130_fd_sc_hd__[dict get $::scan_pairs $kind]_1]
  }
  return $twin
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin $master]
  set cell_area [expr {$cell_area + [um [$twin getWidth]] * [um [$twin getHeight]]}]
}

# spare cells, placed after global placement, count as cells of the outline
if {$spares_enabled} {
  set spare_cells [spare_area $db]
  puts [format "floorplan: %.0f um2 of synthesized cells and %.0f um2 of spares" $cell_area $spare_cells]
  set cell_area [expr {$cell_area + $spare_cells}]
}

# the macros with their halos on the sides that face the core
set corner_column 3
set blocked 0.0
foreach {bank column row pattern} $macros {
  set sides_x [expr {$column == $corner_column ? 1 : 2}]
  set sides_y [expr {$bank in $inset_banks ? 2 : 1}]
  set blocked [expr {$blocked + ($macro_width + $sides_x * $macro_halo) * ($macro_height + $sides_y * $macro_halo)}]
}

# outline: the macro columns and the narrowest west column fix the width, the utilization fixes the height
set core_width [expr {$min_west_column + 2 * $column_pitch + $macro_width}]
set core_height_aim [expr {($cell_area / $utilization + $blocked) / $core_width}]
set aspect [expr {$core_width / $core_height_aim}]
puts [format "floorplan: %.0f um2 of cells at %.0f%% give a core of %.1f x %.1f um, %.2f:1" \
  $cell_area [expr {100 * $utilization}] $core_width $core_height_aim $aspect]
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  error [format "floorplan: outline %.2f:1 is outside %.2f to %.2f" $aspect $aspect_min $aspect_max]
}
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]

# rows from the utilization. The core's lower edge lies on the row grid, so the row count and
# up to three rows of extra margin are chosen to put the north macros' top edge just above a
# routing grid line, with the fewest rows changed and the utilization held to the specified one
set core_x0 [expr {ceil($core_margin_x / $site_width) * $site_width}]
set margin_y0 [expr {ceil($core_margin_y / $row_height) * $row_height}]
set rows_aim [expr {int(round($core_width / $aspect / $row_height))}]
set best {}
foreach change {0 -1 1 -2 2 -3 3 -4 4} {
  foreach extra {0 1 2 3} {
    set rows [expr {$rows_aim + $change}]
    set free [expr {$core_width * $rows * $row_height - $blocked}]
    if {abs($cell_area / $free - $utilization_specified) > $utilization_tolerance} continue
    set y0 [expr {$margin_y0 + $extra * $row_height}]
    set offset [expr {fmod($y0 + $rows * $row_height, $macro_grid)}]
    set error [expr {abs($offset - $macro_grid_offset)}]
    set error [expr {min($error, $macro_grid - $error)}]
    if {$best eq "" || $error < [lindex $best 0] - 0.05} {
      set best [list $error $rows $y0]
    }
  }
}
if {$best eq ""} {
  error "floorplan: no row count within four of $rows_aim keeps the utilization within $utilization_tolerance"
}
lassign $best grid_error rows core_y0
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: %d rows (aim %d), core from %.2f um, top edge %.2f um off the grid aim" \
  $rows $rows_aim $core_y0 $grid_error]

set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + ceil($core_margin_y / $row_height) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set west_column [expr {$core_width - 2 * $column_pitch - $macro_width}]
puts [format "floorplan: cell area %.0f um2, core %.2f x %.2f um, west column %.2f um" \
  $cell_area $core_width $core_height $west_column]


# macro rows and columns
foreach {bank column row pattern} $macros {
  set x [expr {$core_x0 + $west_column + ($column - 1) * $column_pitch}]
  set inset [expr {$bank in $inset_banks ? $bank_inset : 0.0}]
  if {$row eq "north"} {
    set y [expr {$core_y1 - $macro_height - $inset}]
  } else {
    set y [expr {$core_y0 + $inset}]
  }
  set inst $macro_inst($bank)
  set orient $orientation($row)
  if {$bank in $flipped_banks} {
    set orient $flipped($orient)
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} {
    # the origin of a mirrored macro lies on its far edge
    $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-10s %-28s %s at %.3f %.3f, top edge %.2f above the grid" \
    $bank [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
    [expr {fmod([um [$box yMax]], $macro_grid)}]]
}

# a tie net to a pin in the rowless margin beside a macro would otherwise take the top signal layer
# all the way to the nearest row, and a 400 um run there is more than any number of diodes can allow
set top_layer [[ord::get_db_tech] findLayer $top_signal_layer]
foreach strip [rowless_strips $block] {
  odb::dbObstruction_create $block $top_layer {*}$strip
}

# rows and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell

# tied macro pins get tie cells of their own, one for each group of pins along an edge
proc tie_output {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [$::db findMaster $::tie_cell] && [$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

set tie_master [$db findMaster $tie_cell]
set tie_count 0
foreach {bank column row pattern} $macros {
  set inst $macro_inst($bank)
  foreach {group pin_pattern} $tie_groups {
    set tied {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set name [[$iterm getMTerm] getName]
      set output [tie_output $net]
      if {$output eq ""} continue
      if {[regexp $pin_pattern $name]} {
        lappend tied $iterm $output
      }
    }
    if {$tied eq ""} continue

    set tie [odb::dbInst_create $block $tie_master tie_${bank}_$group]
    set x 0
    set y 0
    foreach {iterm output} $tied {
      set tie_net [$block findNet tie_${bank}_${group}_$output]
      if {$tie_net eq "NULL"} {
        set tie_net [odb::dbNet_create $block tie_${bank}_${group}_$output]
        [$tie findITerm $output] connect $tie_net
      }
      $iterm disconnect
      $iterm connect $tie_net
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_count [expr {[llength $tied] / 2}]
    $tie setLocation [expr {$x / $pin_count}] [expr {$y / $pin_count}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    incr tie_count
  }
}
puts "floorplan: $tie_count tie cells for the tied macro pins"

# soft blockages over the gaps between macro columns, where the channel's routes enter them
set north_bottom [expr {$core_y1 - $macro_height}]
set south_top [expr {$core_y0 + $macro_height}]
for {set column 1} {$column < 3} {incr column} {
  set gap_x0 [expr {$core_x0 + $west_column + ($column - 1) * $column_pitch + $macro_width}]
  set gap_x1 [expr {$gap_x0 + $column_pitch - $macro_width}]
  foreach {y0 y1} [list $north_bottom $core_y1 $core_y0 $south_top] {
    set blockage [odb::dbBlockage_create $block [dbu $gap_x0] [dbu $y0] [dbu $gap_x1] [dbu $y1]]
    $blockage setSoft
  }
}

# pins
set_routing_layers -signal $signal_layers
set channel_y0 [expr {$south_top + $macro_halo}]
set channel_y1 [expr {$north_bottom - $macro_halo}]
set west_end [expr {$core_x0 + $west_column - $macro_halo}]
# the stream enters the channel straight from the west edge, beside the parser; the west
# column beside the run banks has no vertical tracks to spare
set west_channel_y0 [expr {$south_top + $bank_inset + $macro_halo}]
set west_channel_y1 [expr {$north_bottom - $bank_inset - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports $stream_ports] \
  -region [format "left:%.2f-%.2f" [expr {$west_channel_y0 + 5}] [expr {$west_channel_y1 - 5}]]
set_io_pin_constraint -pin_names [get_ports $bitmap_ports] \
  -region [format "right:%.2f-%.2f" [expr {$channel_y0 + 5}] [expr {$channel_y1 - 5}]]
# the south pins share the narrow west column, so they stand on every track
set_io_pin_constraint -pin_names [get_ports $south_ports] -group -order \
  -region [format "bottom:%.2f-%.2f" [expr {$core_x0 + 8}] [expr {$west_end - 2}]]
if {$pin_table eq ""} {
  place_pin -pin_name $clock_pin -layer $pin_layer_vertical -location [list [expr {$core_x0 + 5}] 0] \
    -force_to_die_boundary
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5 \
    -min_distance 1 -min_distance_in_tracks
} else {
  # each shape is made as it stands in the table, to the database unit, since a pin placed by its
  # centre moves an odd-sized shape by a unit
  set channel [open $pin_table]
  set shapes {}
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] pin kind layer box
    if {$kind eq "rect"} {
      dict lappend shapes $pin [list $layer {*}$box]
    }
  }
  close $channel
  set tech [$db getTech]
  set units [$tech getDbUnitsPerMicron]
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $shapes $name] || [llength [dict get $shapes $name]] != 1} {
      error "floorplan: $pin_table gives port $name no single shape"
    }
    lassign [lindex [dict get $shapes $name] 0] layer x0 y0 x1 y1
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    $bpin setPlacementStatus [expr {$name eq $clock_pin ? "FIRM" : "PLACED"}]
    incr placed
  }
  puts "floorplan: $placed pins placed from $pin_table"
}

# scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# results
write_db $floorplan_odb
write_def $floorplan_def
report_design_area
