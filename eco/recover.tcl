# Leakage recovery of niltava_me on the closed, routed database: logic cells move toward RVT where their paths allow it.
# The three flavours share footprint and pins, so a swap moves nothing and leaves every wire as it is.
source flow/common.tcl
source eco/vt_rules.tcl
set ::clock_tree_built 1

# Closed database in both modes at SS and FF, read from its own build and reported into ours
set closed_build $::env(CLOSED_BUILD)
set ::build $closed_build
load_stage_scenes 6_final
set ::build $::env(FLOW_BUILD)
source $::env(SET_RC_TCL)
extract_wires recover_before
set block [ord::get_db_block]
set started [clock seconds]

# Before any swap
report_scenes recover_before
report_census recover_before
report_power -scene slow > $reports/recover_before.power.txt
set leakage_before [lindex [sta::design_power [sta::find_scene slow]] 2]

# Cells left alone, and those that may move
set free {}
set held {}
foreach cell [classify_cells] {
    lassign $cell name master vt reason
    if {$reason eq ""} {
        dict set free $name $master
    } else {
        dict incr held "$vt $reason"
    }
}
set out [open $reports/recover.held.txt w]
puts $out [format "%-6s %-14s %7s" vt reason cells]
foreach key [lsort [dict keys $held]] {
    puts $out [format "%-6s %-14s %7d" {*}$key [dict get $held $key]]
}
puts $out [format "%-6s %-14s %7d" any free [dict size $free]]
close $out

# Endpoints under a margin before the recovery, with their slack. A swap may take none of them lower.
proc short_endpoints {side margin} {
    set short {}
    foreach scene {slow fast shift_slow shift_fast} {
        foreach path [find_timing_paths -scene $scene -path_delay $side -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $short $endpoint] || $slack < [dict get $short $endpoint]} {
                dict set short $endpoint $slack
            }
        }
    }
    return $short
}
set setup_floor [short_endpoints max $recover_setup_margin]
set hold_floor [short_endpoints min $recover_hold_margin]
set slew_floor [expr {min($recover_slew_margin, [sta::max_slew_check_slack_limit])}]
set capacitance_floor [expr {min($recover_slew_margin, [sta::max_capacitance_check_slack_limit])}]

# Paths that end under the margin, or under their slack before the recovery where that was lower, each with its shortfall
proc timing_faults {side margin floor} {
    set faults {}
    foreach scene {slow fast shift_slow shift_fast} {
        foreach path [find_timing_paths -scene $scene -path_delay $side -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $path endpoint]]
            set least $margin
            if {[dict exists $floor $endpoint]} {
                set least [expr {min($margin, [dict get $floor $endpoint])}]
            }
            set shortfall [expr {$least - [get_property $path slack]}]
            if {$shortfall > 0.01} {
                lappend faults [list $path $shortfall]
            }
        }
    }
    return $faults
}

# Pins whose slew or load comes under its floor, from the timer's own report of the worst ones
proc limit_faults {} {
    if {[sta::max_slew_check_slack_limit] >= $::slew_floor && [sta::max_capacitance_check_slack_limit] >= $::capacitance_floor} {
        return {}
    }
    set report $::reports/recover.limits.txt
    report_check_types -max_slew -max_capacitance -max_count 1000 -digits 3 > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set pins {}
    set floor $::slew_floor
    foreach line $lines {
        if {$line eq "max capacitance"} {
            set floor $::capacitance_floor
        } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]
                && $slack < $floor * $limit} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "recover: a slew or load is under its floor, but $report names no such pin"
    }
    return $pins
}

# Database names of the cells of some pins, ports left out
proc pin_cells {pins} {
    set cells {}
    foreach pin $pins {
        set inst [get_property $pin instance]
        if {$inst ne "" && [get_full_name $inst] ne ""} {
            lappend cells [db_name $inst]
        }
    }
    return $cells
}

proc path_pins {path} {
    lmap point [get_property $path points] { get_property $point pin }
}

proc in_round {names round} {
    lsort -unique [lmap name $names { expr {[dict exists $round $name] ? $name : [continue]} }]
}

