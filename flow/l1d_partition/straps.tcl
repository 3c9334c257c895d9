# ============================================================================
# straps.tcl : strap pattern shared by the pin slots and the grid
# ============================================================================

set strap_pitch  5.4
set m5_width     0.12
set m5_spacing   0.072
set m6_width     0.288
set m6_spacing   0.096
set m6_offset    0.513

# Each M6 pair runs to the west and east edges, so pin slots on M6 keep
# clear of it by this much
set m6_pin_clearance 0.1
