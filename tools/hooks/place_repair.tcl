# scan_en is held by case analysis in the functional constraints, and repair_design leaves the nets of such
# ports unbuffered. Buffer it here so that shift mode gets a tree for its ten thousand loads.
repair_design -case_ports
