# Router settings after the constraints are read
# A level whose settings ask for the tables alone is timed as sign-off times it.
if {[info exists ::timer_reading] && $::timer_reading eq "tables"} {
    set_signoff_aim -placed
} else {
    set_signoff_aim
}
