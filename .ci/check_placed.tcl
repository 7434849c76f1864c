set kit [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd]
read_lef [file join $kit techlef sky130_fd_sc_hd__nom.tlef]
read_lef [file join $kit lef sky130_fd_sc_hd.lef]
read_lef $::env(SRAM_LEF)
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults 0
proc fault {text} {
  puts "FAULT $text"
  incr ::faults
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# macros inside the die, on the grid, placed and apart
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "[$inst getName] lies outside the die"
  }
  foreach value [$inst getLocation] {
    if {$value % $grid} {
      fault "[$inst getName] is off the manufacturing grid"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $macros] != 6} {
  fault "[llength $macros] macros placed, 6 expected"
}

puts "checked [llength [$block getInsts]] instances and [llength $macros] macros: $faults faults"
if {$faults} {
  exit 1
}
