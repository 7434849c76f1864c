source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] crosstalk.tcl]
file mkdir $reports

read_libraries
read_db $floorplan_odb
read_sdc $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
# estimates from the extraction rules; the technology LEF's layer values give about half the delay of long nets
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# the ECO's kept decode nets and their drivers, held before any repair
source [file join [file dirname [info script]] eco_hooks.tcl]
hold_eco_hooks $block place

# first global placement in regions; swelling for routes is capped so that the rest of the channel is not packed full
source [file join [file dirname [info script]] regions.tcl]
global_placement -timing_driven -density $place_density -routability_max_density $place_max_density
foreach {group region} $placement_groups {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# spare cells for metal-only changes
if {$spares_enabled} {
  source [file join [file dirname [info script]] spares.tcl]
}

# scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# ports and electrical repair
buffer_ports

# the reset pins feed an asynchronous clear and the test bypass, which buffer_ports passes over
foreach port {rst_n ring_rst_n} {
  set net [$block findNet $port]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match {*__buf_*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net $port -buffer_name ${port}_port -net_name ${port}_buffered
  }
}

# in shift mode the scan inputs reach their first flops far earlier than the late clock,
# so two delay cells follow each scan input's port buffer; one left 66 ps of hold at tt
foreach port [get_ports scan_in*] {
  set net [$block findNet [get_full_name $port]]
  set port_buffer [[lindex [$net getITerms] 0] getInst]
  set buffered [[$port_buffer findITerm X] getNet]
  set delays {}
  for {set stage 0} {$stage < 2} {incr stage} {
    lappend delays [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -net $buffered \
      -buffer_name scan_hold -net_name scan_hold]
  }
  foreach delay $delays {
    [$block findInst [get_full_name $delay]] setDoNotTouch 1
  }
}

# every SRAM input but the clocks and the tied pins is driven by a buffer just outside the
# macro's halo: the macro's LEF gives its pins no antenna data, and long met4 runs to them
# broke the side-area ratio at sign-off where the router's own check saw none
set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  set reach [expr {$macro_halo + 2.0}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[string match clk* [[$iterm getMTerm] getName]]} continue
    set driver [[$iterm getNet] getFirstDriverTerm]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $tie_cell} continue
    lassign [$iterm getAvgXY] found px py
    set px [ord::dbu_to_microns $px]
    set py [ord::dbu_to_microns $py]
    set edges [list [expr {$px - $x0}] [expr {$x1 - $px}] [expr {$py - $y0}] [expr {$y1 - $py}]]
    switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
      0 { set location [list [expr {$x0 - $reach}] $py] }
      1 { set location [list [expr {$x1 + $reach}] $py] }
      2 { set location [list $px [expr {$y0 - $reach}]] }
      3 { set location [list $px [expr {$y1 + $reach}]] }
    }
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -location $location \
      -load_pins [list "[$inst getName]/[[$iterm getMTerm] getName]"] -buffer_name sram_pin -net_name sram_pin]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr pin_buffers
  }
}
puts "place: $pin_buffers SRAM input buffers"

# planned reset tree, which the repair stages keep
source [file join [file dirname [info script]] reset_tree.tcl]

estimate_parasitics -placement
set_max_transition $signal_max_slew [current_design]
repair_design
with_critical_nets place repair_design

# the tie cells break the implant rule beside some neighbours, and the parser's registers keep free
# sites beside them for the functional ECO in the length decode
set_placement_padding -masters $padded_cells -left 1 -right 1
set parser_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp $parser_pattern [$inst getName]]} {
    lappend parser_registers [$inst getName]
  }
}
set_placement_padding -instances $parser_registers -right $parser_padding
detailed_placement
check_placement

# timing at the slow corner, hold at the fast one
estimate_parasitics -placement
set report [file join $reports 2_place.rpt]
set channel [open $report w]
puts $channel "corner ss, functional constraints, placement wire estimate"
puts $channel "setup wns [format %.3f [sta::worst_slack -max -corner ss]]"
puts $channel "setup tns [format %.3f [sta::total_negative_slack -max -corner ss]]"
puts $channel "hold wns ff [format %.3f [sta::worst_slack -min -corner ff]]"
close $channel
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $report
report_design_area >> $report

write_db $place_odb
write_def $place_def

# routability estimate on the placed cells, after the results are written
global_route -verbose -allow_congestion -congestion_report_file [file join $reports 2_place_congestion.rpt]
