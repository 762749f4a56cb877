# Outline and utilisation of one database: cells and macros over the core, with fill, decap and taps left out
source scripts/load_design.tcl

if {[catch {load_design $::env(CHECK_DB)} block]} {
    puts "utilization FAIL $block"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_physical $master]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "outline %s core %.3f %.3f utilisation %.2f" \
    [join [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ,] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {100.0 * $area * $dbu * $dbu / (double([$core dx]) * [$core dy])}]]
