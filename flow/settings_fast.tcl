# Fast grade (clk at 833 ps in func) on the released outline: the settings that differ from the base grade, by stage

# Clock tree
# Port budgets count from the mean clock arrival at the registers, so each port register gets a window against the
# mean: {earliest latest} in ps for output-launch registers, input-capture registers, and registers that do both.
set cts_port_windows {{-15 0} {0 15} {-15 15}}
set cts_port_inputs {refill_valid refill_data[*] cmd_valid cmd_data[*] src_valid src_data[*] res_ready}
set cts_port_outputs {refill_ready cmd_ready src_ready res_valid res_data[*]}
set cts_port_delay_buffer BUFx2_ASAP7_75t_SL

# Floorplan
# The fast unit is a drop-in for the released one, so its pins are those of the released abstract.
set floorplan_pins_from views/niltava_me.lef
