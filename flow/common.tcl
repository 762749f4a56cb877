# Procedures shared by the layout stages

source flow/settings.tcl

set design $::env(DESIGN)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_timing_libraries
}

# Cell libraries first, since the first sets the units
proc read_timing_libraries {} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# Both modes at the slow and the fast corner, with the SRAM views in both.
# The functional scenes are slow and fast, the shift scenes shift_slow and shift_fast.
proc load_stage_scenes {name} {
    read_db $::build/$name.odb
    define_corners slow fast
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
    read_constraints $::env(SDC_FILE) func
    # The shift scenes come before their constraints, which behind a tree measure the clock in every scene.
    set_mode shift
    define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
    define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
    read_constraints $::env(SHIFT_SDC_FILE) shift
    set_scene slow
}

proc read_mode_constraints {} {
    read_constraints $::env(SDC_FILE) func
    read_constraints $::env(SHIFT_SDC_FILE) shift
}

proc load_stage {name} {
    read_db $::build/$name.odb
    read_timing_libraries
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

# A warning while the constraints are read (an object that matches nothing, an unknown option) stops the stage.
proc read_constraints {sdc {mode ""}} {
    set log $::reports/[file rootname [file tail $sdc]].read.log
    log_begin $log
    if {$mode eq ""} {
        read_sdc $sdc
    } else {
        read_sdc -mode $mode $sdc
    }
    log_end
    set file [open $log]
    set warnings [lsearch -all -inline -regexp [split [read $file] "\n"] {WARNING|Warning|ERROR|Error}]
    close $file
    # With two corners a mode has two scenes, which the timer notes as a warning (STA-1556). Behind a tree the
    # port budgets time the design while they are read, and the fast libraries' notes on XNOR and XOR arcs
    # (STA-1122) then land in this log too.
    set warnings [lsearch -all -inline -not -regexp $warnings {STA-1556|STA-1122}]
    if {[llength $warnings]} {
        error "constraints $sdc: [join $warnings "\n"]"
    }
}

# Unconstrained endpoints and untimed inputs stop the stage, unless a set_max_delay bounds their paths.
proc check_constraints {stage} {
    set report $::reports/$stage.check_setup.txt
    check_setup -verbose > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set faults {}
    set kind ""
    foreach line $lines {
        if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> - kind]} {
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $kind eq ""} {
            continue
        }
        set object [get_ports -quiet $name]
        if {$object eq ""} {
            set object [get_pins -quiet $name]
        }
        set way [expr {[string match "*input*" $kind] ? "-from" : "-to"}]
        if {$object eq "" || [catch {find_timing_paths $way $object} paths] || [llength $paths] == 0} {
            lappend faults "$kind: $name"
        }
    }
    if {[llength $faults]} {
        error "check_setup: [join [lrange $faults 0 19] "\n"]"
    }
}

# Hooks hold the steps that only one router has; the flow runs without them.
proc has_hook {name} {
    expr {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]}
}

proc run_hook {name} {
    if {[has_hook $name]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# Extracted wires for the timer, through a SPEF unless the router has its own way
proc extract_wires {stage} {
    if {[has_hook extract_wires]} {
        run_hook extract_wires
    } else {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::reports/$stage.spef
        read_spef $::reports/$stage.spef
    }
}

# Worst setup and hold slack of each scene, the totals over all, and the clocks
proc report_scenes {stage} {
    set out [open $::reports/$stage.scenes.txt w]
    puts $out [format "%-12s %12s %12s" scene setup_wns hold_wns]
    foreach scene {slow fast shift_slow shift_fast} {
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths -scene $scene -path_delay $side -group_path_count 1 -sort_by_slack]
            lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        }
        puts $out [format "%-12s %12s %12s" $scene {*}$slacks]
    }
    close $out
    report_tns >> $::reports/$stage.scenes.txt
    report_tns -min >> $::reports/$stage.scenes.txt
    foreach scene {slow fast} {
        report_clock_latency -scenes $scene -digits 1 >> $::reports/$stage.clocks.txt
        report_clock_skew -scenes $scene -digits 1 >> $::reports/$stage.clocks.txt
    }
}

# Cells by threshold voltage, and of the clock network alone
proc report_census {stage} {
    set census {}
    set clock_census {}
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            continue
        }
        dict incr census $vt
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }] 0]
        if {$output ne "" && $output ne "NULL" && [$output getSigType] eq "CLOCK"} {
            dict incr clock_census $vt
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $census]]
    set out [open $::reports/$stage.vt.txt w]
    puts $out [format "cells %d, area %.1f um2" $cells $area]
    foreach vt {R L SL} {
        set count [expr {[dict exists $census $vt] ? [dict get $census $vt] : 0}]
        set clock_count [expr {[dict exists $clock_census $vt] ? [dict get $clock_census $vt] : 0}]
        puts $out [format "%-3s %8d cells %5.1f%%, %5d on clock nets" $vt $count [expr {100.0 * $count / $cells}] $clock_count]
    }
    close $out
}
