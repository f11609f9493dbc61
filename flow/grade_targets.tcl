# DERATES
set target(cell_early) 0.95
set target(cell_late) 1.08
set target(net_early) 0.95
set target(net_late) 1.05
set target(macro_extra) 0.10
set target(fast_clock_aging) 0.03            ;# added to the late cell derate on clocks at FF

# TRANSITION LIMITS (ps)
set target(max_transition_data) 90
set target(max_transition_clock) 60

# THRESHOLD VOLTAGE MIX
set target(vt_flavours) {LVT RVT SLVT}
set target(slvt_share_max) 0.35

# DONT-USE
# The kit's own list is read from its platform settings and must stay a subset.
set target(dont_use_base) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set target(self_load_slew_max) 90
