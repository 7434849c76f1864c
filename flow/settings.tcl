# design and folders
set design bmd
set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(BMD_BUILD)]} {
  set build [file normalize $::env(BMD_BUILD)]
} else {
  set build [file join $root build $design]
}
set views [file join $build views]
# a later level of the layout (the ECO) reads the base build's run-time views
if {[info exists ::env(BMD_VIEWS)]} {
  set views [file normalize $::env(BMD_VIEWS)]
}
set netlist [file join $build synth $design.v]
if {[info exists ::env(BMD_NETLIST)]} {
  set netlist [file normalize $::env(BMD_NETLIST)]
}
# speed grade: 75 (clk at 13.333 ns, constraints bmd_*.sdc) or 80 (clk at 12.5 ns, constraints bmd80_*.sdc)
set grade 75
if {[info exists ::env(BMD_GRADE)]} {
  set grade $::env(BMD_GRADE)
}
if {$grade ni {75 80}} {
  error "BMD_GRADE is $grade: the block has the grades 75 and 80"
}
set grade_name [expr {$grade eq "75" ? $design : "$design$grade"}]
set func_sdc [file join $root constraints ${grade_name}_func.sdc]
if {[info exists ::env(BMD_SDC)]} {
  set func_sdc [file normalize $::env(BMD_SDC)]
}
set shift_sdc [file join $root constraints ${grade_name}_shift.sdc]
set threads 4

# kit views
set kit [file join $::env(PDK_ROOT) sky130A libs.ref]
set cells_dir [file join $kit sky130_fd_sc_hd]
set tech_lef [file join $cells_dir techlef sky130_fd_sc_hd__nom.tlef]
# run-time copy of the cell LEF; the kit's gives the antenna diode a gate area that it does not have
set cell_lef [file join $views sky130_fd_sc_hd.lef]
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef [file join $views $sram.lef]
set sram_lib [file join $views ${sram}_TT_1p8V_25C.lib]
set rc_rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.max.calibre]

