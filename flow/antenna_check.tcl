source [file join [file dirname [info script]] settings.tcl]

# The router's own check on its routed database missed every met4 side-area fault that sign-off
# found, so the layout is checked from its DEF in a session of the open tool that sign-off runs.
if {[catch {
  set def $::env(BMD_ANTENNA_DEF)
  set report $::env(BMD_ANTENNA_REPORT)
  foreach lef [list $tech_lef $cell_lef $sram_lef] {
    if {![file exists $lef]} { error "no view $lef" }
    read_lef $lef
  }
  read_def $def

  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr wired }
  }
  if {$wired == 0} { error "$def holds no routed net" }

  file delete $report
  set count [check_antennas -report_file $report]
  if {![file exists $report]} { error "check_antennas wrote no report" }

  # the report lists each failing net once
  set channel [open $report]
  set listed [regexp -all -line {^Net: } [read $channel]]
  close $channel
  if {$listed != $count} { error "check_antennas counted $count nets, its report lists $listed" }
  puts "antenna check: $count nets in violation, $wired routed nets read from $def"
} message]} {
  puts "antenna check: ERROR $message"
  exit 2
}
