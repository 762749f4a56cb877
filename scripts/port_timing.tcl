# Port budgets against the hand-off timing models, one session a step and corner
set design $::env(DESIGN)
set step $::env(PORT_TIMING_STEP)
set corner $::env(PORT_TIMING_CORNER)
set view $::env(PORT_TIMING_VIEW)
set sdc $::env(PORT_TIMING_SDC)
set work $::env(PORT_TIMING_WORK)
file mkdir $work

proc fail {message} {
    puts "port_timing FAIL [string trim "$::step $::corner"]: $message"
    exit 1
}

# Interfaces: clock, budget in the constraints, ports
set interfaces {
    refill clk     refill_budget   {refill_valid refill_ready refill_data[*]}
    cmd    clk     command_budget  {cmd_valid cmd_ready cmd_data[*]}
    src    clk     source_budget   {src_valid src_ready src_data[*]}
    res    clk     result_budget   {res_valid res_ready res_data[*]}
    reg    reg_clk register_budget {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
}

# Mean clock arrival at the registers, from the netlist and this corner's SPEF
# The constraints measure it while they are read, as sign-off does, so the parasitics come first.
if {$step eq "arrival"} {
    if {[catch {
        foreach lib $::env(PORT_TIMING_LIBS) {
            read_liberty $lib
        }
        read_verilog $view.v
        link_design $design
        read_spef ${view}_$corner.spef
        set ::clock_tree_built 1
        read_sdc $sdc
    } message]} {
        fail $message
    }
    set_propagated_clock [all_clocks]
    set out [open $work/arrival_$corner.txt w]
    foreach clock {clk reg_clk} {
        set mean [mean_clock_arrival $clock]
        if {$mean <= 0} {
            fail "no clock tree on $clock"
        }
        puts $out [format "%s %.1f" $clock $mean]
    }
    close $out
    exit
}

# Worst setup and hold of each interface, from this corner's model in a top of its own
if {$step eq "model"} {
    if {[catch {
        set file [open $work/arrival_$corner.txt]
        set means [read $file]
        close $file
        set file [open $sdc]
        set constraints [read $file]
        close $file
    } message]} {
        fail $message
    }
    set budgets {}
    foreach name {core_period register_period refill_budget command_budget source_budget result_budget register_budget} {
        if {![regexp -line "^set $name (\[0-9.\]+)\$" $constraints -> value]} {
            fail "no $name in $sdc"
        }
        dict set budgets $name $value
    }
    # The level's own period, which the functional SDC takes in place of its default
    if {[info exists ::env(CORE_PERIOD_PS)]} {
        dict set budgets core_period $::env(CORE_PERIOD_PS)
    }

    # Top with the ports of the netlist view
    set file [open $view.v]
    set header {}
    while {[gets $file line] >= 0 && ![regexp {^\s*wire\s} $line]} {
        append header $line "\n"
    }
    close $file
    set names [lmap {- name} [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;} $header] {set name}]
    if {![llength $names]} {
        fail "no ports in $view.v"
    }
    set top [regsub "module $design " $header "module ${design}_top "]
    append top "  $design u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);\nendmodule\n"
    set file [open $work/top_$corner.v w]
    puts -nonewline $file $top
    close $file

    if {[catch {
        foreach lib $::env(PORT_TIMING_LIBS) {
            read_liberty $lib
        }
        read_liberty ${view}_$corner.lib
        read_verilog $work/top_$corner.v
        link_design ${design}_top
    } message]} {
        fail $message
    }
    if {[llength [get_lib_cells -quiet */$design]] != 1} {
        fail "no cell $design in ${view}_$corner.lib"
    }
    set_cmd_units -time ps -capacitance fF

    # Clocks
    create_clock -name clk -period [dict get $budgets core_period] [get_ports clk]
    create_clock -name reg_clk -period [dict get $budgets register_period] [get_ports reg_clk]
    set_propagated_clock [all_clocks]
    set_clock_groups -asynchronous -group clk -group reg_clk
    set_clock_uncertainty -setup 27 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]

    # Port drivers and loads
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 5 [all_outputs]

    # Budgets from the mean arrival
    # Port delays of a propagated clock count from its edge at the clock port, so the mean is added to them.
    foreach {interface clock budget ports} $interfaces {
        set mean [lindex [regexp -inline -line "^$clock (\\S+)\$" $means] 1]
        if {$mean eq ""} {
            fail "no mean arrival of $clock in $work/arrival_$corner.txt"
        }
        set delay [dict get $budgets $budget]
        foreach port $ports {
            if {![llength [get_ports -quiet $port]]} {
                fail "$interface has no port $port"
            }
        }
        set inputs [get_ports $ports -filter "direction == input"]
        set outputs [get_ports $ports -filter "direction == output"]
        set_input_delay -max [expr {$mean + $delay}] -clock $clock $inputs
        set_input_delay -min $mean -clock $clock $inputs
        set_output_delay -max [expr {$delay - $mean}] -clock $clock $outputs
        set_output_delay -min [expr {-$mean}] -clock $clock $outputs
    }

    # Worst slack over both directions of each interface
    set out [open $work/model_$corner.txt w]
    foreach {interface clock budget ports} $interfaces {
        set row [list $interface $clock [dict get $budgets $budget]]
        foreach delay {max min} {
            set slacks {}
            foreach {direction side} {input -from output -to} {
                set group [get_ports $ports -filter "direction == $direction"]
                if {![llength $group]} {
                    continue
                }
                foreach path [find_timing_paths $side $group -path_delay $delay -group_path_count 1 -sort_by_slack] {
                    lappend slacks [get_property $path slack]
                }
            }
            if {![llength $slacks]} {
                fail "no [dict get {max setup min hold} $delay] path through $interface"
            }
            lappend row [format %.1f [tcl::mathfunc::min {*}$slacks]]
        }
        puts $out $row
    }
    close $out
    report_checks -path_delay min_max -group_path_count 5 -digits 1 > $work/paths_$corner.txt
    exit
}

# Setup at SS and hold at FF, one line an interface
if {$step eq "summary"} {
    foreach check {setup hold} side {SS FF} {
        if {[catch {
            set file [open $work/model_$side.txt]
            set rows($check) [split [string trim [read $file]] "\n"]
            close $file
            set file [open $work/arrival_$side.txt]
            set arrival($side) [string map {"\n" ", "} [string trim [read $file]]]
            close $file
        } message]} {
            fail $message
        }
    }
    set faults {}
    foreach {interface clock budget ports} $interfaces {
        set setup [lsearch -inline -index 0 $rows(setup) $interface]
        set hold [lsearch -inline -index 0 $rows(hold) $interface]
        if {$setup eq "" || $hold eq ""} {
            lappend faults "no result for $interface"
            continue
        }
        lassign $setup - - budget setup
        set hold [lindex $hold 4]
        puts [format "port_timing %-6s %-7s budget %4s ps, setup at SS %6s ps, hold at FF %5s ps" $interface $clock $budget $setup $hold]
        if {$setup < 0 || $hold < 0} {
            lappend faults "$interface below 0"
        }
    }
    if {[llength $faults]} {
        fail [join $faults {, }]
    }
    puts "port_timing PASS [llength $rows(setup)] interfaces, mean arrival at SS $arrival(SS) ps, at FF $arrival(FF) ps"
    exit
}

fail "unknown step $step"
