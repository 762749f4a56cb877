# scan_en is held by case analysis in the functional constraints, and repair_design leaves the nets of such
# ports unbuffered. This option lets it build the tree that shift mode needs for the ten thousand loads.
lappend ::repair_design_options -case_ports
