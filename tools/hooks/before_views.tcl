# Views carry the library's own timing, since sign-off adds its derates on top
set_signoff_aim -off
