# Leakage target of the recovered database's sign-off, from the closed database: its leakage by class at TT, and the
# share of it that the setup slack at SS can pay for
source flow/common.tcl
source eco/vt_rules.tcl
set ::clock_tree_built 1

# Closed database in both modes at SS for slack, and in the functional mode at TT, sign-off's power corner, for leakage
read_db $::env(CLOSED_BUILD)/6_final.odb
define_corners slow typical
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(TT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner typical $lib
}
read_constraints $::env(SDC_FILE) func
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
read_constraints $::env(SHIFT_SDC_FILE) shift
set_scene slow
source $::env(SET_RC_TCL)
extract_wires leakage_target
report_power -scene typical > $reports/leakage_target.power.txt
set typical [sta::find_scene typical]

proc leakage {name} {
    lindex [sta::instance_power [get_cells $name] $::typical] 2
}

# Leakage of every cell at TT, by class
set classes {}
set free {}
set leakage_now {}
foreach cell [classify_cells] {
    lassign $cell name master vt reason
    set watts [leakage $name]
    dict set leakage_now $name $watts
    set class [expr {$reason eq "" ? "$vt free" : "$vt held"}]
    dict lappend classes $class $watts
    if {$reason eq ""} {
        dict set free $name $master
    }
}
set macros 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend classes macro [leakage [$inst getName]]
    } elseif {[$master getType] eq "CORE" && [vt_of [$master getName]] eq "R"} {
        dict lappend classes "R all" [leakage [$inst getName]]
    }
}
set total [lindex [sta::design_power $typical] 2]
set counted 0.0
foreach class [dict keys $classes] {
    set sum [tcl::mathop::+ 0.0 {*}[dict get $classes $class]]
    dict set class_sum $class $sum
    set counted [expr {$counted + $sum}]
}
dict set classes other {}
dict set class_sum other [expr {$total - $counted}]
set macro_leakage [dict get $class_sum macro]
set cell_leakage [expr {$total - $macro_leakage}]

# Free cells by their slack at SS
set slack_now {}
dict for {name master} $free {
    dict set slack_now $name [lindex [cell_timing $name] 0]
}
set bands {400 200 100 50 25 12 3 0 -1e9}
foreach band $bands {
    foreach vt {SL L} {
        dict set band_rows "$band $vt" 0
        dict set band_leakage "$band $vt" 0.0
    }
}
foreach {name slack} $slack_now {
    set vt [vt_of [dict get $free $name]]
    foreach band $bands {
        if {$slack >= $band} {
            dict incr band_rows "$band $vt"
            dict set band_leakage "$band $vt" [expr {[dict get $band_leakage "$band $vt"] + [dict get $leakage_now $name]}]
            break
        }
    }
}

# Every free cell at RVT, where each cell's slack is what its worst path keeps when every free cell on it is slower. A
# cell that still has the margin can take RVT whatever the others do, since every path through it then meets.
set leakage_rvt {}
dict for {name master} $free {
    swap_cell $name [vt_twin $master R]
}
set worst_all_rvt [worst_slack -max -scene slow]
set to_rvt {}
dict for {name master} $free {
    dict set leakage_rvt $name [leakage $name]
    if {[lindex [cell_timing $name] 0] >= $recover_setup_margin} {
        dict set to_rvt $name 1
    }
}

# The SLVT cells that RVT could not take, all at LVT beside those at RVT, and the LVT cells back as they were
set leakage_lvt {}
set to_lvt {}
dict for {name master} $free {
    if {![dict exists $to_rvt $name]} {
        swap_cell $name [expr {[vt_of $master] eq "SL" ? [vt_twin $master L] : $master}]
    }
}
dict for {name master} $free {
    if {![dict exists $to_rvt $name] && [vt_of $master] eq "SL"} {
        dict set leakage_lvt $name [leakage $name]
        if {[lindex [cell_timing $name] 0] >= $recover_setup_margin} {
            dict set to_lvt $name 1
        }
    }
}

# Estimate and the lowest reach
set saved 0.0
set all_rvt_saved 0.0
dict for {name master} $free {
    set now [dict get $leakage_now $name]
    set all_rvt_saved [expr {$all_rvt_saved + $now - [dict get $leakage_rvt $name]}]
    if {[dict exists $to_rvt $name]} {
        set saved [expr {$saved + $now - [dict get $leakage_rvt $name]}]
    } elseif {[dict exists $to_lvt $name]} {
        set saved [expr {$saved + $now - [dict get $leakage_lvt $name]}]
    }
}
set estimate [expr {$cell_leakage - $saved}]

# Sign-off's own figure for the closed database. Its leakage is state dependent on the workload's activity, so its
# cells leak somewhat more than in our report with default activity, and the ratio carries over to the estimate.
set file [open $::env(LEAKAGE_REFERENCE)]
set reference [read $file]
close $file
if {![regexp {"leakage_power_mw":\s*([-0-9.eE+]+)} $reference -> signoff_leakage]} {
    error "leakage_target: $::env(LEAKAGE_REFERENCE) gives no leakage_power_mw"
}
set ratio [expr {($signoff_leakage - 1e3 * $macro_leakage) / (1e3 * $cell_leakage)}]
set target [expr {ceil(1e6 * ($macro_leakage + $ratio * $estimate)) / 1e3}]

set out [open $reports/leakage_target.txt w]
puts $out "Leakage at TT of $::env(CLOSED_BUILD)/6_final.odb, from our power report with default activity (uW)"
puts $out [format "  %-10s %7s %10s" class cells leakage]
foreach class [lsort [dict keys $class_sum]] {
    puts $out [format "  %-10s %7d %10.1f" $class [llength [dict get $classes $class]] [expr {1e6 * [dict get $class_sum $class]}]]
}
puts $out [format "  %-10s %7s %10.1f" total "" [expr {1e6 * $total}]]
puts $out ""
puts $out "Free cells by setup slack at SS (ps), with their leakage at TT (uW)"
puts $out [format "  %-8s %7s %10s %7s %10s" slack SLVT leakage LVT leakage]
foreach band $bands {
    set row [format "  %-8s" [expr {$band < -1e8 ? "below 0" : ">= $band"}]]
    foreach vt {SL L} {
        append row [format " %7d %10.1f" [dict get $band_rows "$band $vt"] [expr {1e6 * [dict get $band_leakage "$band $vt"]}]]
    }
    puts $out $row
}
puts $out ""
puts $out [format "Every free cell at RVT: worst setup slack %.1f ps at SS; %d of %d free cells keep %.0f ps through every path" \
    $worst_all_rvt [dict size $to_rvt] [dict size $free] $recover_setup_margin]
puts $out [format "The other SLVT cells at LVT beside them: %d of %d keep %.0f ps" [dict size $to_lvt] [dict size $leakage_lvt] $recover_setup_margin]
puts $out [format "Cells at TT: %.1f uW now, %.1f uW with those cells moved (estimate), %.1f uW with every free cell at RVT (floor)" \
    [expr {1e6 * $cell_leakage}] [expr {1e6 * $estimate}] [expr {1e6 * ($cell_leakage - $all_rvt_saved)}]]
puts $out [format "Sign-off's leakage_power_mw of the closed database is %.4f, so its cells leak %.3f times our figure" $signoff_leakage $ratio]
puts $out [format "Target: %.1f uW of macros + %.3f x %.1f uW of cells = %.4f mW, so leakage_power_mw max = %.3f" \
    [expr {1e6 * $macro_leakage}] $ratio [expr {1e6 * $estimate}] [expr {1e3 * ($macro_leakage + $ratio * $estimate)}] $target]
close $out
