# the router's own repair options for the late change: no rebuilt logic and
# no moves, and hold only where it fails
set eco_setup_options {-skip_remap -skip_cell_moves}
set eco_hold_options {-hold_missed_only}
