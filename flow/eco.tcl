source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] congestion.tcl]
file mkdir $reports
set base [file normalize $::env(BMD_BASE)]
set log_prefix "eco:"

read_libraries
read_db [file join $base 6_final.odb]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]

# names are stored with their brackets escaped, as the base's are
proc stored {name} {
  return [string map {\[ \\[ \] \\]} [string map {\\ {}} $name]]
}

proc net_named {name} {
  set net [$::block findNet [stored $name]]
  if {$net eq "NULL"} { set net [net_by_driver $name] }
  if {$net eq "NULL"} { error "eco: no net $name in the base layout" }
  return $net
}

# the layout's repair may rename a kept net when it rebuilds its driver's loads; the synthesized
# netlist then names the cell that drives it, and that cell's output in the layout is the net
proc net_by_driver {name} {
  if {![info exists ::synth_drivers]} {
    set ::synth_drivers {}
    set channel [open [file join $::base synth $::design.v]]
    set cell ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s+sky130_fd_sc_hd__\S+\s+(\S+)\s+\($} $line -> cell]} continue
      if {$cell ne "" && [regexp {^\s+\.(X|Y|Q|Q_N|GCLK)\((\S+)\s*\)} $line -> pin wire]} {
        dict set ::synth_drivers [string map {\\ {}} $wire] [list $cell $pin]
      }
    }
    close $channel
  }
  if {![dict exists $::synth_drivers $name]} { return NULL }
  lassign [dict get $::synth_drivers $name] cell pin
  set inst [$::block findInst [stored $cell]]
  if {$inst eq "NULL"} { return NULL }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { return NULL }
  puts "eco: $name is [$net getName] in the layout, the output of $cell"
  return $net
}

proc inst_named {name} {
  set inst [$::block findInst [stored $name]]
  if {$inst eq "NULL"} { error "eco: no instance $name in the base layout" }
  return $inst
}

# a register by its RTL name; synthesis appends the kind of flop after a dollar sign
proc register_named {name} {
  set prefix "[stored $name]\$"
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers named $name in the base layout" }
  return [lindex $found 0]
}

# a register's output net, which carries another name where it leaves its unit
proc register_output {name} {
  set net [[[register_named $name] findITerm Q] getNet]
  if {$net eq "NULL"} { error "eco: register $name drives no net" }
  return [$net getName]
}

proc new_net {name} {
  set net [$::block findNet [stored $name]]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block [stored $name]] }
  return $net
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# the cell pin that drives a net, or NULL for a net driven by a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc buffer_master {master} {
  return [regexp {__(buf|clkbuf|dlygate\w*)_\d+$} [$master getName]]
}

# a new cell, its pins given as pin and net name
set added {}
set touched {}
proc add_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  # a cell may not share its output net's name, which netlist readers refuse
  if {[lsearch -exact $pins $name] >= 0} { append name _cell }
  set inst [odb::dbInst_create $::block $master [stored $name]]
  foreach {pin net_name} $pins {
    set net [new_net $net_name]
    [$inst findITerm $pin] connect $net
    lappend ::touched [$net getName]
  }
  lappend ::added $inst
  return $inst
}

# drive strength by the number of loads taken over
proc sized {function loads} {
  set strength [expr {$loads <= 4 ? 1 : ($loads <= 10 ? 2 : 4)}]
  return sky130_fd_sc_hd__${function}_$strength
}

# a base with spare cells takes the change in metal: each new cell below becomes the nearest free spare
# of its function, and no cell is added, moved or removed
set metal_only $spares_enabled
set spares_used {}
if {$metal_only} {
  set free_spares {}
  foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]] || [[$inst getMaster] getName] eq $tie_cell} continue
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![[$inst getMaster] isSequential]} { set free 0 }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD} &&
          ($net eq "NULL" || ![string match $spare_prefix* [$net getName]] || ![regexp {_(low|high)$} [$net getName]])} {
        set free 0
      }
    }
    if {$free} {
      lappend free_spares $inst
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[string match $spare_prefix* [$net getName]] && [regexp {_(low|high)$} [$net getName]]} { $net setDoNotTouch 0 }
  }
  puts "eco: metal-only, [llength $free_spares] free spare cells"
}

# the clock port that a clock net traces back to through buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {__(clkbuf|buf|clkdlybuf\w*)_\d+$} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc cell_function {master} {
  regsub {_[0-9]+$} [$master getName] {} function
  return $function
}

