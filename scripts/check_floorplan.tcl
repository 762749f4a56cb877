# Holds a saved floorplan or placement, and the flow's settings, to the floorplan targets
source flow/settings.tcl

# Targets of the specification for each level, and the least keep-outs that the SRAM pins need
# Utilisation counts taps too, so the floorplan may lie up to 2 points above the target, and for the released level
# also up to 2 below it. The compact level must reach its target. The fast grade lays out its own netlist on the
# released outline, and is held to the released targets.
set level $::env(LEVEL)
switch -- $level {
    niltava_me - niltava_me_fast { lassign {53.0 51.0 55.0} target_utilisation least_utilisation most_utilisation }
    niltava_me_compact { lassign {65.0 65.0 67.0} target_utilisation least_utilisation most_utilisation }
    default { error "check_floorplan: no targets for level $level" }
}
set target_aspect 1.6
set target_layers M1-M7
set least_halo 2.0
set least_channel 10.0

set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set checked 0

proc check {ok text} {
    incr ::checked
    if {!$ok} {
        lappend ::failures $text
    }
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc corners {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

proc overlaps {a b} {
    lassign $a a_left a_bottom a_right a_top
    lassign $b b_left b_bottom b_right b_top
    expr {$a_left < $b_right - 1e-3 && $b_left < $a_right - 1e-3 && $a_bottom < $b_top - 1e-3 && $b_bottom < $a_top - 1e-3}
}

proc near {a b {tolerance 0.3}} {
    expr {abs($a - $b) <= $tolerance}
}

# Settings
check [near [expr {100.0 * $floorplan_utilisation}] $target_utilisation 0.01] "setting floorplan_utilisation $floorplan_utilisation, target [expr {$target_utilisation / 100}]"
check [near $floorplan_aspect $target_aspect 0.001] "setting floorplan_aspect $floorplan_aspect, target $target_aspect"
check [expr {$floorplan_signal_layers eq $target_layers}] "setting floorplan_signal_layers $floorplan_signal_layers, target $target_layers"
check [expr {$floorplan_macro_halo >= $least_halo}] "setting floorplan_macro_halo $floorplan_macro_halo, at least $least_halo"
check [expr {$floorplan_channel >= $least_channel}] "setting floorplan_channel $floorplan_channel, at least $least_channel"

# Outline
lassign [corners [$block getDieArea]] die_left die_bottom die_right die_top
lassign [corners [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set aspect [expr {$core_width / $core_height}]
check [near $aspect $target_aspect 0.02] [format "core aspect %.3f, target %.2f" $aspect $target_aspect]

# Utilisation of cells, taps and macros over the core, held to the target at the floorplan
set cell_area 0.0
set macros {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        lappend flops $inst
    }
}
set utilisation [expr {100.0 * $cell_area / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
    check [expr {$utilisation >= $least_utilisation && $utilisation <= $most_utilisation}] \
        [format "utilisation %.1f%%, target %.0f%% to %.0f%%" $utilisation $least_utilisation $most_utilisation]
}

# SRAMs: maps at the northwest corner, window banks east of them, all flush with the north core edge
proc srams {master pattern} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found
}
set maps [srams fakeram_256x64 *u_map*]
set banks [srams fakeram_256x64 *u_win_bank*]
set source_buffers [srams fakeram7_128x64 *u_src*]
check [expr {[llength $macros] == 7 && [llength $maps] == 2 && [llength $banks] == 4 && [llength $source_buffers] == 1}] \
    "SRAMs: [llength $maps] map, [llength $banks] window, [llength $source_buffers] source, [llength $macros] in all"

set north [concat $maps $banks]
set boxes {}
foreach inst $macros {
    dict set boxes $inst [corners [$inst getBBox]]
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is not fixed in place"
}
foreach inst $north {
    lassign [dict get $boxes $inst] left bottom right top
    check [near $top $core_top] "[$inst getName] is not flush with the north core edge"
}
if {[llength $maps] == 2 && [llength $banks] == 4} {
    set map_right [lindex [dict get $boxes [lindex $maps 1]] 2]
    set bank_left [lindex [dict get $boxes [lindex $banks 0]] 0]
    check [expr {$map_right <= $bank_left}] "map SRAMs are not west of the window banks"
    check [expr {[lindex [dict get $boxes [lindex $maps 0]] 0] - $core_left <= $floorplan_channel + 0.5}] "map SRAMs are not at the northwest corner"
}

# Pin edges face open channels, and the north SRAMs stand back to back in pairs.
# The LEF pins are on the west edge, so R0 and MX face west, MY and R180 east.
proc pin_side {inst} {
    expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}
foreach inst $macros {
    lassign [dict get $boxes $inst] left bottom right top
    set side [pin_side $inst]
    if {$side eq "west"} {
        set channel [list [expr {$left - $floorplan_channel + 0.2}] $bottom $left $top]
    } else {
        set channel [list $right $bottom [expr {$right + $floorplan_channel - 0.2}] $top]
    }
    lassign $channel channel_left - channel_right
    check [expr {$channel_left >= $core_left - 1e-3 && $channel_right <= $core_right + 1e-3}] "[$inst getName]: pin edge faces the core boundary"
    foreach other $macros {
        if {$other ne $inst} {
            check [expr {![overlaps $channel [dict get $boxes $other]]}] "[$inst getName]: pin channel blocked by [$other getName]"
        }
    }
}
foreach inst $north {
    lassign [dict get $boxes $inst] left bottom right top
    set back [expr {[pin_side $inst] eq "west" ? $right : $left}]
    set partners 0
    foreach other $north {
        lassign [dict get $boxes $other] other_left - other_right
        if {$other ne $inst && [pin_side $other] ne [pin_side $inst] && ([near $back $other_left 0.06] || [near $back $other_right 0.06])} {
            incr partners
        }
    }
    check [expr {$partners == 1}] "[$inst getName] ([$inst getOrient]) does not stand back to back with a partner"
}
foreach inst $source_buffers {
    lassign [dict get $boxes $inst] left bottom right top
    check [near $left $core_left] "[$inst getName] is not on the west core edge"
    check [expr {[pin_side $inst] eq "east"}] "[$inst getName] ([$inst getOrient]) does not face the core"
    foreach map $maps {
        check [expr {$top <= [lindex [dict get $boxes $map] 1]}] "[$inst getName] is not below the map SRAMs"
    }
}

# Keep-outs: no row and no cell within the halo, and each channel held below full density
set halos {}
foreach inst $macros {
    lassign [dict get $boxes $inst] left bottom right top
    set halo $floorplan_macro_halo
    lappend halos [list $inst [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]]
}
foreach pair $halos {
    lassign $pair inst grown
    foreach row [$block getRows] {
        if {[overlaps $grown [corners [$row getBBox]]]} {
            check 0 "row [$row getName] lies within the halo of [$inst getName]"
            break
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [corners [$inst getBBox]]
    foreach pair $halos {
        if {[overlaps $box [lindex $pair 1]]} {
            check 0 "[$inst getName] stands in the halo of [[lindex $pair 0] getName]"
        }
    }
}
set partial {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $floorplan_channel_density} {
        lappend partial [corners [$blockage getBBox]]
    }
}
foreach inst $north {
    lassign [dict get $boxes $inst] left bottom right top
    set reach [expr {$floorplan_macro_halo + 1.5}]
    set edge [expr {[pin_side $inst] eq "west" ? $left - $reach : $right + $reach}]
    set held 0
    foreach box $partial {
        lassign $box box_left box_bottom box_right box_top
        if {$edge > $box_left && $edge < $box_right && $box_bottom <= $bottom + 0.5 && $box_top >= $top - 0.5} {
            set held 1
        }
    }
    check $held "[$inst getName]: its pin channel has no density limit"
}

# Pins by interface
proc pin_edge {box} {
    lassign $box left bottom right top
    if {[near $left $::die_left 0.05]} { return left }
    if {[near $right $::die_right 0.05]} { return right }
    if {[near $bottom $::die_bottom 0.05]} { return bottom }
    if {[near $top $::die_top 0.05]} { return top }
    return inside
}
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
if {[llength $banks] == 4} {
    set refill_left [lindex [dict get $boxes [lindex $banks 0]] 0]
    set refill_right [lindex [dict get $boxes [lindex $banks 3]] 2]
}
set signal_top [lindex [split $target_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        check 0 "port $name has no pin"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$shape getTechLayer]
    set box [corners $shape]
    lassign $box left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    set edge [pin_edge $box]
    check [expr {[$layer getRoutingLevel] <= $top_level}] "port $name on [$layer getName], above $signal_top"
    check [expr {($edge in {left right}) == ([$layer getDirection] eq "HORIZONTAL")}] "port $name on [$layer getName] runs across the $edge edge"
    switch -glob -- $name {
        refill_* { set ok [expr {$edge eq "top" && $x >= $refill_left && $x <= $refill_right}] ; set want "north, above the window banks" }
        cmd_* { set ok [expr {$edge eq "left" && $y >= $die_height / 2}] ; set want "west, upper half" }
        src_* { set ok [expr {$edge eq "left" && $y >= 0.25 * $die_height && $y <= 0.75 * $die_height}] ; set want "west, middle" }
        res_* { set ok [expr {$edge eq "right"}] ; set want "east" }
        scan_* { set ok [expr {$edge eq "bottom" && $x <= $die_width / 2}] ; set want "south, west half" }
        reg_* - clk - rst_n {
            set ok [expr {($edge eq "left" && $y <= 0.25 * $die_height) || ($edge eq "bottom" && $x <= 0.25 * $die_width)}]
            set want "southwest corner"
        }
        default { set ok 0 ; set want "a known interface" }
    }
    check $ok "port $name is on the $edge edge at ([format %.1f $x], [format %.1f $y]), wanted $want"
}

# Layers: signal routing set to the target range, and no supply wire above its top
lassign [split $target_layers -] signal_bottom
set bottom_level [[[ord::get_db_tech] findLayer $signal_bottom] getRoutingLevel]
check [expr {[$block getMinRoutingLayer] == $bottom_level && [$block getMaxRoutingLayer] == $top_level}] \
    "signal routing set to levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], target $target_layers"
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                check 0 "supply wire of [$net getName] on [$layer getName], above $signal_top"
                break
            }
        }
    }
}

