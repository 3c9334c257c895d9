# ============================================================================
# grid.tcl : partition straps on M5 and M6, supply pins on M6
# ============================================================================

source flow/l1d_partition/straps.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# The M6 straps become the supply pins that the top's M7 straps land on.
# The M5 pairs are centred across the width, so that the outermost keep at
# least 2.5 um from the pins and their vias on the west and east edges.
set dbu       [[ord::get_db_block] getDefUnits]
set width     [expr {[[[ord::get_db_block] getDieArea] dx] / double($dbu)}]
set m5_pair   [expr {2 * $m5_width + $m5_spacing}]
set m5_offset [expr {0.048 * round((fmod($width, $strap_pitch) + $strap_pitch - $m5_pair) / 2 / 0.048)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAMs' supply rails run on M4 and meet the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