# a reset pin is tied off when a constant cell drives its net, as the configuration register's is
proc reset_class {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return none }
  set driver [driver_of [$reset getNet]]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::tie_cell} { return tied }
  return tree
}

# a new cell as the nearest free spare of its function; a flop also needs the clock and the reset class
# of its neighbour, since the spare keeps its clock leaf, reset, scan link and enable
proc map_to_spare {inst} {
  set function [cell_function [$inst getMaster]]
  set flop [[$inst getMaster] isSequential]
  lassign [$inst getLocation] x y
  if {$flop} {
    set domain [clock_root [[$::neighbour($inst) findITerm CLK] getNet]]
    set class [reset_class $::neighbour($inst)]
  }
  set best ""
  foreach spare $::free_spares {
    if {[cell_function [$spare getMaster]] ne $function} continue
    if {$flop && ([clock_root [[$spare findITerm CLK] getNet]] ne $domain || [reset_class $spare] ne $class)} continue
    lassign [$spare getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $function[expr {$flop ? " on $domain with a $class reset" : ""}] for [$inst getName]"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {!($flop && $pin in {CLK RESET_B SCE SCD})} { lappend pins $pin $net }
    $iterm disconnect
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  foreach {pin net} $pins {
    set iterm [$best findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && [$iterm isOutputSignal]} {
      # a spare flop's output is a link of its scan chain, whose next input moves to the new net
      foreach load [$old getITerms] {
        if {$load eq $iterm} continue
        $load disconnect
        $load connect $net
      }
      foreach bterm [$old getBTerms] {
        $bterm disconnect
        $bterm connect $net
      }
      $iterm disconnect
      odb::dbNet_destroy $old
    } elseif {$old ne "NULL"} {
      $iterm disconnect
      lappend ::touched [$old getName]
    }
    $iterm connect $net
    lappend ::touched [$net getName]
  }
  set ::free_spares [lsearch -all -inline -not -exact $::free_spares $best]
  lappend ::spares_used [list [$best getName] [[$best getMaster] getName] $name]
  puts [format "eco: %s is spare %s (%s), %.1f um from its place" $name [$best getName] \
    [[$best getMaster] getName] [ord::dbu_to_microns $best_distance]]
  # a spare flop takes the register's name, which the constraints' crossing exceptions and the
  # sign-off configuration's crossing schemes name
  if {$flop} { $best rename $name }
  return $best
}

# hooks of the length decode, kept as named nets in the base
set hooks {}
foreach bit {1 2 3 4 5} { lappend hooks "u_parser.token_length\[$bit\]" }
lappend hooks u_parser.token_complete u_parser.token_row u_parser.token_run u_parser.token_runs\[0\] u_parser.token_runs\[1\]
foreach name $hooks {
  if {[$block findNet [stored $name]] eq "NULL" && [net_by_driver $name] eq "NULL"} {
    error "eco: the base layout has no net $name, so the short run pair has no point to join there"
  }
}

# The rules below find a hook's readers on the base layout, so they rely on each hook net joining the same
# cell pins as in the synthesized netlist: placement and every later repair hold the hooks and their
# drivers. A repair that moved a reader to another net of the same function (the run queue's reader of
# token_runs[0] had gone to the header bit's inverse) would give an ECO that the proof rejects.
proc synth_connections {names} {
  set wanted [dict create]
  foreach name $names { dict set wanted $name {} }
  set channel [open [file join $::base synth $::design.v]]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+sky130_fd_sc_hd__\S+\s+(\S+)\s+\($} $line -> cell]} continue
    if {$cell ne "" && [regexp {^\s+\.(\w+)\((\S+)\s*\)} $line -> pin wire]} {
      set wire [string map {\\ {}} $wire]
      if {[dict exists $wanted $wire]} { dict lappend wanted $wire "[string map {\\ {}} $cell]/$pin" }
    }
  }
  close $channel
  return $wanted
}
set held_names $hooks
if {[$block findNet [stored u_parser.token_length\[0\]]] ne "NULL"} { lappend held_names u_parser.token_length\[0\] }
set moved_hooks {}
dict for {name expected} [synth_connections $held_names] {
  set net [$block findNet [stored $name]]
  if {$net eq "NULL"} {
    lappend moved_hooks "$name (no net of that name)"
    continue
  }
  set found {}
  foreach iterm [$net getITerms] {
    lappend found "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  if {[lsort $found] ne [lsort $expected]} {
    lappend moved_hooks "$name (synthesis: [lsort $expected]; layout: [lsort $found])"
  }
}
if {[llength $moved_hooks] > 0} {
  error "eco: the base layout's hooks do not join the pins that synthesis gave them: [join $moved_hooks {; }]"
}
puts "eco: [llength $held_names] hooks join the same pins as in the synthesized netlist"

