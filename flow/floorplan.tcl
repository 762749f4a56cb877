# Floorplan of niltava_me
source flow/common.tcl

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints $::env(SDC_FILE)
check_constraints 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> drive]} {
        set master [$db findMaster SDFH$drive]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Core and die, fixed at RTL freeze
# The outline was sized once from the frozen netlist (53% utilisation with scan flops, 1.6:1) and is kept,
# so a later synthesis of the same RTL cannot move the pins or the macros.
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
lassign $floorplan_core core_width core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is not whole sites and rows"
}
set margin_x [expr {ceil($floorplan_core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($floorplan_core_margin / $row_height) * $row_height}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set die_width [expr {$core_right + $margin_x}]
set die_height [expr {$core_top + $margin_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $floorplan_signal_layers

# SRAMs found by master, ordered by instance index
proc macros_of {master pattern} {
    set found {}
    foreach inst $::macros {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
            set index 0
            regexp {\[(\d+)\\?\]} $name -> index
            lappend found [list $index $inst]
        }
    }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}
set maps [macros_of fakeram_256x64 *u_map*]
set banks [macros_of fakeram_256x64 *u_win_bank*]
set source_buffers [macros_of fakeram7_128x64 *u_src*]
if {[llength $maps] != 2 || [llength $banks] != 4 || [llength $source_buffers] != 1} {
    error "floorplan: expected 2 map, 4 window and 1 source SRAM, found [llength $maps], [llength $banks] and [llength $source_buffers]"
}
if {[llength $macros] != 7} {
    error "floorplan: [llength $macros] macros in the netlist, 7 expected"
}

# North row: pairs back to back, map pair at the northwest corner, window banks east of it.
# The LEF pins lie on the west edge, so R0 faces west and MY faces east, and every pin edge faces a channel.
set sram_width [microns [[[lindex $maps 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $maps 0] getMaster] getHeight]]
# place_macro moves each SRAM up or right onto the pin tracks, so the row is asked for one track lower.
set pin_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set row_y [expr {$core_top - $sram_height - $pin_pitch}]
set x [expr {$core_left + $floorplan_channel}]
set pin_edges {}
foreach {west east} [concat $maps $banks] {
    place_macro -macro_name [$west getName] -location [list $x $row_y] -orientation R0
    set back [microns [[$west getBBox] xMax]]
    lappend pin_edges [list west [microns [[$west getBBox] xMin]]]
    place_macro -macro_name [$east getName] -location [list $back $row_y] -orientation MY
    set x [microns [[$east getBBox] xMax]]
    lappend pin_edges [list east $x]
    set x [expr {$x + $floorplan_channel}]
}
set row_y [microns [[[lindex $maps 0] getBBox] yMin]]
if {$x > $core_right} {
    error "floorplan: the SRAM row needs [format %.1f [expr {$x - $core_left}]] um, the core is [format %.1f $core_width] um wide"
}
set refill_left [lindex $pin_edges 2 1]
set refill_right [lindex $pin_edges 5 1]

# Source buffer on the west edge under the map pair, pins toward the core
set source_buffer [lindex $source_buffers 0]
set source_height [microns [[$source_buffer getMaster] getHeight]]
set source_width [microns [[$source_buffer getMaster] getWidth]]
set source_y [expr {$row_y - $floorplan_source_gap - $source_height}]
place_macro -macro_name [$source_buffer getName] -location [list $core_left $source_y] -orientation MY

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# Channels held below full density, so the placer leaves room at the pin edges. The halo that tapcell cuts
# out of the rows keeps cells off the edges themselves, and each limit stops short of the row ends because
# the detailed placer refuses the fixed end caps under any blockage.
set inset [expr {$floorplan_macro_halo + 1.0}]
set x $core_left
foreach {west east} [concat $maps $banks] {
    set channel_right [microns [[$west getBBox] xMin]]
    create_blockage -region [list [expr {$x + $inset}] $row_y [expr {$channel_right - $inset}] $core_top] -max_density $floorplan_channel_density
    set x [microns [[$east getBBox] xMax]]
}
create_blockage -region [list [expr {$x + $inset}] $row_y [expr {min($x + $floorplan_channel, $core_right)}] $core_top] \
    -max_density $floorplan_channel_density

# Legal macros: inside the core, none overlapping another
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
    lassign $corners left bottom right top
    if {$left < $core_left - 1e-6 || $bottom < $core_bottom - 1e-6 || $right > $core_right + 1e-6 || $top > $core_top + 1e-6} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $boxes {
        lassign $other name other_left other_bottom other_right other_top
        if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
            error "floorplan: [$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] {*}$corners]
}

# Pins by interface
proc ports_named {args} {
    set found {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}
set edge_margin [expr {$margin_x + 1.0}]
set source_pins_bottom [expr {$source_y - 4.0}]
set source_pins_top [expr {$source_y + $source_height + 4.0}]
set corner_span [expr {0.25 * $die_height}]
set_io_pin_constraint -pin_names [ports_named refill_*] -region top:$refill_left-$refill_right
set_io_pin_constraint -pin_names [ports_named cmd_*] -region left:$source_pins_top-[expr {$die_height - $edge_margin}]
set_io_pin_constraint -pin_names [ports_named src_*] -region left:$source_pins_bottom-$source_pins_top
set_io_pin_constraint -pin_names [ports_named res_*] -region right:*
set_io_pin_constraint -pin_names [ports_named clk reg_clk rst_n reg_rst_n reg_req reg_we reg_addr* reg_ack] -region left:$edge_margin-$corner_span
set_io_pin_constraint -pin_names [ports_named reg_wdata* reg_rdata*] -region bottom:$edge_margin-[expr {0.25 * $die_width}]
set_io_pin_constraint -pin_names [ports_named scan_*] -region bottom:[expr {0.25 * $die_width}]-[expr {0.5 * $die_width}]
place_pins -hor_layers [lindex $floorplan_pin_layers 0] -ver_layers [lindex $floorplan_pin_layers 1]
if {[info exists floorplan_pins_from]} {
    source flow/pins_from_lef.tcl
}

# Taps, and rows cut around the SRAMs
tapcell -distance $floorplan_tap_distance \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $floorplan_macro_halo \
    -halo_width_y $floorplan_macro_halo

# Figures
set out [open $reports/2_1_floorplan.txt w]
puts $out [format "die %.3f x %.3f um, core %.3f x %.3f um (%.3f um2)" $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}]]
puts $out [format "cells with scan flops %.1f um2, macros %.1f um2, utilisation %.1f%%" $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst $macros {
    set box [$inst getBBox]
    puts $out [format "%-40s %-16s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $out

save_stage 2_1_floorplan
