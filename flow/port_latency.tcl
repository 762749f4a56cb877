# Latency targets of the port registers, for a level that sets cts_port_windows (the fast grade)
# Sourced by the clock-tree stage once the tree and the SRAM branches stand, with the tree's nets in $parent and the
# register mean in $mean. Port budgets count from the mean clock arrival at the registers, so the slack of a port path
# follows its register's arrival against that mean. Each port register gets a window against the mean: a register
# that launches an output may be early and not late, one that captures an input may be late and not early, and one
# that does both stays near the mean. A register outside its window moves up one level of the tree (earlier) or gets
# a buffer of its own in front of its clock pin (later). A move that leaves the register further from its window
# than before is taken back.

# Output-launch, input-capture and both, each {earliest latest} in ps against the mean
lassign $cts_port_windows launch_window capture_window both_window

set port_inputs [get_ports $cts_port_inputs]
set port_outputs [get_ports $cts_port_outputs]
if {[llength $port_inputs] == 0 || [llength $port_outputs] == 0} {
    error "port latency: no ports match $cts_port_inputs or $cts_port_outputs"
}

# Registers on the interfaces' paths, by role
proc port_register_pins {pins} {
    set registers {}
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        dict set registers [$inst getName] [$inst findITerm CLK]
    }
    return $registers
}
set capture [port_register_pins [get_fanout -from $port_inputs -endpoints_only -flat]]
set launch [port_register_pins [get_fanin -to $port_outputs -startpoints_only -flat]]
set roles {}
dict for {name iterm} $capture {
    dict set roles $name [list $iterm [expr {[dict exists $launch $name] ? "both" : "capture"}]]
}
dict for {name iterm} $launch {
    if {![dict exists $roles $name]} {
        dict set roles $name [list $iterm launch]
    }
}

proc window_of {role} {
    upvar #0 ${role}_window window
    return $window
}

# Distance of an arrival (ps against the mean) outside a window, 0 inside it
proc outside {offset window} {
    lassign $window low high
    expr {$offset < $low ? $low - $offset : ($offset > $high ? $offset - $high : 0.0)}
}

proc clock_offset {name} {
    expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $::mean}
}

proc port_window_census {label} {
    set counts {launch {0 0} capture {0 0} both {0 0}}
    set worst 0.0
    dict for {name entry} $::roles {
        lassign $entry iterm role
        set miss [outside [clock_offset $name] [window_of $role]]
        lassign [dict get $counts $role] inside total
        dict set counts $role [list [expr {$inside + ($miss == 0.0)}] [incr total]]
        set worst [expr {max($worst, $miss)}]
    }
    set text {}
    foreach role {launch capture both} {
        lassign [dict get $counts $role] inside total
        lappend text "$inside of $total $role"
    }
    puts [format "port latency %s: %s inside their windows, worst %.1f ps outside" $label [join $text ", "] $worst]
}

estimate_parasitics -placement
port_window_census before

# One round of moves, all at once, then each kept or taken back on the new arrivals
set moves {}
set index 0
dict for {name entry} $roles {
    lassign $entry iterm role
    set offset [clock_offset $name]
    set window [window_of $role]
    set miss [outside $offset $window]
    if {$miss == 0.0} {
        continue
    }
    set net [$iterm getNet]
    if {$offset > [lindex $window 1]} {
        if {![dict exists $parent $net] || [dict get $parent $net] eq "NULL"} {
            continue
        }
        $iterm disconnect
        $iterm connect [dict get $parent $net]
        lappend moves [list $name $iterm up $net $miss]
    } else {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set buffer [insert_buffer -buffer_cell $cts_port_delay_buffer -load_pins $name/CLK -location $location \
            -buffer_name port_clock_$index -net_name port_clock_$index]
        [$iterm getNet] setSigType CLOCK
        lappend moves [list $name $iterm down $net $miss [sta::sta_to_db_inst $buffer]]
        incr index
    }
}
estimate_parasitics -placement
set kept 0
set undone 0
foreach move $moves {
    lassign $move name iterm way net miss buffer
    set new_miss [outside [clock_offset $name] [window_of [lindex [dict get $roles $name] 1]]]
    if {$new_miss < $miss} {
        incr kept
        continue
    }
    incr undone
    if {$way eq "up"} {
        $iterm disconnect
        $iterm connect $net
    } else {
        set buffer_net [[$buffer findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
    }
}
estimate_parasitics -placement
puts [format "port latency: %d moves, %d kept, %d taken back" [llength $moves] $kept $undone]
set mean [register_mean]
puts [format "port latency: register mean %.1f ps at SS after the moves" $mean]
port_window_census after