# token_length[0] is the same function as token_row in the base, and where synthesis keeps it as a net
# of its own, some readers of the row class read it; it is a root of token_row
set row_alias u_parser.token_length\[0\]
set row_names [list u_parser.token_row]
if {[$block findNet [stored $row_alias]] ne "NULL"} { lappend row_names $row_alias }

# the base's layout holds the hooks and their drivers untouched by its repairs; this stage edits them
foreach name [concat $hooks [lrange $row_names 1 end]] {
  set net [net_named $name]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 0 }
  }
}

proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential]}]
}

# the root of a hook is its own net. The check above holds it to the pins that synthesis gave it, and
# synthesis gives the readers of a kept wire that wire, so another net of the same function in the base
# (the header bit's inverse, equal to token_runs[0]) is no hook: its readers keep their base value.
proc hook_roots {name} {
  set net [net_named $name]
  set driver [driver_of $net]
  if {$driver eq "NULL"} { error "eco: hook $name has no driver" }
  set inst [$driver getInst]
  puts [format "eco: hook %s at %s, driven by %s (%s), %d loads" $name [$net getName] [$inst getName] \
    [[$inst getMaster] getName] [llength [loads_of $net]]]
  return [list $net]
}

# base locations, to count the cells that move
foreach inst [$block getInsts] {
  set location([$inst getName]) [$inst getLocation]
}
if {!$metal_only} { remove_fillers }

# the pair: header 1111 with the enable set; the entries' copy starts beside the header gate
set enable u_cfg.cfg\[4\]
set header_gate [add_cell eco_header sky130_fd_sc_hd__and4_4 [list A [register_output u_parser.buffer\[95\]] \
  B [register_output u_parser.buffer\[94\]] C [register_output u_parser.buffer\[93\]] \
  D [register_output u_parser.buffer\[92\]] X eco_header]]
add_cell eco_pair sky130_fd_sc_hd__and2_1 [list A eco_header B $enable X eco_pair]
add_cell eco_not_pair sky130_fd_sc_hd__nand2_1 [list A eco_header B $enable Y eco_not_pair]
set beside([add_cell eco_pair_far sky130_fd_sc_hd__and2_4 [list A eco_header B $enable X eco_pair_far]]) $header_gate
add_cell eco_below16 sky130_fd_sc_hd__nor3_2 [list A [register_output u_parser.fill\[4\]] B [register_output u_parser.fill\[5\]] \
  C [register_output u_parser.fill\[6\]] Y eco_below16]
add_cell eco_fill16 sky130_fd_sc_hd__inv_2 [list A eco_below16 Y eco_fill16]
add_cell eco_below4_low sky130_fd_sc_hd__nor2_1 [list A [register_output u_parser.fill\[2\]] \
  B [register_output u_parser.fill\[3\]] Y eco_below4_low]
add_cell eco_fill4 sky130_fd_sc_hd__nand2_2 [list A eco_below16 B eco_below4_low Y eco_fill4]

