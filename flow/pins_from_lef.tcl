# Pins of another level's abstract, for a level that must keep them (the fast grade keeps the released pins)
# Sourced by the floorplan stage after place_pins, with the abstract in $floorplan_pins_from. Each signal pin of the
# abstract is placed, fixed, with its layer, shape and centre; supply pins come from the grid. A port of the design that
# the abstract lacks, or a pin of the abstract that the design lacks, stops the stage.
set file [open $floorplan_pins_from]
set text [read $file]
close $file
if {![regexp -line {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> lef_width lef_height]} {
    error "floorplan: no SIZE in $floorplan_pins_from"
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
if {abs([$die dx] / double($dbu) - $lef_width) > 1e-3 || abs([$die dy] / double($dbu) - $lef_height) > 1e-3} {
    error "floorplan: die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um is not the $lef_width x $lef_height um of $floorplan_pins_from"
}
# Each PIN section, read line by line
set pins {}
set name ""
foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set name $pin
        set body {}
    } elseif {$name ne "" && $line eq "  END $name"} {
        lappend pins $name $body
        set name ""
    } elseif {$name ne ""} {
        append body $line "\n"
    }
}
if {$name ne ""} {
    error "floorplan: pin $name of $floorplan_pins_from has no END"
}
set placed {}
foreach {name body} $pins {
    if {[regexp {USE (POWER|GROUND)} $body]} {
        continue
    }
    if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x0 y0 x1 y1]} {
        error "floorplan: pin $name of $floorplan_pins_from has no layer and rectangle"
    }
    if {[regexp -all -line {^\s+RECT\s} $body] != 1} {
        error "floorplan: pin $name of $floorplan_pins_from has more than one shape"
    }
    if {[get_ports -quiet $name] eq ""} {
        error "floorplan: pin $name of $floorplan_pins_from is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    dict set placed $name 1
}
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "floorplan: [llength $missing] ports not in $floorplan_pins_from, such as [lrange $missing 0 4]"
}
puts "floorplan: [dict size $placed] pins placed as in $floorplan_pins_from"
