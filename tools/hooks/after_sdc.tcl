# Router settings after the constraints are read
set_signoff_aim
