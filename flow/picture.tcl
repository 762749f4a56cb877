# Picture of the placed block from its DEF, without the supply nets
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set hidden {}
foreach control {Nets/Power Nets/Ground} {
    lappend hidden -display_option [list $control false]
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$hidden $::env(PICTURE)
