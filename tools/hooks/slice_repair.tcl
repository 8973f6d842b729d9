# The layout tool's repair also buffers nets against crosstalk, which no limit of the top asks
# for. At the top's global route it added 44,565 buffers and left 35,436 gcell edges over
# capacity; without it, the same repair added 68. It is off from the top's clock tree on.
set_signoff_parts -noise_cures 0

# Repair works on the timing that sign-off reads, without the aim's delay for switching neighbours
# and its own margins on late data (plain_timing.tcl). The parts are kept in the database, so the
# routing and final steps inherit them.
set_signoff_parts -crosstalk_terms 0 -fitted_terms 0