# Scan targets
set scan_chains 16
set scan_register_chain 15

# What drives a net, behind buffers and inverters: an input port or an output pin, with the inversions on the way
proc trace_back {net} {
    set inverted 0
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $bterm $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName] kind]} {
            return [list $driver $inverted]
        }
        if {$kind in {INV CKINV}} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list "" $inverted]
}

# Clock port of a flop, through buffers, inverters and clock gates
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        lassign [trace_back $net] source
        if {$source eq ""} {
            return ""
        }
        if {[string match *dbBTerm $source]} {
            return [$source getName]
        }
        if {[[$source getMTerm] getName] ne "GCLK"} {
            return ""
        }
        set net [[[$source getInst] findITerm CLK] getNet]
    }
    return ""
}

proc is_flop {inst} {
    expr {[$inst findITerm SI] ne "NULL"}
}

# Every flop a scan flop with SE on scan_en
foreach inst $flops {
    set master [[$inst getMaster] getName]
    check [string match SDFH* $master] "[$inst getName] is $master, not a scan flop"
    if {[string match SDFH* $master]} {
        check [expr {[trace_back [[$inst findITerm SE] getNet]] eq [list [$block findBTerm scan_en] 0]}] "[$inst getName]: SE does not follow scan_en"
    }
}

# Chains, each traced back from scan_out[k] to scan_in[k]. Chains are stitched after global placement,
# so the floorplan has none.
set chain_lengths {}
set chain_of {}
if {$stage ne "floorplan"} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set out [$block findBTerm "scan_out\[$chain\]"]
        set in [$block findBTerm "scan_in\[$chain\]"]
        if {$out eq "NULL" || $in eq "NULL" || [$out getNet] eq "NULL"} {
            check 0 "chain $chain: no port scan_in\[$chain\] or scan_out\[$chain\]"
            continue
        }
        set members {}
        lassign [trace_back [$out getNet]] source
        while {1} {
            if {$source eq "" || [string match *dbBTerm $source]} {
                break
            }
            set flop [$source getInst]
            if {![is_flop $flop] || [[$source getMTerm] getName] ne "QN" || [dict exists $chain_of $flop]} {
                break
            }
            dict set chain_of $flop $chain
            set members [linsert $members 0 $flop]
            lassign [trace_back [[$flop findITerm SI] getNet]] source
        }
        set complete [expr {$source eq $in}]
        set where [expr {$source eq "" ? "nothing" : ([string match *dbBTerm $source] ? [$source getName] : "[[$source getInst] getName]/[[$source getMTerm] getName]")}]
        check $complete "chain $chain: [llength $members] flops from scan_out\[$chain\] back to $where, not to scan_in\[$chain\]"
        if {[llength $members] == 0} {
            continue
        }
        set last [lindex $members end]
        check [expr {![regexp {\.meta(\M|_reg)} [$last getName]]}] "chain $chain ends on synchroniser first stage [$last getName]"
        if {!$complete} {
            continue
        }
        dict set chain_lengths $chain [llength $members]

        set clocks [lsort -unique [lmap flop $members { clock_port $flop }]]
        set wanted [expr {$chain == $scan_register_chain ? "reg_clk" : "clk"}]
        check [expr {$clocks eq [list $wanted]}] "chain $chain: clocked by [join $clocks {, }], the shift constraints time it on $wanted"
    }

    # Lengths: clk chains within one flop of each other, the reg_clk chain no longer than the shortest
    set core_lengths {}
    dict for {chain length} $chain_lengths {
        if {$chain != $scan_register_chain} {
            lappend core_lengths $length
        }
    }
    if {[llength $core_lengths] && [dict exists $chain_lengths $scan_register_chain]} {
        set shortest [tcl::mathfunc::min {*}$core_lengths]
        set longest [tcl::mathfunc::max {*}$core_lengths]
        check [expr {$longest - $shortest <= 1}] "clk chains hold $shortest to $longest flops, more than one apart"
        set register_length [dict get $chain_lengths $scan_register_chain]
        check [expr {$register_length <= $shortest}] "reg_clk chain holds $register_length flops, the shortest clk chain $shortest"
    }

    # Every flop on exactly one chain
    set missing {}
    foreach flop $flops {
        if {![dict exists $chain_of $flop]} {
            lappend missing [$flop getName]
        }
    }
    check [expr {[llength $missing] == 0}] "[llength $missing] flops on no chain, such as [join [lrange $missing 0 2] {, }]"

    # A synchroniser's first stage, the register meta of both wrappers, feeds its second stage and nothing else
    foreach flop $flops {
        if {![regexp {\.meta(\M|_reg)} [$flop getName]]} {
            continue
        }
        set loads {}
        set nets [list [[$flop findITerm QN] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[llength [$net getBTerms]]} {
                lappend loads port
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || $inst eq $flop} {
                    continue
                }
                if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend nets [[$inst findITerm Y] getNet]
                } else {
                    lappend loads $inst
                }
            }
        }
        set loads [lsort -unique $loads]
        check [expr {[llength $loads] == 1 && [is_flop [lindex $loads 0]]}] "synchroniser first stage [$flop getName] feeds [llength $loads] loads, its second stage alone expected"
    }
}
set chain_summary [expr {[dict size $chain_lengths] ? ", [dict size $chain_lengths] scan chains of [join [lsort -unique -integer [dict values $chain_lengths]] {, }] flops" : ""}]

puts [format "check_floorplan %s %s: utilisation %.1f%%, core %.1f x %.1f um%s, %d checks, %d failed" \
    $level $stage $utilisation $core_width $core_height $chain_summary $checked [llength $failures]]
foreach failure [lrange $failures 0 40] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "check_floorplan: PASS"
