# ============================================================================
# check_vt_share.tcl : share of SLVT cells in a layout, against its limit
# ============================================================================
# Usage: tclsh scripts/check_vt_share.tcl DEF [LIMIT_PERCENT]
# Counts the standard cells of the DEF's COMPONENTS by threshold flavour.
# Taps, fillers and decaps are physical cells and are left out; macros and
# hardened partitions are not standard cells. Exit 1 when the SLVT share is
# above the limit (25% of cells in the specification's targets), and 2 when
# the DEF can't be read.

set def   [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 25.0}]

if {$def eq "" || ![file readable $def]} {
  puts "FAIL slvt_share cannot read the DEF '$def'"
  exit 2
}

set channel [open $def]
set counts [dict create R 0 L 0 SL 0]
set physical 0
set blocks   0
set other    0
set declared -1
set seen     0
set inside   0
while {[gets $channel line] >= 0} {
  if {!$inside} {
    if {[regexp {^COMPONENTS\s+(\d+)} $line -> declared]} {
      set inside 1
    }
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    continue
  }
  incr seen
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } elseif {[regexp {^(fakeram|l1d_partition)} $master]} {
    incr blocks
  } else {
    incr other
  }
}
close $channel

# Every component read, and every standard cell of a known flavour
if {$declared < 0 || $seen != $declared} {
  puts "FAIL slvt_share read $seen of $declared components in $def"
  exit 2
}
if {$other > 0} {
  puts "FAIL slvt_share $other components of no known flavour in $def"
  exit 2
}

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  puts "FAIL slvt_share no standard cells in $def"
  exit 2
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set value [format "%.1f%% SLVT of %d cells (RVT %d, LVT %d, SLVT %d; %d physical cells and %d blocks left out)" \
  $share $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $physical $blocks]
if {$share <= $limit} {
  puts "PASS slvt_share $value"
  exit 0
}
puts "FAIL slvt_share $value (at most $limit%)"
exit 1
