# Global route of the clock-tree database, for its guides alone
source flow/common.tcl
set ::clock_tree_built 1
load_stage_scenes 4_cts
source $::env(SET_RC_TCL)
set_routing_layers -signal $route_signal_layers
global_route -guide_file $::env(GUIDES) -verbose
