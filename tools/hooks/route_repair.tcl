# Post-route repair with the router's own loop of repair, reroute and extraction. Each round reroutes nets
# near the channel mouths under the window banks, where one round left a marker, so it runs only when the
# extracted slack is short of the margins.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < $::route_setup_margin || $hold_slack < $::route_hold_margin} {
    repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::route_hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)]
}
finish_route
check_wiring
