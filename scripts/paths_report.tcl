# Worst paths, hold buffers and threshold mix of a routed database
source scripts/load_design.tcl
set session $::env(PATHS_SESSION)
set started [clock seconds]
set database $::env(PATHS_DB)
set work $::env(PATHS_WORK)

proc fail {message} {
    puts "paths_report FAIL $message"
    exit 1
}

proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        return $vt
    }
    return other
}

# Flattened names carry their unit up to the first dot. Cells that synthesis or the router put at the top have none.
proc unit_of {name} {
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

proc count_vt {masters} {
    set census {R 0 L 0 SL 0 other 0}
    foreach master $masters {
        dict incr census [vt_of $master]
    }
    return $census
}

if {[catch {load_design $database} block]} {
    fail $block
}

if {$session ne "summary"} {
    lassign [split $session _] check mode
    set corner [dict get {setup SS hold FF} $check]
    set spef $::env(PATHS_SPEF)/$corner.spef
    if {![file exists $spef]} {
        fail "$session: no parasitics $spef"
    }

    # Liberty of this corner only
    set libraries [dict get {setup SLOW_LIBS hold FAST_LIBS} $check]
    foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_physical $master]} {
            dict set masters [$master getName] 1
        }
    }
    set missing [lmap master [dict keys $masters] { expr {[llength [get_lib_cells -quiet */$master]] ? [continue] : $master }}]
    if {[llength $missing]} {
        fail "$session: no $corner timing model for [join [lrange $missing 0 9] {, }]"
    }

    # Parasitics and constraints
    # The budgets are measured from the clock arrival at the registers while the constraints are read, so the
    # parasitics come first. The constraints' set_load is timed only once the SPEF is read again.
    set sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
    set log $work/$session.read.log
    log_begin $log
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $spef
    log_end
    set_propagated_clock [all_clocks]

    # A net that the SPEF lacks or cannot join is a warning, and so is a constraint that matches nothing.
    # STA-1122 is the fast libraries' note on their XNOR and XOR arcs, as in the flow.
    set file [open $log]
    set warnings [lsearch -all -inline -regexp [split [read $file] "\n"] {WARNING|Warning|ERROR|Error}]
    close $file
    set warnings [lsearch -all -inline -not -regexp $warnings {STA-1122}]
    if {[llength $warnings]} {
        fail "$session: reading $spef and $sdc:\n[join [lrange $warnings 0 9] "\n"]"
    }

    # Drivers of nets without loads (unused adder carries, inputs and macro outputs) have no wire, so the
    # extraction leaves them out. Any other driver without parasitics stops the session.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "$session: no count of unannotated drivers in\n$annotation"
    }
    set lines [split $annotation "\n"]
    set first [lsearch -regexp $lines {Found \d+ unannotated drivers}]
    set loaded {}
    foreach line [lrange $lines $first+1 $first+$unannotated] {
        set name [string trim $line]
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            lappend loaded $name
            continue
        }
        # An output pin without a net comes back as NULL.
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "NULL"} {
            continue
        }
        if {$net eq ""
            || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] || $partial > 0} {
        fail "$session: [llength $loaded] loaded drivers without parasitics and $partial in part from $spef\
            ([join [lrange $loaded 0 4] {, }])"
    }

    # Worst path to each endpoint, over all path groups
    set wanted [expr {$check eq "setup" ? 200 : 10}]
    set ends [find_timing_paths -path_delay [dict get {setup max hold min} $check] \
        -group_path_count $wanted -endpoint_path_count 1 -sort_by_slack]
    set worst {}
    foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
            dict set worst $endpoint [list $slack $end]
        }
    }
    set ranked [lrange [lsort -real -index 0 [dict values $worst]] 0 $wanted-1]
    if {![llength $ranked]} {
        fail "$session: no timed paths"
    }

    # Cells of each path, launch and capture registers included
    set rows {}
    set on_paths {}
    foreach pair $ranked {
        lassign $pair slack end
        set cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port]} {
                set inst [$pin instance]
                dict set cells [get_full_name $inst] [get_property $inst ref_name]
            }
        }
        set on_paths [dict merge $on_paths $cells]
        set ends_named {}
        foreach side {startpoint endpoint} {
            set pin [get_property $end $side]
            set name [get_full_name $pin]
            lappend ends_named $name [expr {[get_property $pin is_port] ? "port" : [unit_of $name]}]
        }
        lappend rows [list $mode $slack {*}$ends_named [dict size $cells] [count_vt [dict values $cells]]]
    }

    set out [open $work/$session.paths w]
    puts $out [dict create session $session corner $corner spef $spef sdc $sdc paths [llength $ranked] \
        rows [lrange $rows 0 9] census [count_vt [dict values $on_paths]]]
    close $out
    puts [format "paths_report %s: worst %.1f ps at %s, %d paths, %d s" $session [lindex $rows 0 1] [lindex $rows 0 4] \
        [llength $ranked] [expr {[clock seconds] - $started}]]
    exit 0
}

# Results of the timing sessions
foreach name {setup_func hold_func hold_shift} {
    if {![file exists $work/$name.paths]} {
        fail "no result of session $name in $work"
    }
    set file [open $work/$name.paths]
    set result($name) [read $file]
    close $file
}

# Hold buffers
# The hold repair of the clock tree and routing stages names its buffers holdN. A buffer is scan shift when
# every load that it reaches, through further buffers and inverters, is the SI pin of a scan flop.
set hold_prefix hold

proc reached_loads {net} {
    global loads_of
    if {[info exists loads_of($net)]} {
        return $loads_of($net)
    }
    set loads_of($net) {}
    set loads {}
    foreach bterm [$net getBTerms] {
        lappend loads port
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[reached_loads [$output getNet]]
                }
            }
        } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads scan
        } else {
            lappend loads logic
        }
    }
    set loads_of($net) [lsort -unique $loads]
    return $loads_of($net)
}