# the hooks' values in the ECO revision: length 16 for the pair (bit 4 set, bit 2 cleared, bits 1, 3
# and 5 unchanged), complete at 16 bits, a run token of two runs. Synthesis also takes token_row as
# the class of three-bit headers, whose header is complete at 3 bits, so the pair sets token_row
# only from 4 bits on, where both thresholds agree; below that it can be neither taken nor an error.
# The last column gives the registers that the RTL's readers of each hook reach.
set changes {
  u_parser.token_length[1] none   {u_parser.* u_in_buffer.*}
  u_parser.token_length[2] clear  {u_parser.* u_in_buffer.*}
  u_parser.token_length[3] none   {u_parser.* u_in_buffer.*}
  u_parser.token_length[4] set    {u_parser.* u_in_buffer.*}
  u_parser.token_length[5] none   {u_parser.* u_in_buffer.*}
  u_parser.token_complete select  *
  u_parser.token_row row          *
  u_parser.token_run set          *
  u_parser.token_runs[0] set      u_run_queue.*
  u_parser.token_runs[1] set      u_run_queue.*
}
set eco_value [dict create]
set hook_nets {}
foreach {name change readers} $changes {
  set copy 0
  set roots {}
  foreach root_name [expr {$name eq "u_parser.token_row" ? $row_names : [list $name]}] {
    lappend roots {*}[hook_roots $root_name]
  }
  foreach net $roots {
    lappend hook_nets $net
    set reaches($net) $readers
    if {$change eq "none"} {
      dict set eco_value $net $net
      continue
    }
    set output eco_[string map {. _ [ _ ] {}} [string map {u_parser. {}} $name]]
    if {$copy > 0} { append output _$copy }
    incr copy
    set loads [expr {max(5, [llength [loads_of $net]])}]
    switch $change {
      set    { set cell [add_cell $output [sized a21o $loads] [list A1 eco_header A2 $enable B1 [$net getName] X $output]] }
      row    { set cell [add_cell $output [sized a31o $loads] [list A1 eco_header A2 $enable A3 eco_fill4 B1 [$net getName] X $output]] }
      clear  { set cell [add_cell $output [sized and2 $loads] [list A [$net getName] B eco_not_pair X $output]] }
      select { set cell [add_cell $output [sized mux2 $loads] [list A0 [$net getName] A1 eco_fill16 S eco_pair X $output]] }
    }
    # beside the hook's driver, so that the base value keeps its short wire
    set beside($cell) [[driver_of $net] getInst]
    dict set eco_value $net [new_net $output]
  }
}

# the decode: logic ahead of the hooks. Synthesis and the layout share its gates between the hooks
# (token_length[1] reads token_row), so decode gates keep reading the base values and only the
# readers outside get the ECO values, through copies of any decode gate that they share.
set decode [dict create]
proc decode_back {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {[dict exists $::decode $inst] || ![combinational $inst]} return
  dict set ::decode $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { decode_back [$iterm getNet] }
  }
}
foreach net $hook_nets { decode_back $net }

# decode nets that depend on a changed hook, and those that depend on token_row
set dependent [dict create]
proc depend {net} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![dict exists $::decode $inst]} continue
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $::eco_value $next] ||
          [dict exists $::dependent $next]} continue
      dict set ::dependent $next 1
      depend $next
    }
  }
}
dict for {net value} $eco_value {
  if {$value ne $net} { depend $net }
}
foreach name $row_names { set row_nets([net_named $name]) 1 }
proc depend_row {net} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![dict exists $::decode $inst]} continue
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {![$output isOutputSignal] || $next eq "NULL" || ![dict exists $::dependent $next] ||
          [info exists ::row_nets($next)]} continue
      set ::row_nets($next) 1
      depend_row $next
    }
  }
}
foreach name $row_names { depend_row [net_named $name] }

proc eco_net {net} {
  if {[dict exists $::eco_value $net]} { return [dict get $::eco_value $net] }
  if {![dict exists $::dependent $net]} { return $net }
  set inst [[driver_of $net] getInst]
  set pins {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      lappend pins $pin eco_[string map {\\ {} [ _ ] {}} [$inst getName]]_$pin
      lappend outputs $input eco_[string map {\\ {} [ _ ] {}} [$inst getName]]_$pin
    } else {
      lappend pins $pin [[eco_net $input] getName]
    }
  }
  add_cell eco_[string map {\\ {} [ _ ] {}} [$inst getName]] [[$inst getMaster] getName] $pins
  foreach {old name} $outputs { dict set ::eco_value $old [new_net $name] }
  return [dict get $::eco_value $net]
}

# registers, macros and ports that a gate's output reaches through logic; an antenna diode that the
# base's router put on a net is no sink (one on the length's shift path made a length bit's readers
# look like readers of the row class)
proc sinks {inst} {
  set found {}
  set seen [dict create]
  set stack [list $inst]
  while {[llength $stack] > 0} {
    set stack [lassign $stack current]
    foreach output [$current getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
      foreach iterm [loads_of $net] {
        set load [$iterm getInst]
        if {[[$load getMaster] getType] eq "CORE_ANTENNACELL"} continue
        if {[combinational $load]} { lappend stack $load } else { lappend found [string map {\\ {}} [$load getName]] }
      }
    }
  }
  return [lsort -unique $found]
}

