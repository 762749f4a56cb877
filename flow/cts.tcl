# Clock tree of niltava_me, then repair at the slow and fast corners
source flow/common.tcl
load_stage_scenes 3_place
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $place_dont_use

set block [ord::get_db_block]
set db [ord::get_db]

# Port buffers
buffer_ports
detailed_placement

# Clock gates in LVT
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {^(ICG\w+_ASAP7_75t_)R$} $name {\1L} fast_name]} {
        $inst swapMaster [$db findMaster $fast_name]
    }
}

# SRAM clock pins off the tree while it is built
# The builder would give the SRAMs a tree of their own and clock them well before their registers, so they are
# hung on the register tree once it stands.
set core_clock [$block findNet clk]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        if {[$pin getNet] ne $core_clock} {
            error "clock tree: [$inst getName] is not clocked by clk"
        }
        $pin disconnect
        lappend sram_clocks $pin
    }
}

# Tree
set cts_options {}
run_hook cts_options
set_dont_use $cts_dont_use
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_options
unset_dont_use $cts_dont_use
set_dont_use $place_dont_use

# Ungated nets at the foot of the clk tree, with the place of their driver
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}
set ungated {}
set front [list $core_clock]
while {[llength $front]} {
    set front [lassign $front net]
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend front [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            incr registers
        }
    }
    set location [driver_location $net]
    if {$registers && [llength $location]} {
        lappend ungated [list $net {*}$location]
    }
}
if {![llength $ungated]} {
    error "clock tree: no ungated leaf net on clk"
}

# Each SRAM takes the nearest ungated leaf
foreach pin $sram_clocks {
    lassign [$pin getAvgXY] - x y
    set best ""
    foreach leaf $ungated {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "clock tree: %s on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_scenes 4_cts_tree

# Repair at both corners and in both modes
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes 4_cts
report_census 4_cts
report_cts -out_file $reports/4_cts.tree.txt
report_checks -scene slow -path_delay max -group_path_count $place_worst_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/4_cts_timing.txt
report_checks -scene fast -path_delay min -group_path_count $place_worst_paths -endpoint_path_count 1 \
    -digits 1 >> $reports/4_cts_timing.txt

save_stage 4_cts
