# The router's last pass on the markers that detailed routing left, then a check of the wires by metal alone
finish_route
check_wiring