set buffers {}
set mixed 0
set unloaded 0
set scan_inputs 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [$inst findITerm SI] ne "NULL"} {
        incr scan_inputs
    }
    if {![string match $hold_prefix* [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend loads {*}[reached_loads [$iterm getNet]]
        }
    }
    set class [expr {$loads eq "scan" ? "scan" : "functional"}]
    if {"scan" in $loads && [llength $loads] > 1} {
        incr mixed
    }
    if {![llength $loads]} {
        incr unloaded
    }
    dict update buffers $master counts {
        dict incr counts $class
    }
}
if {![dict size $buffers]} {
    fail "no hold buffers (instances named $hold_prefix*) in $database"
}
if {!$scan_inputs} {
    fail "no scan flops with an SI pin in $database"
}

# Whole design
set design_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_physical $master]} {
        lappend design_masters [$master getName]
    }
}

# Report
proc table {out header rows} {
    set widths [lmap title $header { string length $title }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set formats [lmap width $widths { string cat "%-" $width "s" }]
    puts $out [string trimright [format [join $formats "  "] {*}$header]]
    foreach row $rows {
        puts $out [string trimright [format [join $formats "  "] {*}$row]]
    }
    puts $out ""
}

proc path_rows {rows with_mode} {
    set rank 0
    lmap row $rows {
        lassign $row mode slack start start_unit end end_unit cells census
        set line [list [incr rank] [format %.1f $slack]]
        if {$with_mode} {
            lappend line $mode
        }
        concat $line [list $start_unit $start $end_unit $end $cells] [dict values $census]
    }
}

proc census_row {name census} {
    set cells [tcl::mathop::+ {*}[dict values $census]]
    set row [list $name $cells]
    foreach vt {R L SL} {
        lappend row [format "%d (%.1f%%)" [dict get $census $vt] [expr {100.0 * [dict get $census $vt] / $cells}]]
    }
    lappend row [dict get $census other]
}

set report $::env(PATHS_REPORT)
set out [open $report w]
puts $out "Worst paths and hold buffers of $::env(DESIGN)"
puts $out "Generated by scripts/paths_report.tcl from $database"
puts $out "with [dict get $result(setup_func) spef], [dict get $result(hold_func) spef]"
puts $out "and [dict get $result(setup_func) sdc], [dict get $result(hold_shift) sdc]."
puts $out "Slack in ps. A path's cells run from the launching register or macro to the capturing one."
puts $out ""

puts $out "Worst setup endpoints at SS, func"
puts $out ""
set path_header {rank slack start_unit startpoint end_unit endpoint cells RVT LVT SLVT other}
table $out $path_header [path_rows [dict get $result(setup_func) rows] 0]

# One row for each endpoint. An endpoint that is as short in both modes (SI arcs keep their hold check in
# func mode) is marked with both.
set hold {}
foreach name {hold_func hold_shift} {
    foreach row [dict get $result($name) rows] {
        set endpoint [lindex $row 4]
        if {[dict exists $hold $endpoint]} {
            set known [dict get $hold $endpoint]
            if {abs([lindex $known 1] - [lindex $row 1]) < 0.05} {
                dict set hold $endpoint [lreplace $known 0 0 "[lindex $known 0],[lindex $row 0]"]
                continue
            }
            if {[lindex $known 1] <= [lindex $row 1]} {
                continue
            }
        }
        dict set hold $endpoint $row
    }
}
set hold_rows [lrange [lsort -real -index 1 [dict values $hold]] 0 9]
puts $out "Worst hold endpoints at FF, func and shift"
puts $out ""
table $out [linsert $path_header 2 mode] [path_rows $hold_rows 1]

puts $out "Hold buffers (instances named $hold_prefix*)"
puts $out ""
set buffer_rows {}
set totals {scan 0 functional 0}
set vt_totals {}
foreach master [lsort [dict keys $buffers]] {
    set counts [dict merge {scan 0 functional 0} [dict get $buffers $master]]
    set vt [vt_of $master]
    lappend buffer_rows [list $master $vt [dict get $counts scan] [dict get $counts functional] \
        [expr {[dict get $counts scan] + [dict get $counts functional]}]]
    foreach class {scan functional} {
        dict incr totals $class [dict get $counts $class]
        dict incr vt_totals "$vt $class" [dict get $counts $class]
    }
}
foreach vt {R L SL other} {
    if {[dict exists $vt_totals "$vt scan"]} {
        set scan [dict get $vt_totals "$vt scan"]
        set functional [dict get $vt_totals "$vt functional"]
        lappend buffer_rows [list "all $vt" $vt $scan $functional [expr {$scan + $functional}]]
    }
}
lappend buffer_rows [list all - [dict get $totals scan] [dict get $totals functional] \
    [expr {[dict get $totals scan] + [dict get $totals functional]}]]
table $out {master vt scan_shift functional total} $buffer_rows
puts $out "Scan shift buffers reach only SI pins of scan flops. Of the functional ones, $mixed reach SI pins"
puts $out "and other loads, and $unloaded reach no load."
puts $out ""

puts $out "Threshold census"
puts $out ""
set paths [dict get $result(setup_func) paths]
table $out {cells_of count RVT LVT SLVT other} [list \
    [census_row "worst $paths setup paths, SS func" [dict get $result(setup_func) census]] \
    [census_row "whole design" [count_vt $design_masters]]]
puts $out "Cells on several paths count once. Fill, tap and decap cells are left out, and the macros are other."
close $out

puts [format "paths_report written to %s, %d s" $report [expr {[clock seconds] - $started}]]
