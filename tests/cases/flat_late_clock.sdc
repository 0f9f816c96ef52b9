# -----------------------------------------------------------------------------
# flat_late_clock.sdc : top constraints with an impossible clk uncertainty
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. constraints tmu_top.sdc]

# Uncertainty above the period fails setup on every clk path, and as much
# again fails hold, on paths inside the slices and across their boundary.
set_clock_uncertainty -setup 1000 [get_clocks clk]
set_clock_uncertainty -hold  1000 [get_clocks clk]
