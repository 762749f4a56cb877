# The router's loop of repair, reroute and extraction on the routed database. It takes the design-rule repair
# too, with the same slew margin and the case-analysis ports as the clock-tree stage.
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::eco_slew_margin -case_ports]
finish_route
check_wiring