# nets that are a function of the header bits alone
set header_only [dict create]
foreach bit {92 93 94 95} { dict set header_only [net_named [register_output u_parser.buffer\[$bit\]]] 1 }
proc header_only {net} {
  if {[dict exists $::header_only $net]} { return [dict get $::header_only $net] }
  dict set ::header_only $net 0
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![combinational [$driver getInst]]} { return 0 }
  set only 1
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![header_only [$iterm getNet]]} { set only 0 }
  }
  dict set ::header_only $net $only
  return $only
}

# a gate on hooks alone combines them (token_runs[0] or token_runs[1]) and reads them as a reader does
proc hooks_only {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    if {![dict exists $::eco_value $net] && ![dict exists $::dependent $net]} { return 0 }
  }
  return 1
}

# readers outside the decode move to the ECO values, except where synthesis or the layout shares a
# hook with a signal that the pair leaves as it is:
# - a gate on header bits that are not all hooks is another class of the decode (token_ends_row
#   reads buffer[93] and token_run)
# - token_row is also bit 0 of the length, whose gates reach only the buffer, fill and word ready
# - a simple hook is also data (token_runs[0] is the inverse of buffer[95], which tile data uses),
#   so a reader of a hook with listed readers must reach one of their registers
set moves {}
set kept {}
set shift_path {u_parser.buffer* u_parser.fill* u_in_buffer.*}
set work [concat [dict keys $eco_value] [dict keys $dependent]]
while {[llength $work] > 0} {
  set work [lassign $work net]
  set patterns [expr {[info exists reaches($net)] ? $reaches($net) : "*"}]
  set row [expr {[info exists row_nets($net)]}]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[dict exists $decode $inst] || $inst in $added} continue
    set output_net ""
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set output_net [$output getNet] }
    }

    # buffers and inverters pass the choice on to their own readers
    if {$output_net ne "" && [regexp {__(buf|clkbuf|inv|clkinv|bufinv)_\d+$} [[$inst getMaster] getName]] &&
        ![dict exists $dependent $output_net]} {
      dict set dependent $output_net 1
      if {[info exists reaches($net)]} { set reaches($output_net) $reaches($net) }
      if {$row} { set row_nets($output_net) 1 }
      lappend work $output_net
      continue
    }

    set reader 1
    if {$output_net ne "" && [header_only $output_net] && ![hooks_only $inst]} {
      set reader 0
    } elseif {$row || $patterns ne "*"} {
      set sinks [sinks $inst]
      if {$row} {
        set reader 0
        foreach sink $sinks {
          set shift 0
          foreach pattern $shift_path {
            if {[string match $pattern $sink]} { set shift 1 }
          }
          if {!$shift} { set reader 1 }
        }
      }
      if {$reader && $patterns ne "*"} {
        set reader 0
        foreach sink $sinks {
          foreach pattern $patterns {
            if {[string match $pattern $sink]} { set reader 1 }
          }
        }
      }
    }
    if {$reader} {
      lappend moves [list $iterm $net]
    } else {
      lappend kept "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $kept] > 0} { puts "eco: loads of a hook that no reader of it needs, left on the base value: $kept" }
foreach move $moves {
  lassign $move iterm net
  set value [eco_net $net]
  if {$value eq $net} continue
  $iterm disconnect
  $iterm connect $value
  lappend touched [$net getName] [$value getName]
}
puts [format "eco: decode of %d gates, %d nets depend on a changed hook, %d readers moved" \
  [dict size $decode] [dict size $dependent] [llength $moves]]

# run entries of the pair, on the run queue's side of the buffer bits
set entries [file join $build eco_entries.tcl]
exec python3 [file join $root flow eco_entries.py] --netlist [file join $base 6_final.v] \
  --liberty $corner_lib(tt) --out $entries >@ stdout
source $entries
# one select buffer for each group of eight entry bits
foreach entry $eco_entry_cells {
  foreach {pin net} [lindex $entry 2] {
    if {[string match eco_pair_entry* $net]} { set selects($net) 1 }
  }
}
foreach select [lsort [array names selects]] {
  add_cell [string map {eco_pair_entry eco_pair_buffer} $select] sky130_fd_sc_hd__buf_4 [list A eco_pair_far X $select]
}
foreach entry $eco_entry_cells {
  lassign $entry name master pins
  add_cell $name $master $pins
}
foreach entry $eco_entry_moves {
  lassign $entry inst_name pin net_name
  set iterm [[inst_named $inst_name] findITerm $pin]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [new_net $net_name]
  lappend touched [stored $net_name]
}

# the two flops, each of its bit 3 neighbour's master and reset
# a new register of the neighbour's kind, named as synthesis names the register that named_as gives
proc add_flop {name neighbour pins {strength ""} {named_as ""}} {
  set old [register_named $neighbour]
  if {$named_as eq ""} { set named_as $neighbour }
  regexp {\$.*$} [[register_named $named_as] getName] kind
  set name $name$kind
  set reset [$old findITerm RESET_B]
  if {$reset ne "NULL"} { lappend pins RESET_B [[$reset getNet] getName] }
  set master [[$old getMaster] getName]
  if {$strength ne ""} { regsub {_\d+$} $master _$strength master }
  set inst [add_cell $name $master $pins]
  if {[$inst findITerm SCD] eq "NULL"} { error "eco: $neighbour is not a scan flop" }
  lappend ::flops $inst
  set ::neighbour($inst) $old
  return $inst
}

set flops {}
set shadow u_ring.cfg_shadow\[4\]
# The ring's command ports, through a buffer of their own. From the port's input buffer the command is
# followed through every net whose one load is a buffer or an inverter, to the net that reaches the ring,
# and the new buffer, or an inverter where the chain inverts, stands beside that net's loads. On release
# 1.4.1's first base each port buffer drove only an inverter beside the port, whose output ran 760 um
# north to the ring, and buffers added beside the port found their spares 365 and 572 um away and took
# the input buffers to 135.7 fF against 81.5 fF.
proc port_buffered {port} {
  set net [net_named $port]
  set start ""
  foreach iterm [loads_of $net] {
    if {[buffer_master [[$iterm getInst] getMaster]]} { set start [$iterm getInst] }
  }
  if {$start eq ""} { error "eco: port $port has no input buffer" }
  set net [[$start findITerm X] getNet]
  set beside $start
  set inverted 0
  while {1} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {[buffer_master $master]} {
      set output [$inst findITerm X]
    } elseif {[regexp {__(inv|clkinv)_\d+$} [$master getName]]} {
      set output [$inst findITerm Y]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
    set net [$output getNet]
    set beside [[lindex [loads_of $net] 0] getInst]
  }
  if {$inverted} {
    set cell [add_cell eco_$port sky130_fd_sc_hd__inv_2 [list A [$net getName] Y eco_$port]]
  } else {
    set cell [add_cell eco_$port sky130_fd_sc_hd__buf_2 [list A [$net getName] X eco_$port]]
  }
  set ::beside($cell) $beside
  puts [format "eco: %s taken from %s beside %s%s" $port [$net getName] [$beside getName] \
    [expr {$inverted ? ", through an inverter" : ""}]]
  return eco_$port
}
set capture [port_buffered ring_capture]
add_cell eco_update sky130_fd_sc_hd__and2b_1 [list A_N $capture B [port_buffered ring_update] X eco_update]
add_cell eco_shadow_d sky130_fd_sc_hd__mux2_1 [list A0 $shadow A1 [register_output u_ring.segment\[4\]] S eco_update X eco_shadow_d]
add_flop $shadow u_ring.cfg_shadow\[3\] [list D eco_shadow_d Q $shadow]
add_cell eco_enable_d sky130_fd_sc_hd__mux2_4 [list A0 $enable A1 $shadow S [[net_named u_cfg.take] getName] \
  X eco_enable_d]
# The enable drives the decode's new gates, so it is a strong flop placed beside them. The register's
# own bits are enable flops without a reset, which no spare is, so the bit takes the master and the
# tied-off reset of the mark synchronizer's last stage, and its mux gives the enable.
set beside([add_flop $enable u_cfg.u_mark_sync.q [list D eco_enable_d Q $enable] 4 u_cfg.cfg\[3\]]) $header_gate

# capture of segment bit 4 reads the shadow; the base's D is 0 in a capture
set segment [[register_named u_ring.segment\[4\]] findITerm D]
add_cell eco_capture sky130_fd_sc_hd__a21o_1 [list A1 $capture A2 $shadow B1 [[$segment getNet] getName] X eco_capture_d]
lappend touched [[$segment getNet] getName]
$segment disconnect
$segment connect [new_net eco_capture_d]

# starting locations: a new flop on its neighbour's site, logic among the pins it joins
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_centre {net exclude} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $exclude || ($inst in $::added && ![info exists ::located($inst)])} continue
    lassign [centre $iterm] x y
    incr xs $x
    incr ys $y
    incr count
  }
  if {$count == 0} { return {} }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

