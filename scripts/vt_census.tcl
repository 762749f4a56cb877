# Cells of a netlist or layout by threshold voltage
source scripts/load_design.tcl
set design_path $::env(CHECK_DB)
set most_slvt 35.0
set least_rvt 30.0

if {[catch {load_design $design_path} block]} {
    puts "vt_census FAIL $block"
    exit 1
}

set census {R 0 L 0 SL 0}
set other 0
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
        continue
    }

    # Cells that the flow adds at the top (ports, clock tree, repairs) count under "top"
    set unit top
    regexp {^(u_[A-Za-z0-9_]+)[./]} [$inst getName] -> unit
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr census $vt
        dict incr units "$unit $vt"
    } else {
        incr other
    }
}
set cells [expr {[tcl::mathop::+ {*}[dict values $census]] + $other}]
if {$cells == 0} {
    puts "vt_census FAIL no logic cells in $design_path"
    exit 1
}

foreach {vt name} {R RVT L LVT SL SLVT} {
    set share($name) [expr {100.0 * [dict get $census $vt] / $cells}]
    puts [format "%-5s %7d cells %5.1f%%" $name [dict get $census $vt] $share($name)]
}
if {$other} {
    puts [format "%-5s %7d cells" other $other]
}
foreach unit [lsort -unique [lmap key [dict keys $units] { lindex $key 0 }]] {
    set row [format "unit %-15s" $unit]
    foreach vt {R L SL} {
        set count [expr {[dict exists $units "$unit $vt"] ? [dict get $units "$unit $vt"] : 0}]
        append row [format " %3sVT %6d" $vt $count]
    }
    puts $row
}

set misses {}
if {$share(SLVT) > $most_slvt} {
    lappend misses [format "SLVT over %.0f%%" $most_slvt]
}
if {$share(RVT) < $least_rvt} {
    lappend misses [format "RVT under %.0f%%" $least_rvt]
}
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
puts [format "vt_census %s %d cells, RVT %.1f%% (at least %.0f), LVT %.1f%%, SLVT %.1f%% (at most %.0f)%s in %s" \
    $verdict $cells $share(RVT) $least_rvt $share(LVT) $share(SLVT) $most_slvt \
    [expr {[llength $misses] ? ", [join $misses {, }]" : ""}] $design_path]
exit [expr {[llength $misses] != 0}]
