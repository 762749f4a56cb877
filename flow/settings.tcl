# niltava_me flow settings, by stage

# Synthesis
set synth_effort high
# Flops map to DFFHQN only, since those have scan twins, and no latch or set/reset flop is used.
set synth_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6p67DC* ICGx8DC*
}
set synth_clock_gates {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R}
set synth_clock_gate_bits {4 32}

# Floorplan
set floorplan_utilisation 0.53
set floorplan_aspect 1.6
set floorplan_core {265.356 166.050}
set floorplan_core_margin 2.0
set floorplan_channel 16.0
set floorplan_macro_halo 2.0
set floorplan_channel_density 50
set floorplan_source_gap 8.0
set floorplan_tap_distance 25
set floorplan_signal_layers M1-M7
set floorplan_pin_layers {M4 M5}
# The pins stay those of the hand-off abstract, so that a later synthesis cannot move them: place_pins follows the
# netlist, and after the subblock-MV fallback change it moved the pins of both outlines.
set floorplan_pins_from views/niltava_me.lef

# Power grid
set pdn_rail_width 0.018
set pdn_rail_pitch 0.54
set pdn_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set pdn_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set pdn_m7 {width 0.544 spacing 0.128 pitch 10.8 offset 2.0}
set pdn_macro_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}
set pdn_cut_pitch_m6_m7 {0.078 0.078}

# Placement
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*}
set place_density 0.62
set place_worst_paths 20

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_dont_use {BUF*_ASAP7_75t_R INV*_ASAP7_75t_R ICG*_ASAP7_75t_R}
set cts_wire_layer M5
set cts_max_skew 45
set cts_setup_margin 5
set cts_hold_margin 10
set cts_slew_margin 20
set cts_sram_buffer BUFx4_ASAP7_75t_SL
set cts_sram_buffer_offset 2.5
set cts_sram_lead 10
set cts_sram_tolerance 8

# Routing
# Router wires start at M2. On M1 the router drew wires through the cells' pins, which widened M1 over their V0
# cuts and left a corner-spacing knot that no rerouting cleared.
set route_signal_layers M2-M7
set route_setup_margin 3
set route_hold_margin 8
set route_fillers {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Repair on the routed database
set eco_setup_margin 3
set eco_hold_margin 8
set eco_slew_margin 10

# The compact outline's own values
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"} {
    source flow/settings_compact.tcl
}

# The fast grade's own values
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "fast"} {
    source flow/settings_fast.tcl
}
