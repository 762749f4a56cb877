# The router's own check of the routed wires against the technology rules, written as a marker report
drt::check_drc -output_file $::route_marker_report
