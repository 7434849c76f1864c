# supply connections, the macros' vccd1 and vssd1 included
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# rails, met4 stripes and met5 straps across the full width
define_pdn_grid -name core -pins $supply_layer -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 13.8
add_pdn_stripe -grid core -layer $supply_layer -width 3.2 -pitch 27.6 -offset 13.8 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers [list met4 $supply_layer]

# straps over the macros land on their met4 rings
define_pdn_grid -macro -name sram -cells $sram -starts_with POWER -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers [list met4 $supply_layer]

pdngen
