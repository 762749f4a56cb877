# niltava_me functional mode, in ps and fF
set_cmd_units -time ps -capacitance fF

# The period of clk is a level's own setting: 889 ps, unless the level sets CORE_PERIOD_PS (the fast grade's 833 ps)
set core_period 889
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
set register_period 4000

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# Scan shift off
# The system holds scan_en low in functional mode, so every scan flop loads its D input.
set_case_analysis 0 [get_ports scan_en]

# Interface budgets, each for both directions
set refill_budget 480
set command_budget 355
set source_budget 355
set result_budget 400
set register_budget 2000

source [file join [file dirname [info script]] niltava_me_common.sdc]
