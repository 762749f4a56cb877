# Compact outline: the settings that differ from the released outline, by stage

# Floorplan
# 554 rows of 4,439 sites, rounded down from 65% utilisation at 1.6:1
set floorplan_utilisation 0.65
set floorplan_core {239.706 149.580}
# The compact abstract's own pins
set floorplan_pins_from views/niltava_me_compact.lef

# Placement
# The cells fill about 63% of the free rows at the floorplan, above the released target.
set place_density 0.70
