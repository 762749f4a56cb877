# Rules of the leakage recovery: the cells it may move toward RVT, and the margins it keeps

# Margins against sign-off, which extracts the wires itself. On the first closed database our timer read at most
# 1.4 ps more setup slack than sign-off at any endpoint within 150 ps at SS, and at most 9.4 ps more hold slack at
# FF. Its slews were at most 6.5% under those that the same timer gave on sign-off's parasitics.
set recover_setup_margin 3.0
set recover_hold_margin 10.0
set recover_slew_margin 0.10

# Threshold flavour of a kit cell (R, L or SL), empty for anything else
proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        return $vt
    }
    return ""
}

proc vt_twin {master vt} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$vt
}

proc output_pins {inst} {
    get_pins -quiet -of_objects $inst -filter "direction == output"
}

# Output held at a constant in some mode, such as the scan_en tree or a tie cell. The timer gives such nets
# no slew, while sign-off reports one, so our own checks could not see a weaker driver there.
proc constant_output {inst} {
    foreach scene {slow shift_slow} {
        set_scene $scene
        foreach pin [output_pins $inst] {
            if {[sta::pin_sim_logic_value $pin] in {0 1}} {
                set_scene slow
                return 1
            }
        }
    }
    set_scene slow
    return 0
}

# Registers that take an input port or drive an output port with no register between. Clock ports and
# ports held by case analysis (scan_en) are left out, since they reach every register.
proc port_registers {} {
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[llength [get_property $port clocks]]} {
            continue
        }
        set held 0
        foreach scene {slow shift_slow} {
            set_scene $scene
            if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
                set held 1
            }
        }
        set_scene slow
        if {!$held} {
            lappend inputs $port
        }
    }
    set registers {}
    set cells [concat [get_fanout -from $inputs -only_cells] [get_fanin -to [get_ports -filter "direction == output"] -only_cells]]
    foreach cell $cells {
        if {[get_full_name $cell] ne "" && [get_property $cell is_sequential]} {
            dict set registers [db_name $cell] 1
        }
    }
    puts "port registers: [dict size $registers]"
    return $registers
}

# Buffers and inverters between a port and its first logic cell or register: those of buffer_ports, and any hold
# buffers that repair put in front of them
proc port_buffers {} {
    set buffers {}
    foreach port [get_ports *] {
        if {[get_property $port direction] eq "input"} {
            set toward input
            set onward output
        } else {
            set toward output
            set onward input
        }
        set nets [get_nets -quiet -of_objects $port]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
                set inst [get_property $pin instance]
                if {[get_full_name $inst] eq "" || !([get_property $inst is_buffer] || [get_property $inst is_inverter])} {
                    continue
                }
                set name [db_name $inst]
                if {![dict exists $buffers $name]} {
                    dict set buffers $name 1
                    lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == $onward"]]
                }
            }
        }
    }
    return $buffers
}

proc clock_tree_cell {cell} {
    foreach pin [output_pins $cell] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[llength [get_property $pin clocks]] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
            return 1
        }
    }
    return 0
}

# Registers on the clock nets of the pins that the port budgets count from. Their clock pins set the arrival at those
# pins, so a swap among them would move every port budget a little.
proc reference_registers {} {
    set pins {}
    foreach mode {func shift} {
        set sdc $::reports/port_references_$mode.sdc
        write_sdc -mode $mode $sdc
        set file [open $sdc]
        foreach {- pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $file]] {
            dict set pins $pin 1
        }
        close $file
        file delete $sdc
    }
    set registers {}
    foreach pin [dict keys $pins] {
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] {
            set inst [get_property $load instance]
            if {[get_full_name $inst] ne "" && [get_property $inst is_sequential]} {
                dict set registers [db_name $inst] 1
            }
        }
    }
    return $registers
}

# Logic cells on the paths between the ports and their registers, for a level that holds them (the fast grade, whose
# port paths keep the least margin): the fan-out of every timed input up to its registers and the fan-in of every output
proc port_path_cells {} {
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {![llength [get_property $port clocks]]} {
            lappend inputs $port
        }
    }
    set cells {}
    foreach cell [concat [get_fanout -from $inputs -only_cells] [get_fanin -to [get_ports -filter "direction == output"] -only_cells]] {
        if {[get_full_name $cell] ne "" && ![get_property $cell is_sequential]} {
            dict set cells [db_name $cell] 1
        }
    }
    puts "port path cells: [dict size $cells]"
    return $cells
}

# Each LVT or SLVT logic cell, with the reason it stays, or an empty reason when it may be swapped
proc classify_cells {} {
    set registers [port_registers]
    set port_paths [expr {[info exists ::recover_hold_port_paths] && $::recover_hold_port_paths ? [port_path_cells] : {}}]
    set references [reference_registers]
    set buffers [port_buffers]
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set vt [vt_of $master]
        if {$vt ni {L SL} || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set name [$inst getName]
        set cell [get_cells $name]
        if {[string match ICG* $master] || [get_property $cell is_clock_gate]} {
            set reason clock_gate
        } elseif {[clock_tree_cell $cell]} {
            set reason clock_tree
        } elseif {[dict exists $registers $name]} {
            set reason port_register
        } elseif {[dict exists $references $name]} {
            set reason port_reference
        } elseif {[constant_output $cell]} {
            set reason constant
        } elseif {[dict exists $buffers $name]} {
            set reason port_buffer
        } elseif {[dict exists $port_paths $name]} {
            set reason port_path
        } elseif {[$inst isDoNotTouch]} {
            set reason dont_touch
        } else {
            set reason ""
        }
        lappend cells [list $name $master $vt $reason]
    }
    return $cells
}

# Worst setup slack through a cell at SS, over its data pins and outputs, and the delay of its latest arc there.
# A register's arc starts at its clock pin.
proc cell_timing {name} {
    set slack 1e9
    set latest_input ""
    set latest_output ""
    set clock_arrival ""
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin net] eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max]
        set known [string is double -strict $arrival]
        if {[get_property $pin is_register_clock]} {
            if {$known} {
                set clock_arrival $arrival
            }
            continue
        }
        if {$known} {
            if {[get_property $pin direction] eq "output"} {
                set latest_output [expr {$latest_output eq "" ? $arrival : max($latest_output, $arrival)}]
            } elseif {$latest_input eq "" || $arrival > $latest_input} {
                set latest_input $arrival
            }
        }
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    set delay 0.0
    if {$clock_arrival ne ""} {
        set latest_input $clock_arrival
    }
    if {$latest_input ne "" && $latest_output ne ""} {
        set delay [expr {max(0.0, $latest_output - $latest_input)}]
    }
    return [list $slack $delay]
}

# Database name of a timer's instance, which keeps the escapes that the timer's own names drop
proc db_name {inst} {
    [sta::sta_to_db_inst $inst] getName
}

proc swap_cell {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
        error "$name does not take $master"
    }
}
