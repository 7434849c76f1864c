# every flop to its scan twin, with SCE on the scan enable and SCD held on its own output until the chains are stitched
set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [$block findNet $scan_enable]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  [$block findBTerm $scan_enable] connect $enable_net
}

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive]} continue
  if {[dict exists $scan_pairs $kind]} {
    lappend flops $inst $kind $drive
  }
}

set swapped 0
foreach {inst kind drive} $flops {
  set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_pairs $kind]_$drive]
  if {$twin eq "NULL"} {
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_pairs $kind]_1]
  }
  if {$twin eq "NULL"} {
    error "scan swap: no scan flop for [$inst getName]"
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan swap: [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net

  set output [$scan_inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set output [$scan_inst findITerm Q_N]
  }
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_inst findITerm SCD] connect [$output getNet]
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
