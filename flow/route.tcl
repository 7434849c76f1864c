source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] crosstalk.tcl]
source [file join [file dirname [info script]] congestion.tcl]
file mkdir $reports

read_libraries
read_db [file join $build 3_cts.odb]
set ::clock_tree_built 1
read_sdc $func_sdc
set_max_transition $signal_max_slew [current_design]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
# estimates from the extraction rules; the layer values of the technology LEF make clock stages look twice as fast
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left 1 -right 1

proc timing_line {label} {
  puts [format "route: %-14s setup wns %.3f tns %.3f at ss, hold wns %.3f at ff" $label \
    [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] [sta::worst_slack -min -corner ff]]
}

# global route; any overflow in the congestion report stops the stage before detailed routing. The router's
# own stop on overflow comes before its last rounds, which cleared 41 tracks beside the south run bank's corner.
set congestion [file join $reports 4_groute_congestion.rpt]
file delete $congestion
clear_route_markers
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $congestion -verbose
stop_on_overflow $congestion
estimate_parasitics -global_routing
timing_line "global route"

# repair on global-route parasitics, then the touched nets are routed again
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
with_critical_nets route {repair_design -slew_margin 10 -cap_margin 10}
repair_timing -setup -setup_margin $crosstalk_setup_margin(route)
repair_timing -hold -hold_margin [expr {$hold_margin + 0.05}]
detailed_placement
check_placement
global_route -end_incremental
stop_on_overflow $congestion
estimate_parasitics -global_routing
timing_line "repaired"

# antennas, with a margin on the ratios because the macros' pins carry only an assumed gate area;
# sign-off's check found two nets a few percent over after a margin of 30
# the diodes' nets are routed again at once, with a report of their own
global_route -start_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 50
check_placement
set antenna_congestion [file join $reports 4_antenna_congestion.rpt]
file delete $antenna_congestion
clear_route_markers
global_route -end_incremental -congestion_report_file $antenna_congestion
stop_on_overflow $antenna_congestion

set groute_odb [file join $build 4_groute.odb]
write_db $groute_odb

# detailed route on met1 to met4; met5 carries the supply straps only
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc [file join $reports 5_route_drc.rpt] -droute_time_limit 3600 -verbose 1

# antennas again on the detailed routes, with a margin, since sign-off's check read six nets
# 3 to 6 % over their ratio where this one found none
# Its jumpers move routed nets, which are routed again at once with a report of their own.
global_route -start_incremental
set diodes [repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30]
set routed_antenna_congestion [file join $reports 5_antenna_congestion.rpt]
file delete $routed_antenna_congestion
clear_route_markers
global_route -end_incremental -congestion_report_file $routed_antenna_congestion
stop_on_overflow $routed_antenna_congestion
if {[llength $diodes] > 0 && $diodes ne "0"} {
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc [file join $reports 5_route_drc.rpt] -droute_time_limit 3600 -verbose 1
}

# timing on extracted wires, repaired where it misses
extract_parasitics -for_timing -ext_model_file $rc_rules
timing_line "routed"
# the routed repair's global routes write the report that was named last, so an empty incremental
# route names one of their own; on the detailed routes it routes nothing
set repair_congestion [file join $reports 5_route_repair_congestion.rpt]
file delete $repair_congestion
global_route -start_incremental
clear_route_markers
global_route -end_incremental -congestion_report_file $repair_congestion

# the routed repair also mends slew and capacitance, which placement-stage repair can leave
# a few percent over on long routed nets; sign-off's extraction read the scan enable's slew at
# two clock gates 1.2 % over the limit, so the limits are kept with a margin
set before_repair [design_state]
repair_routed_timing -setup_margin $crosstalk_setup_margin(routed) -hold_margin $hold_margin -extract_args [list -ext_model_file $rc_rules] \
  -design_args {-slew_margin 10 -cap_margin 10}
timing_line "routed, repaired"
reroute_repair_overflow $repair_congestion [changed_nets $before_repair] [file join $reports 5_route_repair_drc.rpt]
repair_routed_critical_slews routed $repair_congestion [file join $reports 5_route_repair_drc.rpt]
reroute_loops $repair_congestion [file join $reports 5_route_repair_drc.rpt]

# filler cells, supplies and a last check of the router's rules
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
set check [file join $reports 5_route_check.rpt]
detailed_route -check_only -output_drc $check
set channel [open $check]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route: $violations violations of the router's rules after fill"

write_db [file join $build 5_route.odb]
write_def [file join $build 5_route.def]
