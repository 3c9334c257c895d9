# ============================================================================
# grid.tcl : top straps on M5 to M7, joined to the partitions' M6 straps
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells, and M7 over the whole die
# ----------------------------------------------------------------------------
# The deck wants 45 nm between V6 cuts, which pdngen's default arrays miss.
# The first M5 strap stands 3 um inside the die, since at 0.3 um its via
# pads met the core ports' M4 pins (28 router violations, run "top routed B").
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 3.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partitions' supply pins are their M6 straps, under the top's M7. The
# halo keeps the top's own M5 and M6 straps 1 um off the partitions' west
# and east edges. Ending at the edge, beside the partitions' M6 signal pins,
# they left 790 router violations there.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells l1d_partition \
  -halo {1.0 0.0 1.0 0.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Tag SRAMs
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
