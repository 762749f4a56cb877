# niltava_me constraints common to both modes, with periods and budgets from the mode file

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

proc set_budget {clock budget ports} {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay -max $budget {*}$clock $inputs
        set_input_delay -min 0 {*}$clock $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -max $budget {*}$clock $outputs
        set_output_delay -min 0 {*}$clock $outputs
    }
}

# Window refill
set_budget $core_clock $refill_budget {refill_valid refill_ready refill_data[*]}

# Commands
set_budget $core_clock $command_budget {cmd_valid cmd_ready cmd_data[*]}

# Source samples
set_budget $core_clock $source_budget {src_valid src_ready src_data[*]}

# Results
set_budget $core_clock $result_budget {res_valid res_ready res_data[*]}

# Register port
set_budget $register_clock $register_budget {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}

# Scan chains
# Chain 15 holds the reg_clk flops, so its ports are timed on reg_clk.
set core_scan {scan_en}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_budget $core_clock [expr {0.4 * $core_period}] $core_scan
set_budget $register_clock [expr {0.4 * $register_period}] {scan_in[15] scan_out[15]}

# Resets
# rst_n is asynchronous and enters a two-flop synchroniser, so only the wire to its first flop is bounded.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# reg_rst_n likewise, bounded by one register-port period.
set_max_delay -ignore_clock_latency $register_period -from [get_ports reg_rst_n]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between clk and reg_clk
# The clocks are asynchronous, and every crossing is a synchronised bit or a bus held by a handshake, so one core period bounds it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
# The same bound from reg_clk to clk.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, and the synchronisers absorb an early change.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The same in the other direction.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
