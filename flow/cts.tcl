# Clock tree of niltava_me, then repair at the slow and fast corners
source flow/common.tcl
load_stage_scenes 3_place
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $place_dont_use

set block [ord::get_db_block]
set db [ord::get_db]

# Port buffers
unset_dont_touch [get_nets scan_en]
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

# Ungated nets of the clk tree, each with its driver's place and the net that feeds that driver
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
set ungated {}
set parent [dict create $core_clock NULL]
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
            set child [[[$iterm getInst] findITerm Y] getNet]
            dict set parent $child $net
            lappend front $child
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            incr registers
        }
    }
    set driver [driver_of $net]
    if {$registers && $driver ne "NULL"} {
        lappend ungated [list $net {*}[[$driver getInst] getLocation]]
    }
}
if {![llength $ungated]} {
    error "clock tree: no ungated leaf net on clk"
}

# Register mean arrival at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock clk] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}
set mean [register_mean]
set target [expr {$mean - $cts_sram_lead}]
puts [format "clock tree: register mean %.1f ps at SS, SRAM target %.1f ps" $mean $target]

# SRAM branches
# Each SRAM clock pin gets a buffer of its own beside the macro. Its input taps the nearest ungated leaf
# net's parent, and moves one level up or down the tree while the pin's arrival misses the target by more
# than the tolerance. The macros run slightly ahead of the registers because hold into the SRAM pins is the
# tight side (50 ps at every corner), while the setup paths into and out of them have over 250 ps to spare.
set dbu [$block getDbUnitsPerMicron]
foreach pin $sram_clocks {
    set inst [$pin getInst]
    lassign [$pin getAvgXY] - x y
    set leaf ""
    foreach candidate $ungated {
        lassign $candidate net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
    set levels [list $leaf]
    for {set net $leaf} {[dict get $parent $net] ne "NULL"} {set net [dict get $parent $net]} {
        lappend levels [dict get $parent $net]
    }

    # Buffer at the pin, on the side of the macro that the pin faces
    set box [$inst getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set location [list [expr {double($x) / $dbu + $side * $cts_sram_buffer_offset}] [expr {double($y) / $dbu}]]
    set name [string trim [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] _]
    $pin connect $leaf
    set buffer [insert_buffer -buffer_cell $cts_sram_buffer -load_pins [$inst getName]/clk -location $location \
        -buffer_name ${name}_clock -net_name ${name}_clock]
    set buffer_input [[sta::sta_to_db_inst $buffer] findITerm A]
    [$pin getNet] setSigType CLOCK

    set level 1
    set tried {}
    set best ""
    while {1} {
        $buffer_input disconnect
        $buffer_input connect [lindex $levels $level]
        estimate_parasitics -placement
        set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        lappend tried $level
        if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
            set best $level
            set best_arrival $arrival
        }
        if {$arrival > $target + $cts_sram_tolerance && $level + 1 < [llength $levels] && [lsearch $tried [expr {$level + 1}]] < 0} {
            incr level
        } elseif {$arrival < $target - $cts_sram_tolerance && $level > 0 && [lsearch $tried [expr {$level - 1}]] < 0} {
            incr level -1
        } else {
            break
        }
    }

    # The nearest level to the target wins
    set level $best
    set net [lindex $levels $level]
    if {[$buffer_input getNet] ne $net} {
        $buffer_input disconnect
        $buffer_input connect $net
        estimate_parasitics -placement
    }
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts [format "clock tree: %s on its own buffer from %s, %d levels above the leaf, arrival %.1f ps, %+.1f ps from the register mean" \
        [$inst getName] [$net getName] $level $arrival [expr {$arrival - $mean}]]
}

# Latency targets of the port registers, for a level that sets them
if {[info exists cts_port_windows]} {
    source flow/port_latency.tcl
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_scenes 4_cts_tree

# Repair at both corners and in both modes
# The tree on scan_en is built here too, with a slew margin, because its long nets gain slew once routed.
set repair_design_options [list -slew_margin $cts_slew_margin]
run_hook repair_design_options
repair_design {*}$repair_design_options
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
