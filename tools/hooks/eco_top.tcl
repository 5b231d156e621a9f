# Repairs of the top's ECO aim at the tables on extracted wires, as the base's repair after routing does.
set_signoff_aim -coupling 1
