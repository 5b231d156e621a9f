# The top's routing stage times and repairs against the tables, as sign-off does, from the global routes on.
# A top whose settings ask for the tables alone also leaves out the router's crosstalk cures, which no limit
# asks for: at the derivative's first layout they buffered 12,415 nets into and over the partitions. Its
# setup repair on the global routes changes a few cells at a time (flow/top/settings.tcl).
if {[info exists ::timer_reading] && $::timer_reading eq "tables"} {
    set_signoff_aim -placed
    set_signoff_parts -noise_cures 0
    lappend ::route_setup_repair_options -few_cells
} else {
    set_signoff_aim -coupling 1
}
