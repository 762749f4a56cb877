# Scan flops in place of plain flops
source flow/common.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}

# Swap flops, keeping instance names and nets.
# Until the chains are stitched by location after placement, each SI takes its own flop's QN: a shared tie net
# of ten thousand loads would pull every flop toward one cell during placement.
set flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] {^DFFHQN}]
set swapped 0
foreach pair $flops {
    lassign $pair master_name inst
    regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name -> drive
    set twin [$db findMaster SDFH$drive]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    set shift_source [dict get $nets QN]
    if {$shift_source eq "NULL"} {
        set shift_source [dict get $nets D]
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $shift_source
    incr swapped
}

# Test enable of the clock gates that synthesis tied low
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set tied 1
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tied 0
            }
        }
    }
    if {!$tied} {
        error "scan: [$inst getName] has a test enable that is neither scan_en nor tied"
    }
    $enable disconnect
    $enable connect $scan_enable
    incr gates
}

# Tie cells left without a load
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

# Every flop is a scan flop on scan_en
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
        error "scan: [$inst getName] ($master_name) has no scan twin"
    }
    if {[string match SDF* $master_name] && [[$inst findITerm SE] getNet] ne $scan_enable} {
        error "scan: [$inst getName] has its SE off scan_en"
    }
}

set out [open $reports/2_2_scan.txt w]
puts $out "flops swapped to scan flops: $swapped"
puts $out "clock gates given scan_en: $gates"
puts $out "tie cells removed: $removed"
close $out

save_stage 2_2_scan
