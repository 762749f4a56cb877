# Routing of niltava_me on M1 to M7, with repair at global route and fill
source flow/common.tcl
# Port budgets follow the tree, which also propagates the clocks.
set ::clock_tree_built 1
load_stage_scenes 4_cts
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $place_dont_use
set_routing_layers -signal $route_signal_layers

# Global route
# global_route stops on overflow, so a congested placement never reaches the detailed router.
global_route -congestion_report_file $reports/5_1_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes 5_1_global_route_before

# Antennas
if {[check_antennas -report_file $reports/5_1_global_route.antenna.rpt] > 0} {
    repair_antennas
}

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_global_route.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_scenes 5_1_global_route
report_checks -scene slow -path_delay max -group_path_count $place_worst_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/5_1_global_route_timing.txt
report_checks -scene fast -path_delay min -group_path_count $place_worst_paths -endpoint_path_count 1 \
    -digits 1 >> $reports/5_1_global_route_timing.txt
save_stage 5_1_global_route

# Detailed route
detailed_route -output_drc $reports/5_2_detailed_route.drc.rpt -verbose 1
run_hook route_finish

# Fill
filler_placement $route_fillers
check_placement -verbose
save_stage 5_route

# Timing on extracted wires
extract_wires 5_route
report_scenes 5_route
report_census 5_route
report_checks -scene slow -path_delay max -group_path_count $place_worst_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/5_route_timing.txt
report_checks -scene fast -path_delay min -group_path_count $place_worst_paths -endpoint_path_count 1 \
    -digits 1 >> $reports/5_route_timing.txt
