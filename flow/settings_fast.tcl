# Fast grade (clk at 833 ps in func) on the released outline: the settings that differ from the base grade, by stage

# Synthesis
# The fast netlist must fit the released core within 54% at the floorplan, so synthesis weighs area beside the
# clock. By its own estimate it still meets 833 ps.
set synth_goal area

# Clock tree
# Port budgets count from the mean clock arrival at the registers, so each port register gets a window against the
# mean: {earliest latest} in ps for output-launch registers, input-capture registers, and registers that do both.
set cts_port_windows {{-15 0} {0 15} {-15 15}}
set cts_port_inputs {refill_valid refill_data[*] cmd_valid cmd_data[*] src_valid src_data[*] res_ready}
set cts_port_outputs {refill_ready cmd_ready src_ready res_valid res_data[*]}
set cts_port_delay_buffer BUFx2_ASAP7_75t_SL

# Floorplan
# The fast unit is a drop-in for the released one, so its pins are those of the released abstract, as the base settings
# already place them.

# Power grid
# The first fast closed layout failed the 2% limit on VSS (2.31%) at the top of the channel between window banks 1 and
# 2, where the last VSS M5 strap stands 4.6 um short of the macro halo, so the M1 and M2 rails there run that far from a
# via up. A second set of M5 straps, half a pitch from the first, halves that distance everywhere. The M6 and M7 straps,
# and with them the abstract's supply pins, stay as released.
set pdn_m5_extra {width 0.12 spacing 0.072 pitch 5.4 offset 3.0}

# Leakage recovery
# The first fast recovery kept 3 ps by its own timer and missed setup at SS by 0.35 ps in sign-off on refill_valid
# into the refill skid. As the specification plans, the port registers' first and last cells stay fast: every logic
# cell between a port and its registers keeps its closed threshold.
set recover_hold_port_paths 1
