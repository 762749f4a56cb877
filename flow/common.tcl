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

proc load_stage {name} {
    read_db $::build/$name.odb
    read_timing_libraries
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

# A warning while the constraints are read (an object that matches nothing, an unknown option) stops the stage.
proc read_constraints {sdc} {
    set log $::reports/[file rootname [file tail $sdc]].read.log
    log_begin $log
    read_sdc $sdc
    log_end
    set file [open $log]
    set warnings [lsearch -all -inline -regexp [split [read $file] "\n"] {WARNING|Warning|ERROR|Error}]
    close $file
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
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}