foreach inst $flops {
  if {[info exists beside($inst)]} continue
  $inst setLocation {*}[$neighbour($inst) getLocation]
  $inst setPlacementStatus PLACED
  set located($inst) 1
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    if {$inst in $flops || [info exists beside($inst)] || ($pass > 0 && $inst eq $header_gate)} continue
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set point [net_centre $net $inst]
      if {$point eq ""} continue
      incr xs [lindex $point 0]
      incr ys [lindex $point 1]
      incr count
    }
    if {$count > 0} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $inst setPlacementStatus PLACED
      set located($inst) 1
    }
  }
  foreach inst [array names beside] {
    $inst setLocation {*}[$beside($inst) getLocation]
    $inst setPlacementStatus PLACED
    set located($inst) 1
  }
}

# metal-only: every new cell becomes a spare, taken in the order of the cells above from where the passes
# placed them, so that the length decode's gates in the parser's loop choose first
if {$metal_only} {
  set mapped {}
  set mapped_flops {}
  foreach inst $added {
    set flop [expr {$inst in $flops}]
    set spare [map_to_spare $inst]
    lappend mapped $spare
    if {$flop} { lappend mapped_flops $spare }
  }
  set added $mapped
  set flops $mapped_flops
}

# clock leaves: clock nets on register clock pins, with the port that their buffers trace back to
if {!$metal_only} {

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} { incr sinks }
  }
  if {$sinks > 0} { lappend leaves [list $net [clock_root $net] [centre $driver]] }
}

