# Read-back of the abstract and one corner's timing model through a wrapper around the block
set design $::env(DESIGN)
set corner $::env(HANDOFF_CORNER)
set lef $::env(HANDOFF_LEF)
set liberty $::env(HANDOFF_LIB)
set netlist $::env(HANDOFF_NETLIST)
set work $::env(HANDOFF_WORK)
file mkdir $work

proc fail {message} {
    puts "handoff_model FAIL $::corner $message"
    exit 1
}

# Pins of a view that the netlist lacks, and the reverse
proc differences {view pins} {
    set missing [lmap pin [dict keys $::ports] {expr {$pin in $pins ? [continue] : $pin}}]
    set extra [lmap pin $pins {expr {[dict exists $::ports $pin] ? [continue] : $pin}}]
    set faults {}
    if {[llength $missing]} {
        lappend faults "[llength $missing] netlist pins missing, first [lrange $missing 0 4]"
    }
    if {[llength $extra]} {
        lappend faults "[llength $extra] pins not in the netlist, first [lrange $extra 0 4]"
    }
    if {[llength $faults]} {
        fail "$view: [join $faults {, }]"
    }
}

foreach file [list $lef $liberty $netlist $::env(HANDOFF_SDC)] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# Ports of the netlist, bit by bit
set ports {}
set names {}
set declarations {}
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction - msb lsb name]} {
        lappend declarations [string trim $line]
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
        lappend names $name
    } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $declarations]} {
        break
    }
}
close $file
if {[dict size $ports] == 0} {
    fail "no ports in $netlist"
}

# Wrapper
set wrapper $work/${design}_wrapper_$corner.v
set out [open $wrapper w]
puts $out "module ${design}_wrapper ([join $names {, }]);"
foreach declaration $declarations {
    puts $out "  $declaration"
}
puts $out "  $design u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $out "endmodule"
close $out

# Views
if {[catch {
    read_lef $::env(TECH_LEF)
    foreach cell_lef $::env(CELL_LEFS) {
        read_lef $cell_lef
    }
    read_lef $lef
} message]} {
    fail "LEF: $message"
}
if {[catch {read_liberty $liberty} message]} {
    fail "Liberty: $message"
}
if {[catch {
    read_verilog $wrapper
    link_design ${design}_wrapper
} message]} {
    fail "link: $message"
}

# Abstract against the netlist
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "LEF has no macro $design"
}
if {[$master getType] ne "BLOCK"} {
    fail "LEF macro $design is of class [$master getType], not BLOCK"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$mterm getMPins]] == 0} {
        fail "LEF pin [$mterm getName] has no shape"
    }
    lappend lef_pins [$mterm getName]
}
differences LEF $lef_pins

# Pins on the die edge and the pin layers, obstructions over the whole die on every signal layer
source flow/settings.tcl
set width [$master getWidth]
set height [$master getHeight]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $floorplan_pin_layers} {
                fail "LEF pin [$mterm getName] on $layer, not on $floorplan_pin_layers"
            }
            if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
                fail "LEF pin [$mterm getName] is off the die edge"
            }
        }
    }
}
regexp {M(\d+)-M(\d+)} $floorplan_signal_layers -> lowest highest
set covered {}
foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered [[$box getTechLayer] getName]
    }
}
for {set level $lowest} {$level <= $highest} {incr level} {
    if {"M$level" ni $covered} {
        fail "LEF obstructions leave part of M$level open"
    }
}

# Timing model against the netlist
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
    fail "Liberty has [llength $cells] cells named $design"
}
differences Liberty [lmap pin [get_lib_pins -quiet [get_full_name $cells]/*] {get_full_name $pin}]

# Timing through the block on clk
# The period is the one of the functional constraints.
set period ""
set file [open $::env(HANDOFF_SDC)]
regexp -line {^create_clock -name clk -period ([0-9.]+) } [read $file] -> period
close $file
if {$period eq ""} {
    fail "no clk period in $::env(HANDOFF_SDC)"
}
create_clock -name clk -period $period [get_ports clk]
set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in {clk reg_clk} ? [continue] : $port}}]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_clock_latency -include_internal_latency -digits 1 > $work/latency_$corner.txt
report_check_types -min_period -verbose > $work/min_period_$corner.txt

set slacks {}
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "no $side path through the block"
    }
    lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
}

# Routes to every pin from a die around the block
# The block is put on the tracks by place_macro, as a top would place it. A pin that is off the tracks
# stops place_macro, and one shut in by an obstruction leaves its net unrouted.
set margin 20
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die_width [expr {double($width) / $microns + 2 * $margin}]
set die_height [expr {double($height) / $microns + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 2 2 [expr {$die_width - 2}] [expr {$die_height - 2}]] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $floorplan_signal_layers
if {[catch {
    place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
    place_pins -hor_layers [lindex $floorplan_pin_layers 0] -ver_layers [lindex $floorplan_pin_layers 1]
    global_route
    detailed_route -output_drc $work/route_$corner.drc
} message]} {
    fail "block at a top, placed on the tracks and routed: $message"
}
set unrouted [lmap net [[ord::get_db_block] getNets] {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
    fail "[llength $unrouted] nets to the pins unrouted, first [lrange $unrouted 0 4]"
}
set file [open $work/route_$corner.drc]
set markers [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
close $file
if {$markers} {
    fail "$markers routing violations at the pins, in $work/route_$corner.drc"
}

# Clock insertion and least period that the model gives at clk
set file [open $work/latency_$corner.txt]
set found [regexp {\n\s*([0-9.]+)\s+([0-9.]+)\s+latency} [read $file] -> earliest latest]
close $file
if {!$found} {
    fail "no clock latency at u_block/clk"
}
set file [open $work/min_period_$corner.txt]
set found [regexp {(-?[0-9.]+)\s+min period.*?(-?[0-9.]+)\s+slack} [read $file] -> min_period period_slack]
close $file
if {!$found} {
    fail "no minimum period at u_block/clk"
}

puts [format "handoff_model PASS %s %d pins routed, die %.3f x %.3f um, clk at %g ps: min period %.1f ps (slack %.1f), insertion %s to %s ps, ports without delay: setup %s ps, hold %s ps" \
    $corner [llength $lef_pins] [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}] \
    $period [expr {abs($min_period)}] $period_slack $earliest $latest {*}$slacks]
