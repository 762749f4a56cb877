# niltava_me scan shift mode, in ps and fF
set_cmd_units -time ps -capacitance fF

set core_period 10000
set register_period 10000

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# Scan shift on
# The tester holds scan_en high for the whole shift, so every scan flop loads its SI input.
set_case_analysis 1 [get_ports scan_en]

# The tester gives every port 40% of its clock
set refill_budget [expr {0.4 * $core_period}]
set command_budget [expr {0.4 * $core_period}]
set source_budget [expr {0.4 * $core_period}]
set result_budget [expr {0.4 * $core_period}]
set register_budget [expr {0.4 * $register_period}]

source [file join [file dirname [info script]] niltava_me_common.sdc]
