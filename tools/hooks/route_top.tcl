# The top's routing stage times and repairs against the tables, as sign-off does, from the global routes on.
set_signoff_aim -coupling 1
