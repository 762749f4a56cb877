# Placement of niltava_me, timed at the slow corner
source flow/common.tcl
load_stage 2_3_pdn
read_constraints $::env(SDC_FILE)
check_constraints 3_place
source $::env(SET_RC_TCL)
set_dont_use $place_dont_use

# scan_en keeps its loads until the clock-tree stage builds its tree to a slew margin, so that no repair here
# leaves a tree sized without one.
set_dont_touch [get_nets scan_en]

global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
run_hook place_repair
repair_timing -setup

# Legalisation stretches some of the paths just repaired, so a second repair follows it.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
save_stage 3_place
write_def $build/3_place.def
write_verilog $build/3_place.v

# Timing at the slow corner, clocks still ideal
estimate_parasitics -placement
report_wns > $reports/3_place_timing.txt
report_tns >> $reports/3_place_timing.txt
report_checks -path_delay max -group_path_count $place_worst_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $reports/3_place_timing.txt

# Worst endpoints with their start points, for the owners of the RTL
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -format summary > $reports/3_place_paths.txt

# Cells by threshold voltage
set census {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr census $vt
        incr cells
    }
}
set out [open $reports/3_place_vt.txt w]
foreach vt {R L SL} {
    set count [expr {[dict exists $census $vt] ? [dict get $census $vt] : 0}]
    puts $out [format "%-3s %8d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $out
