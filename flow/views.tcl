# Hand-off views of niltava_me, one corner a session
source flow/common.tcl

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_BUILD)
# Files are named by level, so that each outline's views can stand beside the other's. The cell is the design.
set level $::env(LEVEL)
set sdc $views/$level.sdc
set reports $views/reports/$corner
file mkdir $reports
read_db $::env(VIEWS_DB)

# Corner-free views
if {$corner eq "none"} {
    # Functional constraints
    # The database's functional SDC without its set_driving_cell lines. They name the slow library, and
    # write_timing_model would count the clock port's driver into every arc. At the top the block's ports
    # are driven by real cells, so integrators get this file too.
    set source [open $::env(VIEWS_SDC)]
    set lines [split [read $source] "\n"]
    close $source
    if {[llength [lsearch -all -regexp $lines {^create_clock .*-name clk }]] != 1} {
        error "$::env(VIEWS_SDC) has no functional clk"
    }
    set out [open $sdc w]
    puts -nonewline $out [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $out

    # Abstract
    # Every layer in use, M1 to M7, is blocked over the whole die, and the pins stay on the die edge.
    write_abstract_lef -bloat_occupied_layers $views/$level.lef

    # Netlist without fill and tap cells
    write_verilog -remove_cells {FILLER* TAPCELL*} $views/$level.v
    exit
}

# Corner libraries
switch -- $corner {
    SS { set libraries [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] }
    FF { set libraries [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] }
    default { error "unknown corner $corner, expected SS or FF" }
}
foreach lib $libraries {
    read_liberty $lib
}
read_constraints $sdc

# Parasitics
# The layer values are those of the flow's stages. Extraction takes its own from the kit's rules.
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef
report_parasitic_annotation -report_unannotated > $reports/annotation.txt

# Timing at this corner
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/timing.txt
report_worst_slack -max -digits 1 >> $reports/timing.txt
report_worst_slack -min -digits 1 >> $reports/timing.txt
report_clock_latency -digits 1 >> $reports/timing.txt

# Timing model
# A model has no place for the exceptions between clk and reg_clk, whose crossings lie inside the block,
# so they are taken off first. The model carries the tree's delay from the clock ports, with no source latency.
unset_path_exceptions -from [get_clocks clk] -to [get_clocks reg_clk]
unset_path_exceptions -from [get_clocks reg_clk] -to [get_clocks clk]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
