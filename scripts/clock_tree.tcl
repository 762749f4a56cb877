# Clock arrival at every register and macro clock pin of a layout, at one corner
source scripts/load_design.tcl
set design_path $::env(CHECK_DB)
set corner $::env(CLOCK_TREE_CORNER)
set work $::env(CLOCK_TREE_WORK)

if {[catch {load_design $design_path} block]} {
    puts "clock_tree FAIL $block"
    exit 1
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The limits are for the tree itself, so its delays are taken without the constraints' OCV derates.
unset_timing_derate

# Parasitics: the sign-off extraction of this layout that make names for the corner, which the calling script has
# matched to the layout. Without one (CLOCK_TREE_SPEF none), the kit's extraction of the routed layout, or an
# estimate from placement with clock wires on M5 as in the clock tree stage.
set spef $::env(CLOCK_TREE_SPEF)
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne "none"} {
    read_spef $spef
    set parasitics "sign-off SPEF $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $work/$corner.spef
    read_spef $work/$corner.spef
    set parasitics "extracted with the kit's rules"
} else {
    source $::env(SET_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Rising arrival at each sink, grouped by clock, with the SRAM clock pins apart
set arrivals {}
set srams {}
set register_sum {}
set register_count {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        incr unclocked
        continue
    }
    set clock [get_full_name $clocks]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals $clock [list $arrival [get_full_name $pin]]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict lappend srams $clock [list $arrival [get_full_name $pin]]
    } else {
        dict set register_sum $clock [expr {[dict exists $register_sum $clock] ? [dict get $register_sum $clock] + $arrival : $arrival}]
        dict incr register_count $clock
    }
}
puts "parasitics $corner $parasitics"
puts "unclocked $corner $unclocked"
dict for {clock sinks} $arrivals {
    set sinks [lsort -real -index 0 $sinks]
    lassign [lindex $sinks 0] earliest first
    lassign [lindex $sinks end] latest last
    puts [format "sinks %s %s %d %.1f %.1f %s %s" $corner $clock [llength $sinks] $earliest $latest $first $last]
}

# SRAM clock pins against the mean of the registers of their clock
dict for {clock pins} $srams {
    set mean [expr {[dict get $register_sum $clock] / [dict get $register_count $clock]}]
    foreach pin $pins {
        lassign $pin arrival name
        puts [format "sram %s %s %.1f %.1f %+.1f %s" $corner $clock $arrival $mean [expr {$arrival - $mean}] $name]
    }
}
