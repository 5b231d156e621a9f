# Timing repair on extracted wires at the top
# Sign-off reads the tables on extracted wires and takes couplings as ground. Against it the router's
# default aim read hold 6 ps worse at the median end and up to 44 ps worse at the symbol inputs, and
# padded every such end with delay cells, so the routing stage aims at the tables alone (route_top.tcl).
# Hold is repaired here only, and may take the kit's delay cells.
unset_dont_use $::hold_cells
repair_routed_timing -setup_margin 5 -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
set_dont_use $::hold_cells
