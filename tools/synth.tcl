# Synthesis of niltava_me at the slow corner
source flow/settings.tcl

set design $::env(DESIGN)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set hints $::env(SYNTH_HINTS)
file mkdir $reports $hints

set_thread_count $::env(THREADS)

# Libraries
# Cell libraries come first, because the first library sets the units, and the SRAM views last.
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set_dont_use $synth_dont_use

# Sources
set sources {}
set list [open $::env(RTL_FILES)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
close $list
read_rtl -top $design {*}$sources

# Registers keep their names and polarity for equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Clock gating
set_clock_gating -cells $synth_clock_gates -min_bits [lindex $synth_clock_gate_bits 0] -max_bits [lindex $synth_clock_gate_bits 1]

# Hierarchy kept only to report area by unit
set_keep_hierarchy -all -across

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates stay, even where always enabled
set kept_gates [get_cells -hierarchical -quiet u_icg]
if {[llength $kept_gates]} {
    set_dont_touch $kept_gates
}

# A level may weigh area beside its clock
set goal {}
if {[info exists synth_goal]} {
    set goal [list -goal $synth_goal]
}
synthesize -effort $synth_effort {*}$goal -stages $hints/stages
write_hints $hints

# Results
write_netlist -flat -paths $netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt

# Cells by unit, with and without buffers, and by threshold voltage
set units {}
set area_of {}
set buffers {}
set vt_count {}
foreach cell [get_cells *] {
    set unit top
    regexp {^(u_[^/.]+)[/.]} [get_full_name $cell] -> unit
    set ref [get_property $cell ref_name]
    set area [get_property $cell area]
    set buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    dict incr units $unit
    dict set area_of $unit [expr {[dict exists $area_of $unit] ? [dict get $area_of $unit] + $area : $area}]
    if {$buffer} {
        dict incr buffers $unit
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $ref -> vt
    if {[info exists vt]} {
        dict incr vt_count $vt
        unset vt
    }
}
set out [open $reports/synth_units.txt w]
puts $out [format "%-16s %8s %8s %8s %10s" unit cells buffers logic area_um2]
foreach unit [lsort [dict keys $units]] {
    set count [dict get $units $unit]
    set buffer_count [expr {[dict exists $buffers $unit] ? [dict get $buffers $unit] : 0}]
    puts $out [format "%-16s %8d %8d %8d %10.1f" $unit $count $buffer_count [expr {$count - $buffer_count}] [dict get $area_of $unit]]
}
puts $out ""
set cells 0
foreach count [dict values $vt_count] {
    incr cells $count
}
foreach vt [lsort [dict keys $vt_count]] {
    puts $out [format "%-4s %8d cells %5.1f%%" $vt [dict get $vt_count $vt] [expr {100.0 * [dict get $vt_count $vt] / $cells}]]
}
puts $out ""
puts $out "clock gates instantiated in the RTL and kept: [llength $kept_gates]"
close $out
