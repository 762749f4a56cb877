# Read-back of the hand-off constraints by the timer, with the netlist and one corner's SPEF
set design $::env(DESIGN)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set sdc $::env(HANDOFF_SDC)
set spef $::env(HANDOFF_SPEF)
set work $::env(HANDOFF_WORK)
file mkdir $work

proc fail {message} {
    puts "handoff_sdc FAIL $::corner $message"
    exit 1
}

foreach file [list $netlist $sdc $spef] {
    if {![file exists $file]} {
        fail "no file $file"
    }
}

# Read a step into its own log, which must hold no warning or error. The kit's libraries are read with
# errors alone counting, because the timer notes a few of their timing groups.
proc read_step {name script {faulty Warning|Error}} {
    set log $::work/${name}_$::corner.log
    log_begin $log
    set failed [catch {uplevel #0 $script} message]
    log_end
    if {$failed} {
        fail "$name: $message"
    }
    set file [open $log]
    set faults [lsearch -all -inline -regexp [split [read $file] "\n"] $faulty]
    close $file
    if {[llength $faults]} {
        fail "$name: [join [lrange $faults 0 4] {; }]"
    }
}

read_step libraries {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
} Error
read_step netlist {
    read_verilog $netlist
    link_design $design
}
read_step constraints {
    read_sdc $sdc
}
read_step parasitics {
    read_spef $spef
}

# Every net with a load has parasitics. Outputs that drive nothing have no wire to extract.
report_parasitic_annotation -report_unannotated > $work/annotation_$corner.txt
set file [open $work/annotation_$corner.txt]
set lines [split [read $file] "\n"]
close $file
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]} {
    fail "no annotation report"
}
set loaded {}
foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "unannotated driver $name is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    fail "[llength $loaded] loaded nets without parasitics, first [lrange $loaded 0 4]"
}

# Worst setup and hold
report_checks -path_delay max -digits 1 > $work/timing_$corner.txt
report_checks -path_delay min -digits 1 >> $work/timing_$corner.txt
report_tns -digits 1 >> $work/timing_$corner.txt
set slacks {}
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        fail "no $side path"
    }
    set path [lindex $paths 0]
    lappend slacks [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}
puts [format "handoff_sdc PASS %s worst setup %s ps at %s, worst hold %s ps at %s, %d unloaded drivers without parasitics" \
    $corner {*}$slacks $unannotated]