# Hold falls where the capturing register changed, or where a lighter load sped up a net of the path
proc hold_culprits {path round} {
    set pins [path_pins $path]
    foreach pin $pins {
        if {[get_property $pin direction] eq "output"} {
            lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]
        }
    }
    in_round [pin_cells $pins] $round
}

# Wider search for a fault that its own path does not explain: the data cone of the endpoint, and the registers on the
# clock nets of both its registers, whose clock pins load those nets less once swapped
proc cone_culprits {path round} {
    set endpoint [get_property $path endpoint]
    set cells [lmap cell [get_fanin -to $endpoint -only_cells] { expr {[get_full_name $cell] ne "" ? [db_name $cell] : [continue]} }]
    foreach pin [list $endpoint [get_property $path startpoint]] {
        set register [get_property $pin instance]
        if {$register eq "" || [get_full_name $register] eq ""} {
            continue
        }
        foreach clock_pin [get_pins -of_objects $register] {
            if {[get_property $clock_pin is_register_clock]} {
                lappend cells {*}[pin_cells [get_pins -of_objects [get_nets -of_objects $clock_pin]]]
            }
        }
    }
    in_round $cells $round
}

# A slew or load under its floor comes from the weaker driver of its net, or through the driver's input from a cell
# before it
proc limit_culprits {pins levels round} {
    set cells {}
    foreach pin $pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter "direction == output"] {
            foreach cell [get_fanin -to $driver -only_cells -levels $levels] {
                if {[get_full_name $cell] ne ""} {
                    lappend cells [db_name $cell]
                }
            }
        }
    }
    in_round $cells $round
}

# Swaps a block of cells to a flavour and keeps them if setup still meets its floors at SS. Only the functional
# scene is timed here, since shift has ten times the period, and only its worst slack unless that is under the margin.
# The end of the round looks at every scene.
proc try_swaps {cells target} {
    foreach name $cells {
        swap_cell $name [vt_twin [dict get $::free $name] $target]
    }
    set meets 1
    if {[worst_slack -max -scene slow] < $::recover_setup_margin} {
        set meets [expr {[dict size $::setup_floor] && ![llength [timing_faults max $::recover_setup_margin $::setup_floor]]}]
    }
    if {!$meets} {
        foreach name $cells {
            swap_cell $name [dict get $::free $name]
        }
    }
    return $meets
}

# Phases and rounds. The SLVT cells go first, since they leak about twelve times as much as LVT at TT: to RVT, then
# those that RVT could not take to LVT, and last the LVT cells to RVT. Each round takes the cells of its phase with at
# least its slack at SS, the most first, and tries them in blocks. A block that passes doubles the next one, and one
# that fails is tried again in smaller blocks down to single cells, so each cell is judged as if alone and in order.
# After each round, hold in every scene and slew and load are checked, and the swaps behind a fault are undone:
# first those on its path and nets, then those in its cone and on the clock nets of its registers, at last the whole
# round. A cell that was refused or undone is not tried again in the same phase.
#
# A cell whose slack at the start of the round cannot take the least growth of its own delay is refused untried. In a
# sample of 1,200 to 1,500 cells on the 300 worst paths at SS, 19 in 20 cells grew by at least 49% from SLVT to RVT,
# 16% from SLVT to LVT and 23% from LVT to RVT. LVT cells with less than 50 ps of slack stay, because each would
# save only about 1 nW at TT, and most of them would cost a timing update each only to be refused.
set phases [list \
    SL R 0.45 $recover_setup_margin \
    SL L 0.15 $recover_setup_margin \
    L R 0.20 50]
