# Repair of niltava_me on the routed database, for whatever the routing stage leaves short of the margins
source flow/common.tcl
set ::clock_tree_built 1
load_stage_scenes 5_route
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $place_dont_use
set_routing_layers -signal $route_signal_layers

# Timing and limits on extracted wires
extract_wires 5_3_eco_before
report_scenes 5_3_eco_before

# Shortfalls against the margins
# Slew and capacitance are held to the same margin as in the clock-tree stage, since sign-off extracts the
# wires again and its figures differ from ours by a few percent.
set shortfalls {}
foreach scene {slow shift_slow} {
    set slack [worst_slack -max -scene $scene]
    if {$slack < $eco_setup_margin} {
        lappend shortfalls [format "setup %.1f ps in %s" $slack $scene]
    }
}
foreach scene {fast shift_fast} {
    set slack [worst_slack -min -scene $scene]
    if {$slack < $eco_hold_margin} {
        lappend shortfalls [format "hold %.1f ps in %s" $slack $scene]
    }
}
# scan_en is a constant under case analysis in both modes, so the timer gives its tree no slew. Its case
# analysis is lifted in shift mode while the slews are read, and set again after.
set_mode shift
unset_case_analysis [get_ports scan_en]
set slew_share [sta::max_slew_check_slack_limit]
set_case_analysis 1 [get_ports scan_en]
set_mode func
if {$slew_share < $eco_slew_margin / 100.0} {
    lappend shortfalls [format "slew within %.1f%% of a limit" [expr {100.0 * $slew_share}]]
}
set capacitance_share [sta::max_capacitance_check_slack_limit]
if {$capacitance_share < 0} {
    lappend shortfalls [format "capacitance %.1f%% over a limit" [expr {-100.0 * $capacitance_share}]]
}
# Markers that the router left, with their nets
set ::route_marker_report $reports/5_3_eco_before.markers.rpt
run_hook route_markers
set marker_nets {}
set marker_boxes {}
if {[file exists $::route_marker_report]} {
    set file [open $::route_marker_report]
    foreach line [split [read $file] "\n"] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            if {[lsearch -exact $marker_nets $name] < 0} {
                lappend marker_nets $name
            }
        }
        if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> left bottom right top]} {
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            lappend marker_boxes [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }]
        }
    }
    close $file
}
if {[llength $marker_nets]} {
    lappend shortfalls "router markers on [llength $marker_nets] nets"
}

set out [open $reports/5_3_eco.shortfalls.txt w]
puts $out [expr {[llength $shortfalls] ? [join $shortfalls "\n"] : "none"}]
close $out

# Repair, reroute and extract again, only where something is short
if {[llength $shortfalls]} {
    puts "eco: [join $shortfalls {, }]"
    if {![has_hook eco_repair]} {
        error "eco: no repair on the routed database for [join $shortfalls {, }]"
    }
    remove_fillers
    run_hook eco_repair

    filler_placement $route_fillers
    check_placement -verbose
}
save_stage 5_3_eco

# Markers left after the repair
set ::route_marker_report $reports/5_3_eco.markers.rpt
run_hook route_markers

extract_wires 5_3_eco
report_scenes 5_3_eco
report_census 5_3_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/5_3_eco.limits.txt
report_checks -scene slow -path_delay max -group_path_count $place_worst_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_timing.txt
report_checks -scene fast -path_delay min -group_path_count $place_worst_paths -endpoint_path_count 1 \
    -digits 1 >> $reports/5_3_eco_timing.txt
