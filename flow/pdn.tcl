# Power grid of niltava_me
source flow/common.tcl
load_stage 2_2_scan

# Supplies of every instance
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
# A level that sets pdn_m5_extra gets a second set of M5 straps between the first (the fast grade)
set straps [list M5 $pdn_m5 M6 $pdn_m6 M7 $pdn_m7]
if {[info exists pdn_m5_extra]} {
    lappend straps M5 $pdn_m5_extra
}
foreach {layer strap} $straps {
    add_pdn_stripe -grid core -layer $layer \
        -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the V6 spacing rule of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6_m7

# SRAM grid
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
    -halo [lrepeat 4 $floorplan_macro_halo]
add_pdn_stripe -grid sram -layer M5 \
    -width [dict get $pdn_macro_m5 width] -spacing [dict get $pdn_macro_m5 spacing] \
    -pitch [dict get $pdn_macro_m5 pitch] -offset [dict get $pdn_macro_m5 offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# No supply left open
set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open]} {
    error "power grid: [llength $open] supply pins on no net, such as [lrange $open 0 4]"
}
check_power_grid -net VDD -error_file $reports/2_3_pdn.VDD.rpt
check_power_grid -net VSS -error_file $reports/2_3_pdn.VSS.rpt

save_stage 2_3_pdn
