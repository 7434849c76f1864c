# overflow check of a global route's congestion report. The router writes the report only when its
# route leaves congestion markers, so a report that was not written stands for a clean route.
proc stop_on_overflow {report} {
  if {![file exists $report]} {
    puts "congestion: [file tail $report] not written, no overflow"
    return
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[string trim $text] ne ""} {
    error "global route overflows on [regexp -all -line {^violation type} $text] gcells, see $report"
  }
  puts "congestion: [file tail $report] empty, no overflow"
}
