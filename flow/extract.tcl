source [file join [file dirname [info script]] settings.tcl]

# On the same layout and rules the router's own extraction reads about 5% more wire capacitance than
# the open extractor that sign-off runs, so reports that stand for sign-off take their wires from
# this session, one SPEF for each corner.
if {[catch {
  set def $::env(BMD_EXTRACT_DEF)
  set spef_prefix $::env(BMD_EXTRACT_SPEF)
  foreach lef [list $tech_lef $cell_lef $sram_lef] {
    if {![file exists $lef]} { error "no view $lef" }
    read_lef $lef
  }
  read_def $def

  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr wired }
  }
  if {$wired == 0} { error "$def holds no routed net" }

  foreach corner $::env(BMD_EXTRACT_CORNERS) {
    set rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.$corner_rc($corner).calibre]
    set spef ${spef_prefix}_$corner.spef
    file delete $spef
    extract_parasitics -ext_model_file $rules
    write_spef $spef

    set channel [open $spef]
    set written [regexp -all -line {^\*D_NET } [read $channel]]
    close $channel
    puts "extraction: $corner, $corner_rc($corner) RC, $written nets of $wired routed in $def, $spef"
  }
} message]} {
  puts "extraction: ERROR $message"
  exit 2
}