# corners, slow first
set corners {ss ff tt}
set corner_lib(ss) [file join $cells_dir lib sky130_fd_sc_hd__ss_100C_1v60.lib]
set corner_lib(ff) [file join $cells_dir lib sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corner_lib(tt) [file join $cells_dir lib sky130_fd_sc_hd__tt_025C_1v80.lib]
set corner_rc(ss) max
set corner_rc(ff) min
set corner_rc(tt) nom

# outline
set site unithd
set utilization_specified 0.45
set utilization 0.45
# the outline's row count keeps the utilization within this share of the specified one
set utilization_tolerance 0.01
set aspect_min 1.9
set aspect_max 2.1
# the north and south margins carry the run banks' write-port nets round the macros, about 24 um of met3
set core_margin_x 5.0
set core_margin_y 35.0
set row_height 2.72
set site_width 0.46

# macros by bank, with column (1 to 3 from the west), row and instance name; a bank in a generate loop counts too
set macros {
  run_bank0  1 north {^u_run_queue\.(u_bank0|g_bank\\?\[0\\?\]\.u_bank)\.}
  dict_bank0 2 north {^u_dict\.(u_bank0|g_bank\\?\[0\\?\]\.u_bank)\.}
  dict_bank2 3 north {^u_dict\.(u_bank2|g_bank\\?\[2\\?\]\.u_bank)\.}
  run_bank1  1 south {^u_run_queue\.(u_bank1|g_bank\\?\[1\\?\]\.u_bank)\.}
  dict_bank1 2 south {^u_dict\.(u_bank1|g_bank\\?\[1\\?\]\.u_bank)\.}
  dict_bank3 3 south {^u_dict\.(u_bank3|g_bank\\?\[3\\?\]\.u_bank)\.}
}
set macro_width 683.1
set macro_height 416.54
set column_pitch 728.1
set orientation(north) R0
set orientation(south) MX
# the run banks are read through port 1, whose data and clock pins lie on the macro's top edge, and the
# read data has only the half cycle after the falling edge. These two are turned so that edge faces the
# channel, and mirrored east to west as well, so that the write port's data and address, which have a
# whole cycle, take the path round the macro through the gap to column 2 and not the narrow west column.
set flipped_banks {run_bank0 run_bank1}
set flipped(R0) R180
set flipped(MX) MY
set macro_halo 10.0
# the run banks' write data leaves on the edge that faces the die edge; rows between that
# edge and the core edge hold the buffers, since the pins allow about 28 fF of load and the
# nets run round the macro; 4 x 6.9 um keeps the top edge on the routing grid
set inset_banks {run_bank0 run_bank1}
set bank_inset 27.6

# the channel between the macro gaps routed with each top edge from 0.8 to 1.5 um above the
# 6.9 um grid, and overflowed at 2.5 and 3.6, so the aim is the middle of that window
set macro_grid 6.9
set macro_grid_offset 1.15
set macro_grid_tolerance 0.35
set track_pitch 0.34

# taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tap_reach 15.0

# tied macro pins, by group along the macro edges: the die edge, the east edge near port 0, the mask pins
set tie_cell sky130_fd_sc_hd__conb_1
# tie cells break npc.2 against some neighbours, so they get a site of padding on each side;
# and2_0 broke it across rows too, so it is not used at all
set padded_cells {sky130_fd_sc_hd__conb_1}
# Crosstalk delay (specification, section Signal integrity, Design measures). A long net with a slow edge
# takes the most delay from its neighbours, so the critical nets, those of setup paths within 3.5 ns of the
# limit at ss, are held to 0.6 ns slews before routing, and those within 2.5 ns again after each routed
# repair. Every other net keeps the constraints' 1.5 ns. Release 1.3 held every net to 0.6 ns and every
# end to 0.25 ns of extra hold slack, which cost 81,000 um2 (run record Release 9).
set signal_max_slew 1.5
set critical_max_slew 0.6
set critical_setup_slack 3.5
set critical_routed_slack 2.5

# The coupling at twice its value takes 1.3 to 2.0 ns from most paths near the limit, so the setup repairs
# aim that far above it. The closure stage raises the setup uncertainty of the ends whose setup with the
# coupling lies under the guard on the route stage's coupling table.
array set crosstalk_setup_margin {cts 2.0 route 1.8 routed 1.6}
set crosstalk_setup_guard 0.15
set setup_uncertainty 0.4

# Hold is repaired with the ordinary margin, 0.10 ns before routing and 0.05 ns on extracted wires. The
# closure stage pads the ends whose hold with the coupling lies under the target on the route stage's
# coupling table, by that shortfall. The hold uncertainty is the constraints' value, which a value on a
# clock pin replaces.
set hold_margin 0.05
set hold_uncertainty 0.05
set crosstalk_hold_target 0.10

# the metal-only ECO retimes these registers on its spares and can add no delay cell
set eco_hold_registers {u_ring.segment*/CLK u_ring.cfg_shadow*/CLK u_cfg.cfg*/CLK}
set eco_hold_margin 0.20
set dont_use_cells {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
set tie_groups {
  outer {^(addr1\[[01]\]|clk1|csb1)$}
  inner {^addr1\[[2-8]\]$}
  mask {^wmask0\[}
}

# routing layers; met5 carries the supply straps only
set signal_layers met1-met4
set top_signal_layer met4
set clock_layers met3-met4
set supply_layer met5
set pin_layer_horizontal met3
set pin_layer_vertical met2

# ports by edge
set stream_ports {in_data* in_valid in_ready}
set bitmap_ports {out_data* out_valid out_last out_ready}
set clock_pin clk
# Both grades take release 1.4.1's pins from its final layout, so that a chip takes either grade
# and either release in one place; the pin placer gives another netlist other places within the
# same regions.
set pin_table [file join $root flow bmd_pins.tsv]
set south_ports {
  ring_clk rst_n ring_rst_n
  ring_din ring_shift ring_capture ring_update ring_dout
  test_mode scan_en scan_in* scan_out*
}

# supplies
set power_net VPWR
set ground_net VGND

# scan
set scan_chains(clk) 8
set scan_chains(ring_clk) 1
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# the first stage of every synchronizer, which no chain may end on
set sync_first_stage {*stage1*}
set scan_pairs {
  dfrtp sdfrtp
  dfxtp sdfxtp
  dfstp sdfstp
  dfrbp sdfrbp
  dfxbp sdfxbp
  dfsbp sdfsbp
  dfbbp sdfbbp
  dfbbn sdfbbn
  dfrtn sdfrtn
  edfxtp sedfxtp
}

# placement
set place_density 0.55
set place_max_density 0.85
# regions held through global placement: the bit groups and the lanes in the channel under columns 2
# and 3, the run queue's table under column 1
set lane_pattern {^g_lane\\?\[}
set group_pattern {^u_row\.g_group\\?\[%d\\?\]\.}
set groups 8
set row_region_density 0.55
set output_reserve 60.0
# the lanes' centre east of the gap between columns 2 and 3, which leaves the west end's units room
set row_shift 40.0
# the west end's units in order from the core's west edge, each with its density
set west_regions {
  parser    {^u_parser\.}    0.60
  run_queue {^u_run_queue\.} 0.60
  sched     {^u_sched\.}     0.60
}
set region_start 0.0
set region_spacing 5.0
# free sites right of each parser register, room for the functional ECO in the length decode
set parser_pattern {^u_parser\.}
set parser_padding 2
# the west column holds the south pins and the clock root; its logic spills into the channel
set min_west_column 50.0

# spare cells for metal-only changes, placed after global placement when BMD_SPARES is 1. A mix names
# cell types and counts; a cluster names its mix, the clock of its flops, their reset (the domain's
# reset tree, or tied off as the configuration register's is), what places it and how many clusters
# share that anchor along x: the median of the matching cells, or of the drivers of matching nets. The decode, entry, ring and config mixes hold the pending short run pair ECO's cells with room
# to spare, and the reserve mix spreads a general set over every unit of the channel.
set spares_enabled [expr {[info exists ::env(BMD_SPARES)] && $::env(BMD_SPARES) eq "1"}]
set spare_prefix spare_
set spare_mixes {
  decode  {and4_2 1 and2_2 7 nand2_2 2 nor2_2 2 nor3_2 1 inv_2 2 a21o_2 2 a31o_2 3 mux2_2 1 buf_4 1
           a21oi_2 1 o21ai_2 1 sdfrtp_1 1}
  entry   {and2b_2 10 mux2_2 5 mux2i_2 2 or2_2 3 buf_4 2 inv_2 1 nand2_2 1}
  ring    {sdfrtp_1 2 mux2_2 2 a21o_2 2 and2b_2 2 buf_4 2 inv_2 2 nand2_2 2 nor2_2 2}
  config  {sdfrtp_1 3 mux2_2 2 buf_4 1 inv_2 2 nand2_2 2 nor2_2 2}
  reserve {inv_2 2 buf_4 1 nand2_2 2 nor2_2 2 and2_2 1 or2_2 1 and2b_2 1 a21o_2 1 a21oi_2 1 o21ai_2 1
           mux2_2 1 xor2_2 1 sdfrtp_1 1}
}
set spare_clusters {
  decode    decode  clk      tied  drivers {^u_parser\.token_(length|complete|row|run|runs)}   3
  entry     entry   clk      tree  cells   {^u_run_queue\.(port0_data|pending_entry)\\?\[}  4
  ring      ring    ring_clk tree  cells   {^u_ring\.}                                        1
  config    config  clk      tied  cells   {^u_cfg\.cfg}                                      1
  status    reserve clk      tree  cells   {^u_status\.}                                      1
  in_buffer reserve clk      tree  cells   {^u_in_buffer\.}                                   1
  parser    reserve clk      tree  cells   {^u_parser\.}                                      1
  run_queue reserve clk      tree  cells   {^u_run_queue\.}                                   2
  sched     reserve clk      tree  cells   {^u_sched\.}                                       3
  decoder   reserve clk      tree  cells   {^u_run_decoder\.}                                 1
  lanes     reserve clk      tree  cells   {^g_lane\\?\[}                                     3
  group0    reserve clk      tree  cells   {^u_row\.g_group\\?\[0\\?\]\.}                    1
  group1    reserve clk      tree  cells   {^u_row\.g_group\\?\[1\\?\]\.}                    1
  group2    reserve clk      tree  cells   {^u_row\.g_group\\?\[2\\?\]\.}                    1
  group3    reserve clk      tree  cells   {^u_row\.g_group\\?\[3\\?\]\.}                    1
  group4    reserve clk      tree  cells   {^u_row\.g_group\\?\[4\\?\]\.}                    1
  group5    reserve clk      tree  cells   {^u_row\.g_group\\?\[5\\?\]\.}                    1
  group6    reserve clk      tree  cells   {^u_row\.g_group\\?\[6\\?\]\.}                    1
  group7    reserve clk      tree  cells   {^u_row\.g_group\\?\[7\\?\]\.}                    1
  output    reserve clk      tree  cells   {^u_out\.}                                         2
}
# spares stand in rows of at most this width around their anchor
set spare_cluster_width 24.0

# area of the spare plan, tie cells included, which the outline counts as cells
proc spare_area {db} {
  set area 0.0
  foreach {cluster mix domain reset kind pattern count} $::spare_clusters {
    set names [list $::tie_cell]
    foreach {type number} [dict get $::spare_mixes $mix] {
      lappend names {*}[lrepeat $number sky130_fd_sc_hd__$type]
    }
    foreach name $names {
      set master [$db findMaster $name]
      set area [expr {$area + $count * [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# reset tree from the core reset synchronizer, built before repair; the sinks per leaf and the leaf's
# span (half perimeter) bound a leaf's load, a cluster of fewer than reset_leaf_min sinks joins its
# nearest neighbour, and each branch buffer drives at most reset_fanout buffers. A buffer further than
# reset_repeat_length from its driver is reached through a repeater. ring_rst_n's registers lie within
# reach of their own synchronizer and keep the repair's buffers.
set reset_synchronizer u_core_reset
set reset_pins {RESET_B SET_B}
set reset_leaf_size 56
set reset_leaf_span 300.0
set reset_leaf_min 8
set reset_fanout 8
set reset_repeat_length 800.0
set reset_leaf_cell sky130_fd_sc_hd__buf_8
set reset_branch_cell sky130_fd_sc_hd__buf_16

# antenna repair after routing: margin on the side-area ratio, diodes per net before other means
set antenna_margin 0.10
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_max_diodes 6
set antenna_rounds 3

# stage results
set floorplan_odb [file join $build 1_floorplan.odb]
set floorplan_def [file join $build 1_floorplan.def]
set place_odb [file join $build 2_place.odb]
set place_def [file join $build 2_place.def]
set reports [file join $build reports]

# timing views of every corner; the sram has a typical view only
proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::corner_lib($corner)
    read_liberty -corner $corner $::sram_lib
  }
}

# one corner alone, for the views that the top times at that corner
proc read_corner {corner} {
  define_corners $corner
  read_liberty -corner $corner $::corner_lib($corner)
  read_liberty -corner $corner $::sram_lib
}

# die margins beside a macro edge that lies on the core's east or west edge hold no rows, so a tie
# net to a pin there would run its whole length on the top signal layer; that layer is kept out of them
proc rowless_strips {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set strips {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] >= [$core xMax] && [$box xMax] < [$die xMax]} {
      lappend strips [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
    }
    if {[$box xMin] <= [$core xMin] && [$box xMin] > [$die xMin]} {
      lappend strips [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
    }
  }
  return $strips
}

# loads of a net below its non-inverting buffers, and those buffers
proc reset_loads {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend buffers $inst
        lappend nets [$output getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $buffers
}

# the reset synchronizer's output: of the outputs of its registers, and of the cells that they reach past
# buffers, the one with the most asynchronous set and clear pins below it; with that count
proc reset_source {block} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match "$::reset_synchronizer.*" [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend candidates $iterm
      foreach load [lindex [reset_loads [$iterm getNet]] 0] {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend candidates $output }
        }
      }
    }
  }
  set source ""
  set most 0
  foreach iterm $candidates {
    set count 0
    foreach load [lindex [reset_loads [$iterm getNet]] 0] {
      if {[[$load getMTerm] getName] in $::reset_pins} { incr count }
    }
    if {$count > $most} {
      set source $iterm
      set most $count
    }
  }
  list $source $most
}
