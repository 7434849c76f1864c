source [file join [file dirname [info script]] settings.tcl]

set corner $::env(BMD_CORNER)
set handoff [file join $build handoff]
file mkdir $handoff

read_corner $corner
read_db [file join $build 6_final.odb]

# the kit's RC rules of the corner's own kind
set rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.$corner_rc($corner).calibre]
extract_parasitics -ext_model_file $rules
write_spef [file join $handoff ${design}_$corner.spef]