# each new flop on its neighbour's leaf, or if placed elsewhere on the nearest leaf of the same clock
foreach inst $flops {
  if {![info exists beside($inst)]} {
    set leaf [[$neighbour($inst) findITerm CLK] getNet]
    if {[lsearch -index 0 $leaves $leaf] < 0} { error "eco: [$neighbour($inst) getName] is on no clock leaf" }
    [$inst findITerm CLK] connect $leaf
    lappend touched [$leaf getName]
    puts "eco: [$inst getName] on leaf [$leaf getName] of [$neighbour($inst) getName]"
    continue
  }
  set domain [clock_root [[$neighbour($inst) findITerm CLK] getNet]]
  if {$domain eq ""} { error "eco: the clock of [$neighbour($inst) getName] traces to no clock port" }
  lassign [centre [$inst findITerm CLK]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_domain point
    if {$leaf_domain ne $domain} continue
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no $domain leaf for [$inst getName]" }
  [$inst findITerm CLK] connect $best
  lappend touched [$best getName]
  puts [format "eco: %s on %s leaf %s, driver %.1f um away" [$inst getName] $domain [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

source [file join $root flow eco_scan.tcl]
}

# A base driver that the new loads bring within 15% of its capacitance limit at ss keeps only its base
# loads, and the new ones move behind a buffer of their own. The entry selects had taken an inv_1 of the
# run queue's buffer tree to 121 fF against its 115 fF limit in sign-off. The buffer stands beside the
# driver, so that the new loads' wire hangs on the buffer: placed among the loads, 400 um away on the
# 80 MHz grade's base, it left a parser buffer register at 122 fF.
estimate_parasitics -placement
set limits [file join $reports 5_eco_capacitance.rpt]
report_check_types -max_capacitance -max_count 400 -corner ss -digits 4 > $limits
set channel [open $limits]
set rows [split [read $channel] \n]
close $channel
foreach row $rows {
  if {![regexp {^(\S+)/(\w+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $row -> driver_name pin limit load slack]} continue
  if {$slack > 0.15 * $limit} continue
  set driver [$block findInst [stored $driver_name]]
  if {$driver eq "NULL" || $driver in $added} continue
  set net [[$driver findITerm $pin] getNet]
  set load_pins {}
  foreach iterm [loads_of $net] {
    if {[$iterm getInst] ni $added} continue
    lappend load_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[llength $load_pins] == 0} continue
  set count [llength $load_pins]
  lassign [centre [$driver findITerm $pin]] x y
  set relief_point [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -location $relief_point -load_pins $load_pins \
    -buffer_name eco_relief -net_name eco_relief]
  set buffer [$block findInst [get_full_name $buffer]]
  if {$metal_only} { set buffer [map_to_spare $buffer] }
  lappend added $buffer
  set located($buffer) 1
  lappend touched [$net getName] [[[$buffer findITerm X] getNet] getName]
  puts [format "eco: %s at %.1f of %.1f fF, its %d new loads behind %s" $driver_name [expr {$load * 1000}] \
    [expr {$limit * 1000}] $count [$buffer getName]]
}

# legal sites for the new cells alone; spares already stand on theirs
if {!$metal_only} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
check_placement
global_connect

# timing of the new logic before the routes
estimate_parasitics -placement
puts [format "eco: placed, setup wns %.3f at ss, hold wns %.3f at ff" \
  [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff]]

# routes of the touched nets again. Where they meet full gcell edges, the finished wires of the other
# signal nets across those edges are taken up as well and routed with them, for up to six rounds; on
# one base three rounds left 32, 5 and 1 tracks over
# A metal-only revision's routes cure antennas with metal bridges alone: the router's own cure had put a
# diode in place of a filler on the 80 MHz grade's base, which changed the base layers.
set antenna_cure [expr {$metal_only ? "-bridge_antennas" : ""}]
set congestion [file join $reports 5_eco_congestion.rpt]
set rerouted [lsort -unique $touched]
for {set round 1} {$round <= 6} {incr round} {
  global_route -start_incremental
  foreach name $rerouted {
    set net [$block findNet [stored $name]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  file delete $congestion
  clear_route_markers
  global_route -end_incremental -congestion_report_file $congestion
  if {![file exists $congestion]} break
  set channel [open $congestion]
  set crossing [regexp -all -inline {net:\S+} [read $channel]]
  close $channel
  set rerouted {}
  foreach source [lsort -unique $crossing] {
    set net [$block findNet [stored [string range $source 4 end]]]
    # the clock tree stays as it is
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} { lappend rerouted [$net getName] }
  }
  puts "eco: route round $round left full gcell edges, [llength $rerouted] nets across them taken up"
}
stop_on_overflow $congestion
if {[file exists [file join $root tools eco_route_hook.tcl]]} {
  source [file join $root tools eco_route_hook.tcl]
}
detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer {*}$antenna_cure \
  -output_drc [file join $reports 5_eco_drc.rpt] -droute_time_limit 3600 -verbose 1

# A net that the route leaves with a loop is taken up and routed once more: on one base a spare's tie net
# kept a loop on met2 after the ECO had moved two of its loads, which the final report counts as a fault.
with_output_to_variable wiring { check_wiring }
set looped {}
foreach line [split $wiring \n] {
  if {[regexp {^Loop (\S+) } $line -> name]} { lappend looped $name }
}
if {[llength $looped]} {
  puts "eco: [llength $looped] nets with a loop routed again: [join [lsort -unique $looped]]"
  global_route -start_incremental
  foreach name [lsort -unique $looped] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $congestion
  stop_on_overflow $congestion
  detailed_route -bottom_routing_layer met1 -top_routing_layer $top_signal_layer {*}$antenna_cure \
    -output_drc [file join $reports 5_eco_drc.rpt] -droute_time_limit 3600 -verbose 1
}

if {!$metal_only} {
  filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
}
global_connect
check_placement

write_db [file join $build 5_route.odb]
write_def [file join $build 5_route.def]

# cells moved, against the base's locations
set moved 0
foreach inst [$block getInsts] {
  if {$inst in $added || [regexp {__(decap|fill)_} [[$inst getMaster] getName]]} continue
  if {[info exists location([$inst getName])] && [$inst getLocation] ne $location([$inst getName])} { incr moved }
}

# what the stage changed; the closing report (eco_report.tcl) times the saved layout beside the base
set channel [open [file join $reports 5_eco_changes.rpt] w]
puts $channel "short run pair ECO on [file join $base 6_final.odb]"
if {$metal_only} {
  puts $channel "metal-only: cells added 0, spare cells used [llength $added], spare flops used [llength $flops], cells moved $moved, nets routed again [llength [lsort -unique $touched]]"
  foreach entry $spares_used {
    lassign $entry spare master name
    puts $channel "spare $spare $master for [string map {\\ {}} $name]"
  }
} else {
  puts $channel "cells added [llength $added], flops added [llength $flops], cells moved $moved, nets routed again [llength [lsort -unique $touched]]"
}
close $channel
