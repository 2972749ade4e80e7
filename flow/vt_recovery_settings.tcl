# Floors in ps. An empty setup floor is the routed level's worst setup
# slack, or 0 where that is negative.
set recovery_setup_floor {}
set recovery_hold_floor 5

# The least rise that a swap brings to a cell's delay at the slow corner, as
# a share of that delay (14% from SLVT to LVT and 21% from LVT to RVT, the
# least seen over trial swaps of the lane's cells). A cell whose slack would
# not cover it is not tried.
set recovery_delay_rise {SL 0.14 L 0.21}

# cells swapped at once, at most and at least
set recovery_batch_cells 200
set recovery_least_batch 8
