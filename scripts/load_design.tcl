# Reads a design for the project's checks: a database, a DEF or a netlist
proc read_kit_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
}

proc load_design {path} {
    if {![file exists $path]} {
        error "no design $path"
    }
    switch -- [file extension $path] {
        .odb {
            read_db $path
        }
        .def {
            read_kit_lefs
            read_def $path
        }
        .v {
            read_kit_lefs
            read_verilog $path
            link_design $::env(DESIGN)
        }
        default {
            error "$path is no .odb, .def or .v"
        }
    }
    return [ord::get_db_block]
}

# Fill, decap and tap cells carry no logic
proc is_physical {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]}
}
