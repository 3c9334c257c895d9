# ============================================================================
# floorplan.tcl : partition outline, SRAM banks and pin sides
# ============================================================================

source flow/scripts/pins.tcl
source flow/scripts/macros.tcl
source flow/l1d_partition/straps.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The height is set by the inner edge's pins, and the width is the frozen
# outline's. The placed cell area and the SRAMs at the utilization target are
# reported against it, and the two banks of a row with their margins must fit.
set sram_width    16.72
set sram_height   84.0
set pin_channel   14.0
set halo          2.0
set west_margin   8.0
set back_gap      [expr {2 * $halo}]
set east_least    12.0
set bank_width    [expr {2 * $sram_width + $pin_channel}]

set height  $::env(HEIGHT)
set area    [expr {($cell_area * $::env(GROWTH) + $macro_area) / $::env(UTIL)}]
set least   [expr {$west_margin + 2 * $bank_width + $back_gap + $east_least}]
set width   $::env(WIDTH)
if {$width < $least} {
  error "the partition's width of $width um holds no two banks of a row ($least um)"
}
puts [format "partition %.3f x %.3f um, %.0f um2 against %.0f um2 for %.0f um2 of cells and macros at %.0f%%" \
  $width $height [expr {$width * $height}] $area [expr {$cell_area * $::env(GROWTH) + $macro_area}] \
  [expr {100 * $::env(UTIL)}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] -site asap7sc7p5t
source flow/scripts/tracks.tcl

# ----------------------------------------------------------------------------
# SRAM banks
# ----------------------------------------------------------------------------
# Two rows of two banks, south and north. Each bank's SRAMs face each other
# across a pin channel, and the address pins at the top of the long edge in
# R0 end up at the channel mouth on the middle band: R0 and MY in the south
# row, MX and R180 in the north row.
set srams [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]]
if {[llength $srams] != 8} {
  error "expected eight data SRAMs, found [llength $srams]"
}

set south_y 0.0
set north_y [expr {$height - $sram_height}]
set bank_x  [list $west_margin [expr {$west_margin + $bank_width + $back_gap}]]
set rows    [list [list $south_y MY R0] [list $north_y R180 MX]]

set bank 0
foreach row $rows {
  lassign $row y west_orient east_orient
  foreach x $bank_x {
    set west_sram [lindex $srams [expr {2 * $bank}]]
    set east_sram [lindex $srams [expr {2 * $bank + 1}]]
    place_macro -macro_name $west_sram -location [list $x $y] -orientation $west_orient
    place_macro -macro_name $east_sram -location [list [expr {$x + $sram_width + $pin_channel}] $y] \
      -orientation $east_orient
    snap_macro_pins $west_sram
    snap_macro_pins $east_sram
    puts "bank $bank: $west_sram $west_orient, $east_sram $east_orient"

    # Cells stay out of the pin channel but for buffers that repair adds
    set channel_x [expr {$x + $sram_width + $halo}]
    create_blockage -soft -region [list $channel_x $y \
      [expr {$channel_x + $pin_channel - 2 * $halo}] [expr {$y + $sram_height}]]
    incr bank
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# R0 is the north-west copy, so its centre line is to the south. The outer
# (west) edge takes the core port around the middle band, requests away from
# the centre line. The inner (east) edge takes the spine links on its third
# away from the centre line and the lanes on the two thirds next to it, with
# the clock at its middle. The lanes out come first from the centre line,
# beside the south SRAM row, where remote_out's head registers stand; the
# lanes in follow beside the middle band, where the fill slots take each bit
# into four flops.
set middle [expr {$height / 2}]
set third  [expr {$height * 2 / 3}]

set pin_keepouts [dict create M6 [list $m6_offset $strap_pitch [expr {2 * $m6_width + $m6_spacing}] \
  $m6_pin_clearance]]

set core_pins [concat \
  [ports_matching {c_req_valid c_req_ready c_req_write c_req_id* c_req_sectors* c_req_addr* c_req_wstrb* c_req_wdata*}] \
  [ports_matching {c_rsp_valid c_rsp_write c_rsp_id* c_rsp_sectors* c_rsp_data*}]]
set core_span [expr {[llength $core_pins] / (1 / 0.096 + 1 / 0.128) * 1.15}]
set core_span [expr {max($core_span, $height - 2 * ($sram_height + $halo))}]
place_edge_pins $core_pins west [expr {$middle + $core_span / 2}] [expr {$middle - $core_span / 2}]

set spine_pins [ports_matching {sp_req_* lc_* rc_* fc_* rst_n scan_* test_mode}]
place_edge_pins $spine_pins east [expr {$third + 0.5}] $height

set lanes_out  [ports_matching {ro_*}]
set lanes_in   [ports_matching {ri_*}]
set lane_top   [expr {$third - 0.5}]
set lane_split [expr {$lane_top * [llength $lanes_out] / ([llength $lanes_out] + [llength $lanes_in])}]
place_edge_pins $lanes_out east 1.0 $lane_split
place_edge_pins $lanes_in east [expr {$lane_split + 0.1}] $lane_top [list [expr {$middle - 0.5}] [expr {$middle + 0.5}]]

set clock_y [expr {0.012 + 0.096 * round(($middle - 0.012) / 0.096)}]
place_edge_pin clk east $clock_y M4
