# Scan chains stitched by location, sourced by the placement stage after global placement
set scan_block [ord::get_db_block]
set scan_chains 16
set scan_register_chain 15

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc scan_is_flop {inst} {
    expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm CLK] ne "NULL"}
}

# Clock port behind a net, through buffers, inverters and clock gates
proc scan_clock_port {net} {
    global scan_clock_of
    set path {}
    set port ""
    while {$net ne "NULL"} {
        if {[info exists scan_clock_of($net)]} {
            set port $scan_clock_of($net)
            break
        }
        lappend path $net
        if {[llength [$net getBTerms]]} {
            set port [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [scan_inputs $inst]
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    foreach net $path {
        set scan_clock_of($net) $port
    }
    return $port
}

# Second stage of a synchroniser: the one flop whose D follows the first stage's QN
proc scan_second_stage {flop} {
    set found {}
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || $inst eq $flop} {
                continue
            }
            if {[scan_is_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                }
            } elseif {[llength [scan_inputs $inst]] == 1} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan: synchroniser stage [$flop getName] feeds [llength $found] flops, one expected"
    }
    return [lindex $found 0]
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops by clock, each synchroniser's stages kept together as one unit. A first stage is known by the
# register name meta, which both synchroniser wrappers use, and its second stage must follow it directly so
# that its QN feeds nothing else.
set scan_flops {}
foreach inst [$scan_block getInsts] {
    if {[scan_is_flop $inst]} {
        lappend scan_flops $inst
    }
}
set scan_second {}
foreach flop $scan_flops {
    if {[regexp {\.meta(\M|_reg)} [$flop getName]]} {
        dict set scan_second $flop [scan_second_stage $flop]
    }
}
set scan_units {clk {} reg_clk {}}
foreach flop $scan_flops {
    if {$flop in [dict values $scan_second]} {
        continue
    }
    set clock [scan_clock_port [[$flop findITerm CLK] getNet]]
    if {$clock ni {clk reg_clk}} {
        error "scan: [$flop getName] is clocked from '$clock', not from clk or reg_clk"
    }
    set members [list $flop]
    if {[dict exists $scan_second $flop]} {
        set second [dict get $scan_second $flop]
        if {[scan_clock_port [[$second findITerm CLK] getNet]] ne $clock} {
            error "scan: the stages of synchroniser [$flop getName] have different clocks"
        }
        lappend members $second
    }
    dict lappend scan_units $clock [list {*}[scan_centre $flop] $members]
}

# Chain lengths: the clk flops split evenly over chains 0 to 14, the reg_clk chain no longer than the shortest
proc scan_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}
set scan_core_flops [scan_count [dict get $scan_units clk]]
set scan_register_flops [scan_count [dict get $scan_units reg_clk]]
set scan_core_chains [expr {$scan_chains - 1}]
set scan_shortest [expr {$scan_core_flops / $scan_core_chains}]
set scan_sizes {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    lappend scan_sizes [expr {$scan_shortest + ($chain < $scan_core_flops % $scan_core_chains)}]
}
if {$scan_register_flops > $scan_shortest || $scan_register_flops == 0} {
    error "scan: $scan_register_flops reg_clk flops against clk chains of $scan_shortest"
}

# Scan ports and their positions along the south edge
proc scan_port {name} {
    set bterm [$::scan_block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan: no port $name with a net"
    }
    return $bterm
}
proc scan_port_x {name} {
    set box [[scan_port $name] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# The clk flops go to vertical stripes, west to east, in the order of their chains' ports, so that no chain
# runs far from its pins. A synchroniser pair never straddles two stripes.
set scan_by_port {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    lappend scan_by_port [list $chain [expr {([scan_port_x "scan_in\[$chain\]"] + [scan_port_x "scan_out\[$chain\]"]) / 2}]]
}
set scan_stripe_chains [lmap pair [lsort -real -index 1 $scan_by_port] { lindex $pair 0 }]

set scan_sorted [lsort -integer -index 0 [dict get $scan_units clk]]
set scan_groups [dict create $scan_register_chain [dict get $scan_units reg_clk]]
set index 0
foreach chain $scan_stripe_chains {
    set size [lindex $scan_sizes $chain]
    set group {}
    set count 0
    while {$count < $size} {
        if {$size - $count == 1 && [llength [lindex $scan_sorted $index 2]] == 2} {
            set single $index
            while {[llength [lindex $scan_sorted $single 2]] != 1} {
                if {[incr single] >= [llength $scan_sorted]} {
                    error "scan: no single flop left to even out chain $chain"
                }
            }
            set unit [lindex $scan_sorted $single]
            lset scan_sorted $single [lindex $scan_sorted $index]
            lset scan_sorted $index $unit
        }
        set unit [lindex $scan_sorted $index]
        lappend group $unit
        incr count [llength [lindex $unit 2]]
        incr index
    }
    dict set scan_groups $chain $group
}

# Order within a region: up the west half and down the east half in bands of six rows, each band
# walked in the other direction from the one before, so both ends of the chain lie at the south edge.
set scan_band [expr {round(1.62 * [$scan_block getDbUnitsPerMicron])}]

proc scan_serpentine {units band} {
    set units [lsort -integer -index 0 $units]
    set half [expr {([llength $units] + 1) / 2}]
    set bottom [tcl::mathfunc::min {*}[lmap unit $units { lindex $unit 1 }]]
    set halves {}
    foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] {
        set keyed {}
        foreach unit $part {
            lassign $unit x y
            set row [expr {($y - $bottom) / $band}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
        }
        lappend halves [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $item 2 }]
    }
    concat [lindex $halves 0] [lreverse [lindex $halves 1]]
}

# Stitch: scan_in[k] to the first SI, each QN to the next SI, the last QN to the scan_out[k] port buffer.
# SDFH has only QN, so every flop inverts and a chain of odd length returns the complement.
set scan_report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set units [scan_serpentine [dict get $scan_groups $chain] $scan_band]
    if {[scan_port_x "scan_in\[$chain\]"] > [scan_port_x "scan_out\[$chain\]"]} {
        set units [lreverse $units]
    }
    set flops [concat {*}[lmap unit $units { lindex $unit 2 }]]

    set net [[scan_port "scan_in\[$chain\]"] getNet]
    set wire 0
    set previous [scan_port "scan_in\[$chain\]"]
    foreach flop $flops {
        set shift_in [$flop findITerm SI]
        $shift_in disconnect
        $shift_in connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $scan_block "scan_chain${chain}_[llength $scan_report]_[$flop getId]"]
            $output connect $net
        }
        set here [$flop getBBox]
        set there [$previous getBBox]
        incr wire [expr {abs([$here xMin] - [$there xMin]) + abs([$here yMin] - [$there yMin])}]
        set previous $flop
    }

    set port [scan_port "scan_out\[$chain\]"]
    set buffer [scan_driver [$port getNet]]
    if {$buffer eq "NULL" || [llength [scan_inputs [$buffer getInst]]] != 1} {
        error "scan: scan_out\[$chain\] is not driven by a port buffer"
    }
    set buffer_input [lindex [scan_inputs [$buffer getInst]] 0]
    $buffer_input disconnect
    $buffer_input connect $net
    set there [$port getBBox]
    set here [$previous getBBox]
    incr wire [expr {abs([$here xMin] - [$there xMin]) + abs([$here yMin] - [$there yMin])}]

    set clock [expr {$chain == $scan_register_chain ? "reg_clk" : "clk"}]
    set inverted [expr {([llength $flops] + [regexp {^(INV|CKINV)} [[[$buffer getInst] getMaster] getName]]) % 2}]
    lappend scan_report [list $chain $clock [llength $flops] $inverted \
        [expr {double($wire) / [$scan_block getDbUnitsPerMicron]}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Tie cells that only held the scan outputs low
foreach inst [$scan_block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                odb::dbNet_destroy [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
}

# Chain report, read by the shift simulation
set out [open $reports/scan_chains.txt w]
puts $out [format "%-5s %-7s %6s %8s %9s  %s  %s" chain clock flops inverted wire_um first_flop last_flop]
foreach row $scan_report {
    puts $out [format "%-5d %-7s %6d %8d %9.1f  %s  %s" {*}$row]
}
close $out
