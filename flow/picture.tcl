source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set layout $place_def
if {[info exists ::env(BMD_PICTURE_DEF)]} {
  set layout $::env(BMD_PICTURE_DEF)
}
read_def $layout

# cells and macros over the supply straps, without the rows and the signal pins' labels
set picture [file join $root doc layout_placed.png]
if {[info exists ::env(BMD_PICTURE)]} {
  set picture $::env(BMD_PICTURE)
}
save_image -width 900 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $picture

# a palette of 32 colours keeps the picture small enough for the repository
if {[auto_execok magick] ne ""} {
  exec magick $picture -colors 32 PNG8:$picture
}
