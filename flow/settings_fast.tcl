# Fast grade (clk at 833 ps in func) on the released outline: the settings that differ from the base grade, by stage
