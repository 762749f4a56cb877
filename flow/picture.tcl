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
save_image -width 1600 {*}$hidden $::env(PICTURE)