set swaps {}
set log [open $reports/recover.rounds.txt w]
puts $log [format "%-9s %6s %7s %7s %7s %7s %7s %7s %10s %10s %6s" phase slack tried kept refused untried undone updates setup_wns hold_wns time_s]
foreach {from target growth least_slack} $phases {
    set phase "$from to $target"
    set remaining {}
    dict for {name master} $free {
        if {[vt_of [[[$block findInst $name] getMaster] getName]] eq $from && [vt_of $master] eq $from} {
            lappend remaining $name
        }
    }
    foreach threshold [list 400 200 100 50 25 12 $recover_setup_margin] {
        if {$threshold < $least_slack} {
            break
        }
        set round_start [clock seconds]
        set slacks {}
        set untried {}
        foreach name $remaining {
            lassign [cell_timing $name] slack delay
            if {$slack < $threshold} {
                continue
            }
            if {$slack - $recover_setup_margin < $growth * $delay} {
                lappend untried $name
            } else {
                dict set slacks $name $slack
            }
        }
        set queue [dict keys [lsort -stride 2 -index 1 -real -decreasing $slacks]]
        set round {}
        set refused {}
        set updates 0
        set size 16
        while {[llength $queue]} {
            set cells [lrange $queue 0 [expr {$size - 1}]]
            incr updates
            if {[try_swaps $cells $target]} {
                foreach name $cells {
                    dict set round $name [dict get $free $name]
                }
                set queue [lrange $queue $size end]
                set size [expr {min(2 * $size, 256)}]
            } elseif {$size == 1} {
                lappend refused [lindex $queue 0]
                set queue [lrange $queue 1 end]
            } else {
                set size [expr {max($size / 4, 1)}]
            }
        }

        # Hold in every scene, slew and load, on the swaps of this round. Setup is looked at again, because an undone
        # swap loads its driver more.
        set undone {}
        set level 0
        set passes 0
        while {1} {
            set setup_faults [timing_faults max $recover_setup_margin $setup_floor]
            set hold_faults [timing_faults min $recover_hold_margin $hold_floor]
            set limit_pins [limit_faults]
            if {![llength $setup_faults] && ![llength $hold_faults] && ![llength $limit_pins]} {
                break
            }
            if {![dict size $round]} {
                error [format "recover: %d setup, %d hold and %d slew or load faults remain with every swap of the round undone" \
                    [llength $setup_faults] [llength $hold_faults] [llength $limit_pins]]
            }
            puts [format "recover: %s, %.0f ps round, level %d: %d setup, %d hold and %d slew or load faults" \
                $phase $threshold $level [llength $setup_faults] [llength $hold_faults] [llength $limit_pins]]
            foreach fault [lrange [concat $setup_faults $hold_faults] 0 2] {
                lassign $fault path shortfall
                puts [format "    %s to %s short by %.2f ps" [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]] $shortfall]
            }
            foreach pin [lrange $limit_pins 0 2] {
                puts "    $pin"
            }
            set culprits {}
            if {$level < 2} {
                foreach fault $setup_faults {
                    lappend culprits {*}[in_round [pin_cells [path_pins [lindex $fault 0]]] $round]
                }
                foreach fault $hold_faults {
                    lappend culprits {*}[hold_culprits [lindex $fault 0] $round]
                }
                lappend culprits {*}[limit_culprits $limit_pins [expr {$level == 0 ? 1 : 3}] $round]
            }
            if {$level == 1} {
                foreach fault [concat $setup_faults $hold_faults] {
                    lappend culprits {*}[cone_culprits [lindex $fault 0] $round]
                }
            }
            if {$level == 2} {
                set culprits [dict keys $round]
            }
            incr passes
            if {![llength $culprits] || $passes == 3} {
                incr level
                set passes 0
            }
            foreach name [lsort -unique $culprits] {
                swap_cell $name [dict get $round $name]
                dict unset round $name
                lappend undone $name
            }
        }

        dict for {name master} $round {
            dict set swaps $name [list $master [vt_twin $master $target] [dict get $slacks $name] $phase $threshold]
        }
        set settled $round
        foreach name [concat $refused $untried $undone] {
            dict set settled $name 1
        }
        set remaining [lmap name $remaining { expr {[dict exists $settled $name] ? [continue] : $name} }]
        puts $log [format "%-9s %6.0f %7d %7d %7d %7d %7d %7d %10.2f %10.2f %6d" $phase $threshold [dict size $slacks] \
            [dict size $round] [llength $refused] [llength $untried] [llength $undone] $updates [worst_slack -max] \
            [worst_slack -min] [expr {[clock seconds] - $round_start}]]
        flush $log
    }
}
close $log

