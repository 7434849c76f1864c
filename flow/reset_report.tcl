source [file join [file dirname [info script]] settings.tcl]
file mkdir $reports

# buffer levels between the synchronizer and a pin; repeaters on far branches add up to two
set max_levels 6
set max_level_spread 2

set layout [file join $build 6_final.odb]
if {[info exists ::env(BMD_RESET_DB)]} {
  set layout [file normalize $::env(BMD_RESET_DB)]
}
set stage [file rootname [file tail $layout]]
set report [file join $reports reset_$stage.rpt]
if {![file exists $layout]} {
  puts "FAIL reset report: $layout does not exist"
  exit 2
}

read_libraries
read_db $layout
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
} else {
  set_extraction_rules_file $rc_rules
  estimate_parasitics -placement
}

set channel [open $report w]
proc out {text} {
  puts $::channel $text
  puts $text
}
set failures 0
proc fail {text} {
  out "FAIL $text"
  incr ::failures
}

# levels of buffers above each set and clear pin below a net
set tree_pins {}
proc pins_below {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      dict set ::tree_pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      if {[regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        dict set ::tree_pins "[$inst getName]/X" 1
        lappend nets [list [$output getNet] [expr {$level + 1}]]
      } elseif {[[$iterm getMTerm] getName] in $::reset_pins} {
        lappend found [list $iterm $level]
      }
    }
  }
  return $found
}

set source [lindex [reset_source $block] 0]
if {$source eq ""} {
  fail "reset report: no output of $reset_synchronizer reaches a pin of $reset_pins"
  close $channel
  exit 1
}
set sinks [pins_below [$source getNet]]
set source_pin [get_pins "[[$source getInst] getName]/[[$source getMTerm] getName]"]

out "reset report of $stage, mode func, [expr {$routed ? {extracted} : {placement estimate}}]"
out "source [get_full_name $source_pin], [llength $sinks] set and clear pins"

# buffer levels
set levels [lmap sink $sinks {lindex $sink 1}]
set shallow [tcl::mathfunc::min {*}$levels]
set deep [tcl::mathfunc::max {*}$levels]
set spread {}
foreach level [lsort -integer -unique $levels] {
  lappend spread "$level: [llength [lsearch -all -exact $levels $level]]"
}
out "buffer levels $shallow to $deep ([join $spread {, }])"
if {$deep > $max_levels} {
  fail "reset tree: $deep buffer levels, over $max_levels"
}
if {$deep - $shallow > $max_level_spread} {
  fail "reset tree: levels spread over [expr {$deep - $shallow}], over $max_level_spread"
}

# rising edge at the pins after the synchronizer's output, the release of reset; late arrivals
proc late_rise {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}
foreach corner {ss ff} {
  set start [late_rise $source_pin $corner]
  set first 1e9
  set last -1e9
  set last_pin ""
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set time [late_rise $pin $corner]
    if {$time eq ""} continue
    set first [expr {min($first, $time - $start)}]
    if {$time - $start > $last} {
      set last [expr {$time - $start}]
      set last_pin [get_full_name $pin]
    }
  }
  foreach {check delay} {recovery max removal min} {
    with_output_to_variable text [list report_checks -through $source_pin -path_delay $delay -scenes $corner -path_group asynchronous -digits 3]
    if {![regexp {([-0-9.]+)\s+slack} $text -> $check]} {
      set $check -1e9
      fail "$check at $corner: no path through [get_full_name $source_pin]"
    }
  }
  out [format "corner %s: delay from the source %.3f to %.3f ns (latest at %s), recovery slack %.3f ns, removal slack %.3f ns" \
    $corner $first $last $last_pin $recovery $removal]
  if {$recovery < 0} { fail [format "recovery at %s %.3f ns" $corner $recovery] }
  if {$removal < 0} { fail [format "removal at %s %.3f ns" $corner $removal] }
}
# slew and load limits on the tree's pins, which no repair mends under dont_touch
dict set tree_pins [get_full_name $source_pin] 1
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
set over 0
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)} $line -> pin slack] && [dict exists $tree_pins $pin]} {
    fail "limit at $pin: [string trim $line]"
    incr over
  }
}
out "slew and load limits: $over tree pins over"
out "reset report: [expr {$failures ? "$failures failures" : "pass"}]"
close $channel

# worst paths of both checks
foreach {corner delay} {ss max ff min ss min ff max} {
  report_checks -through $source_pin -path_delay $delay -scenes $corner -path_group asynchronous \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
}
exit [expr {$failures > 0}]