# Last look at every floor, on the swaps as they stand
set setup_faults [timing_faults max $recover_setup_margin $setup_floor]
set hold_faults [timing_faults min $recover_hold_margin $hold_floor]
set slew_share [sta::max_slew_check_slack_limit]
set capacitance_share [sta::max_capacitance_check_slack_limit]
if {[llength $setup_faults] || [llength $hold_faults] || $slew_share < $slew_floor || $capacitance_share < $capacitance_floor} {
    error [format "recover: the recovered design misses a floor: %d setup and %d hold faults, slew %.3f and load %.3f of their limits to spare" \
        [llength $setup_faults] [llength $hold_faults] $slew_share $capacitance_share]
}

# Swapped cells
set out [open $reports/recover.swaps.tsv w]
puts $out "instance\tfrom\tto\tslack_ps\tphase\tround_slack_ps"
foreach name [lsort [dict keys $swaps]] {
    lassign [dict get $swaps $name] from to slack phase threshold
    puts $out [format "%s\t%s\t%s\t%.1f\t%s\t%.0f" $name $from $to $slack $phase $threshold]
}
close $out

# After the swaps
report_scenes recover
report_census recover
report_power -scene slow > $reports/recover.power.txt
set leakage_after [lindex [sta::design_power [sta::find_scene slow]] 2]
report_checks -scene slow -path_delay max -group_path_count $place_worst_paths -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/recover_timing.txt
report_checks -scene fast -path_delay min -group_path_count $place_worst_paths -endpoint_path_count 1 \
    -digits 1 >> $reports/recover_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $reports/recover_timing.txt

set moves {}
dict for {name swap} $swaps {
    dict incr moves "[vt_of [lindex $swap 0]] to [vt_of [lindex $swap 1]]"
}
set out [open $reports/recover.leakage.txt w]
puts $out [format "leakage at SS: %.4f mW before, %.4f mW after, %.1f%% less" [expr {1e3 * $leakage_before}] \
    [expr {1e3 * $leakage_after}] [expr {100.0 * (1.0 - $leakage_after / $leakage_before)}]]
puts $out [format "swaps: %d of %d free cells (%s), %d s" [dict size $swaps] [dict size $free] \
    [join [lmap {move count} $moves { format "%s %d" $move $count }] ", "] [expr {[clock seconds] - $started}]]
close $out

# Final views
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc -mode func $build/6_final.sdc

# The recovered DEF against the closed one, line by line. Only the masters of the swapped cells may differ:
# no cell moved, none was added or removed, and every net, pin and supply wire is as it was.
set closed_def [open $closed_build/6_final.def]
set recovered_def [open $build/6_final.def]
set section ""
set counts {}
set changed 0
set faults {}
set line_number 0
while {[gets $closed_def old] >= 0} {
    incr line_number
    if {[gets $recovered_def new] < 0} {
        lappend faults "the recovered DEF ends at line $line_number"
        break
    }
    if {[regexp {^([A-Z]+) (\d+) ;$} $old -> section count]} {
        dict set counts $section $count
    }
    if {$old eq $new} {
        continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s+- (\S+) (\S+) (.*)$} $old -> name from rest]
            && [regexp {^\s+- (\S+) (\S+) (.*)$} $new -> new_name to new_rest]
            && $name eq $new_name && $rest eq $new_rest
            && [dict exists $swaps $name] && [lindex [dict get $swaps $name] 1] eq $to} {
        incr changed
        continue
    }
    lappend faults "line $line_number in $section: $new"
    if {[llength $faults] >= 20} {
        break
    }
}
if {![llength $faults] && [gets $recovered_def extra] >= 0} {
    lappend faults "the recovered DEF goes on past line $line_number"
}
close $closed_def
close $recovered_def
if {$changed != [dict size $swaps]} {
    lappend faults "$changed masters differ from the closed DEF, against [dict size $swaps] swaps"
}
set out [open $reports/recover.unchanged.txt w]
if {[llength $faults]} {
    puts $out "recovered DEF differs from $closed_build/6_final.def beyond the swaps:\n[join $faults \n]"
    close $out
    error "recover: the recovered DEF differs from the closed one beyond the swaps, see $reports/recover.unchanged.txt"
}
puts $out [format "components %d, %d masters swapped, none moved, added or removed" [dict get $counts COMPONENTS] $changed]
foreach section {PINS SPECIALNETS NETS} {
    puts $out [format "%s %d, each as in %s" [string tolower $section] [dict get $counts $section] $closed_build/6_final.def]
}
puts $out "nets rerouted: none"
close $out
