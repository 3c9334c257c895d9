# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set repository [file normalize [file join [file dirname [info script]] ..]]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set utilization_target  66.0
set utilization_above    1.0
set utilization_least   60.0
set spine_density_most  66.0
set halo_width           2.0
set channel_coverage    99.0
set partition_channel   10.0
set m6_offset_planned    0.020
set flip_grid            0.192
set flip_offset          0.168
set clock_tolerance      1.0
set highest_layer        {l1d_partition M6 lorgues_l1d M7}
set side_pin_layers      {M4 M6}
set end_pin_layers       {M5 M7}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set passed 0
set failed 0

proc result {name ok value limit} {
  global passed failed
  if {$ok} {
    puts "PASS $name $value"
    incr passed
  } else {
    puts "FAIL $name $value ($limit)"
    incr failed
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Level, placed DEF and LEFs from the environment, as the flow sets them
foreach name {DESIGN DEF_FILE LEF_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result inputs 0 "$name not set" "DESIGN, DEF_FILE and LEF_FILES"
    finish
  }
}
set design $::env(DESIGN)
if {![dict exists $highest_layer $design]} {
  result inputs 0 "unknown level $design" "l1d_partition or lorgues_l1d"
  finish
}

set settings_files [list \
  [file join $repository flow $design.mk] \
  [file join $repository flow l1d_partition.mk] \
  [file join $repository flow platform.mk] \
  [file join $repository flow scripts tracks.tcl] \
  [file join $repository flow scripts floorplan.tcl]]
set missing {}
foreach file [concat $::env(DEF_FILE) $::env(LEF_FILES) $settings_files] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  result inputs 0 "missing [join $missing {, }]" "placed DEF, LEFs and the flow's settings"
  finish
}

proc file_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# A make variable of the flow, continuation lines joined
proc make_setting {file name} {
  regsub -all {\\\n} [file_text $file] " " text
  if {![regexp -line "^${name}\\s*:?=\\s*(.*)\$" $text -> value]} {
    error "$name is not set in [file tail $file]"
  }
  string trim $value
}

if {[catch {
  set layers         [make_setting [file join $repository flow $design.mk] ${design}_LAYERS]
  set util_setting   [make_setting [file join $repository flow $design.mk] ${design}_UTIL]
  set own_chains     [make_setting [file join $repository flow $design.mk] ${design}_SCAN_CHAINS]
  set part_chains    [make_setting [file join $repository flow l1d_partition.mk] l1d_partition_SCAN_CHAINS]
  set tap_master     [make_setting [file join $repository flow platform.mk] TAP_CELL]
} message]} {
  result settings 0 $message "the flow's settings files"
  finish
}
if {![regexp -line {make_tracks\s+M6\s.*-y_offset\s+([\d.]+)} [file_text [file join $repository flow scripts tracks.tcl]] \
      -> m6_offset_setting]} {
  result settings 0 "no M6 track offset in tracks.tcl" "the flow's settings files"
  finish
}
if {![regexp {tapcell\s+-distance\s+([\d.]+)} [file_text [file join $repository flow scripts floorplan.tcl]] \
      -> tap_distance]} {
  result settings 0 "no tap distance in floorplan.tcl" "the flow's settings files"
  finish
}

if {[catch {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} message]} {
  result inputs 0 "cannot read the design: $message" "placed DEF and LEFs"
  finish
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
if {[$block getName] ne $design} {
  result inputs 0 "DEF holds [$block getName]" $design
  finish
}
puts "checking $design from $::env(DEF_FILE)"

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc rect_area {rect} {
  lassign $rect x0 y0 x1 y1
  expr {max(0.0, double($x1 - $x0)) * max(0.0, double($y1 - $y0))}
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc bloat {rect by} {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

# Pieces of the rectangles not covered by the cutter
proc subtract {rects cutter} {
  lassign $cutter cx0 cy0 cx1 cy1
  set pieces {}
  foreach rect $rects {
    if {![overlap $rect $cutter]} {
      lappend pieces $rect
      continue
    }
    lassign $rect x0 y0 x1 y1
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    set low  [expr {max($y0, $cy0)}]
    set high [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend pieces [list $x0 $low $cx0 $high] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $low $x1 $high] }
  }
  return $pieces
}

proc total_area {rects} {
  set area 0.0
  foreach rect $rects {
    set area [expr {$area + [rect_area $rect]}]
  }
  return $area
}

set die  [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set halo [expr {round($halo_width * $dbu)}]

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------
set srams      {}
set partitions {}
set cells      {}
set taps       {}
set cell_area  0.0
set macro_area 0.0
set flops      {}
set unscanned  {}
set unplaced_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set rect   [box_of [$inst getBBox]]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    incr unplaced_cells
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [rect_area $rect]}]
    if {$name eq "l1d_partition"} {
      lappend partitions $inst
    } else {
      lappend srams $inst
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [rect_area $rect]}]
  lappend cells $rect
  if {$name eq $tap_master} {
    lappend taps $inst
  }
  if {[regexp {^(DFFASR|ASYNC_DFF)} $name]} {
    lappend unscanned $inst
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    lappend flops $inst
  }
}

result placement [expr {$unplaced_cells == 0}] "$unplaced_cells instances unplaced" "every instance placed"

# Macros with their halos
set sram_rooms {}
foreach inst $srams {
  lappend sram_rooms [bloat [box_of [$inst getBBox]] $halo]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cells (taps included, fill left out) and macros over the core. The free
# area is the core less the macros and their halos.
set core_area [rect_area $core]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free [list $core]
foreach room $sram_rooms {
  set free [subtract $free $room]
}
foreach inst $partitions {
  set free [subtract $free [box_of [$inst getBBox]]]
}
set free_density [expr {100.0 * $cell_area / max(1.0, [total_area $free])}]
set value [format "%.1f%%, free-area density %.1f%%" $utilization $free_density]

if {$design eq "l1d_partition"} {
  set most [expr {$utilization_target + $utilization_above}]
  result utilization [expr {$utilization <= $most && $utilization >= $utilization_least}] $value \
    [format "%.1f%% to %.1f%%" $utilization_least $most]
  result utilization_setting [expr {abs(100 * $util_setting - $utilization_target) < 0.05}] \
    [format "%.1f%%" [expr {100 * $util_setting}]] [format "%.1f%%" $utilization_target]
} else {
  puts "NOTE utilization $value, no target at the top"
}

# ----------------------------------------------------------------------------
# Halos and keep-outs
# ----------------------------------------------------------------------------
# A macro is kept out when its ring of halo width, clipped to the core, has
# no row site that a hard placement blockage leaves open, or when the
# instance carries its own halo. The flow's tap insertion cuts the rows.
set hard_blockages {}
set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [box_of [$blockage getBBox]]
  } elseif {[$blockage getMaxDensity] == 0} {
    lappend hard_blockages [box_of [$blockage getBBox]]
  }
}
set row_rects [lmap row [$block getRows] {box_of [$row getBBox]}]

proc intersection {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}

set kept_out {}
set open_macros {}
foreach inst $srams room $sram_rooms {
  set own [$inst getHalo]
  if {$own ne "NULL" && min([$own xMin], [$own yMin], [$own xMax], [$own yMax]) >= $halo} {
    dict incr kept_out "own halo"
    continue
  }
  set ring [subtract [list $room] [box_of [$inst getBBox]]]
  foreach outside [subtract [list [bloat $core [expr {2 * $halo}]]] $core] {
    set ring [subtract $ring $outside]
  }
  set sites {}
  foreach piece $ring {
    foreach row $row_rects {
      if {[overlap $piece $row]} {
        lappend sites [intersection $piece $row]
      }
    }
  }
  if {[llength $sites] == 0} {
    dict incr kept_out "cut rows"
    continue
  }
  foreach blockage $hard_blockages {
    set sites [subtract $sites $blockage]
  }
  if {[total_area $sites] <= 0.01 * [total_area $ring]} {
    dict incr kept_out "blockage"
  } else {
    lappend open_macros [$inst getName]
  }
}
set value "[expr {[llength $srams] - [llength $open_macros]}] of [llength $srams] macros"
dict for {how count} $kept_out {
  append value ", $count by $how"
}
if {[llength $open_macros] > 0} {
  append value ", open: [lindex $open_macros 0]"
}
result macro_halos [expr {[llength $srams] > 0 && [llength $open_macros] == 0}] $value \
  [format "no placement site within %.1f um of a macro" $halo_width]

set inside 0
foreach cell $cells {
  foreach room $sram_rooms {
    if {[overlap $cell $room]} {
      incr inside
      break
    }
  }
}
result cells_in_halos [expr {$inside == 0}] "$inside cells" "none"

# The side of a macro that carries its pins, from its clock pin
proc pin_side {inst} {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  lassign [box_of [[$inst findITerm clk] getBBox]] px0 py0 px1 py1
  expr {($px0 + $px1) < ($x0 + $x1) ? "west" : "east"}
}

# Bank channels: two macros of one row whose pins face each other
if {$design eq "l1d_partition"} {
  set channels 0
  set covered  0
  set widths   {}
  foreach west $srams {
    if {[pin_side $west] ne "east"} {
      continue
    }
    lassign [box_of [$west getBBox]] wx0 wy0 wx1 wy1
    set facing ""
    foreach east $srams {
      lassign [box_of [$east getBBox]] ex0 ey0 ex1 ey1
      if {[pin_side $east] eq "west" && $ex0 > $wx1 && $ey0 < $wy1 && $wy0 < $ey1} {
        if {$facing eq "" || $ex0 < [lindex [box_of [$facing getBBox]] 0]} {
          set facing $east
        }
      }
    }
    if {$facing eq ""} {
      continue
    }
    lassign [box_of [$facing getBBox]] ex0 ey0 ex1 ey1
    incr channels
    lappend widths [format %.2f [um [expr {$ex0 - $wx1}]]]
    set channel [list [expr {$wx1 + $halo}] [expr {max($wy0, $ey0)}] [expr {$ex0 - $halo}] [expr {min($wy1, $ey1)}]]
    set open [list $channel]
    foreach blockage $soft_blockages {
      set open [subtract $open $blockage]
    }
    if {[total_area $open] <= (100 - $channel_coverage) / 100 * [rect_area $channel]} {
      incr covered
    }
  }
  set expected [expr {[llength $srams] / 2}]
  result channel_blockages [expr {$channels == $expected && $covered == $channels}] \
    "$covered of $channels channels covered, $expected expected, widths [join [lsort -unique $widths] /] um" \
    [format "a soft blockage over %.0f%% of every channel" $channel_coverage]
}

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------
# Every site of every row within the tap distance of a tap in that row
set tap_rows {}
foreach inst $taps {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  dict lappend tap_rows $y0 [expr {($x0 + $x1) / 2}]
}
set bare_rows 0
set farthest  0
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] x0 y0 x1 y1
  set centres {}
  if {[dict exists $tap_rows $y0]} {
    foreach x [dict get $tap_rows $y0] {
      if {$x >= $x0 && $x <= $x1} {
        lappend centres $x
      }
    }
  }
  if {[llength $centres] == 0} {
    incr bare_rows
    continue
  }
  set centres [lsort -integer $centres]
  set reach [expr {max([lindex $centres 0] - $x0, $x1 - [lindex $centres end])}]
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  set farthest [expr {max($farthest, $reach)}]
}
result tap_cells [expr {[llength $taps] > 0 && $bare_rows == 0 && [um $farthest] <= $tap_distance}] \
  [format "%d taps, %d rows without one, farthest site %.1f um" [llength $taps] $bare_rows [um $farthest]] \
  [format "a tap within %.1f um in every row" $tap_distance]

# ----------------------------------------------------------------------------
# Macro orientation and partition placement
# ----------------------------------------------------------------------------
lassign $core core_x0 core_y0 core_x1 core_y1
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

if {$design eq "l1d_partition"} {
  set right 0
  foreach inst $srams {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set allowed [expr {($y0 + $y1) / 2.0 < $middle_y ? {R0 MY} : {MX R180}}]
    if {[$inst getOrient] in $allowed} {
      incr right
    }
  }
  result macro_orientation [expr {[llength $srams] > 0 && $right == [llength $srams]}] \
    "$right of [llength $srams] macros" "south row R0 or MY, north row MX or R180"
} else {
  set planned {u_part0 {R0 west north} u_part1 {MX west south} u_part2 {MY east north} u_part3 {R180 east south}}
  set wrong {}
  dict for {name plan} $planned {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    lassign $plan orient side end
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set at_side [expr {($x0 + $x1) / 2.0 < $middle_x ? "west" : "east"}]
    set at_end  [expr {($y0 + $y1) / 2.0 < $middle_y ? "south" : "north"}]
    if {[$inst getOrient] ne $orient || $at_side ne $side || $at_end ne $end} {
      lappend wrong "$name [$inst getOrient] $at_end-$at_side"
    }
  }
  result partition_orientation [expr {[llength $wrong] == 0 && [llength $partitions] == 4}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "4 partitions as planned"}] \
    "u_part0 R0 north-west, u_part1 MX south-west, u_part2 MY north-east, u_part3 R180 south-east"

  # Flipped copies by their top edge, the others by their bottom edge
  set grid   [expr {round($flip_grid * $dbu)}]
  set offset [expr {round($flip_offset * $dbu)}]
  set wrong {}
  foreach inst $partitions {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] in {MX R180}} {
      set ok [expr {$y1 % $grid == $offset}]
      set edge [format "top %.3f" [um $y1]]
    } else {
      set ok [expr {$y0 % $grid == 0}]
      set edge [format "bottom %.3f" [um $y0]]
    }
    if {!$ok} {
      lappend wrong "[$inst getName] $edge um"
    }
  }
  result partition_grid [expr {[llength $wrong] == 0 && [llength $partitions] > 0}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "flipped top edges at $flip_offset, others at 0 modulo $flip_grid um"}] \
    "flipped top edge at $flip_offset um modulo $flip_grid, others on the grid"

  # Channel between the two partitions of each column
  set widest -1.0
  set value {}
  foreach {north south} {u_part0 u_part1 u_part2 u_part3} {
    set upper [$block findInst $north]
    set lower [$block findInst $south]
    if {$upper eq "NULL" || $lower eq "NULL"} {
      set widest 1e9
      continue
    }
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    lappend value [format "%s-%s %.3f um" $north $south $gap]
    set widest [expr {max($widest, $gap)}]
  }
  result partition_channels [expr {$widest >= 0 && $widest <= $partition_channel}] [join $value ", "] \
    [format "0 to %.1f um" $partition_channel]

  # Spine thirds: cells over the free area between the partition columns
  set west_edge $die_x0
  set east_edge $die_x1
  foreach inst $partitions {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {($x0 + $x1) / 2.0 < $middle_x} {
      set west_edge [expr {max($west_edge, $x1)}]
    } else {
      set east_edge [expr {min($east_edge, $x0)}]
    }
  }
  set third_height [expr {($die_y1 - $die_y0) / 3.0}]
  set densest 0.0
  set value {}
  foreach third {south middle north} index {0 1 2} {
    set y0 [expr {$die_y0 + $index * $third_height}]
    set region [list $west_edge $y0 $east_edge [expr {$y0 + $third_height}]]
    set room [list $region]
    foreach sram_room $sram_rooms {
      set room [subtract $room $sram_room]
    }
    set area 0.0
    foreach cell $cells {
      lassign $cell x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      lassign $region rx0 ry0 rx1 ry1
      if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
        set area [expr {$area + [rect_area $cell]}]
      }
    }
    set density [expr {100.0 * $area / max(1.0, [total_area $room])}]
    set densest [expr {max($densest, $density)}]
    lappend value [format "%s %.1f%%" $third $density]
  }
  result spine_density [expr {$densest <= $spine_density_most}] [join $value ", "] \
    [format "at most %.1f%% of each third's free area" $spine_density_most]
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
set track_patterns {}
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    dict lappend track_patterns $layer,x [$grid getGridPatternX $i]
  }
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    dict lappend track_patterns $layer,y [$grid getGridPatternY $i]
  }
}

proc on_track {layer axis at} {
  global track_patterns
  if {![dict exists $track_patterns $layer,$axis]} {
    return 0
  }
  foreach pattern [dict get $track_patterns $layer,$axis] {
    lassign $pattern origin count step
    set steps [expr {($at - $origin) / double($step)}]
    if {$steps >= 0 && $steps <= $count - 1 && abs($steps - round($steps)) < 1e-6} {
      return 1
    }
  }
  return 0
}

# A pin shape against its layer's tracks across the shape
proc shape_on_track {layer rect} {
  global tech
  lassign $rect x0 y0 x1 y1
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    on_track $layer y [expr {($y0 + $y1) / 2.0}]
  } else {
    on_track $layer x [expr {($x0 + $x1) / 2.0}]
  }
}

set m6_origin none
if {[dict exists $track_patterns M6,y]} {
  set m6_origin [format %.3f [um [lindex [dict get $track_patterns M6,y] 0 0]]]
}
result m6_track_offset [expr {$m6_origin ne "none" && abs($m6_origin - $m6_offset_setting) < 1e-6 \
    && abs($m6_offset_setting - $m6_offset_planned) < 1e-6}] \
  "design $m6_origin um, flow [format %.3f $m6_offset_setting] um" [format "%.3f um" $m6_offset_planned]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each signal port's first shape: layer, rectangle and the die edge it is on
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [[$box getTechLayer] getName] [box_of $box]]
      break
    }
    break
  }
  if {$shape eq ""} {
    dict set ports [$bterm getName] {none {0 0 0 0} none}
    continue
  }
  lassign $shape layer rect
  lassign $rect x0 y0 x1 y1
  set edge inside
  if {$x0 == $die_x0} {
    set edge west
  } elseif {$x1 == $die_x1} {
    set edge east
  } elseif {$y0 == $die_y0} {
    set edge south
  } elseif {$y1 == $die_y1} {
    set edge north
  }
  dict set ports [$bterm getName] [list $layer $rect $edge]
}

# Ports matching patterns whose edge and span pass a test, as "good of all"
proc pin_rule {patterns test} {
  global ports
  set good 0
  set all  0
  set bad  {}
  dict for {name port} $ports {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    lassign $port layer rect edge
    lassign $rect x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    incr all
    if {[expr $test]} {
      incr good
    } elseif {[llength $bad] < 3} {
      lappend bad $name
    }
  }
  list $good $all $bad
}

proc pin_result {name rule limit} {
  lassign $rule good all bad
  set value "$good of $all pins"
  if {[llength $bad] > 0} {
    append value ", e.g. [join $bad { }]"
  }
  result $name [expr {$all > 0 && $good == $all}] $value $limit
}

set unplaced {}
dict for {name port} $ports {
  if {[lindex $port 2] in {none inside}} {
    lappend unplaced $name
  }
}
result pins_on_edges [expr {[llength $unplaced] == 0}] \
  "[expr {[dict size $ports] - [llength $unplaced]}] of [dict size $ports] pins[expr {[llength $unplaced] ? ", not [join [lrange $unplaced 0 2] {, }]" : ""}]" \
  "every signal pin on a die edge"

if {$design eq "l1d_partition"} {
  set height  [expr {$die_y1 - $die_y0}]
  set third   [expr {$die_y0 + 2.0 * $height / 3}]
  set centre  [expr {($die_y0 + $die_y1) / 2.0}]
  set tolerance [expr {$clock_tolerance * $dbu}]

  pin_result pins_outer_edge [pin_rule {c_req_* c_rsp_*} {$edge eq "west"}] "c_req_ and c_rsp_ on the west edge"
  pin_result pins_inner_edge \
    [pin_rule {sp_req_* lc_* fc_* rc_* ro_* ri_* clk rst_n scan_* test_mode} {$edge eq "east"}] \
    "spine links, clock, reset and scan on the east edge"
  pin_result pins_spine_third [pin_rule {sp_req_* lc_* fc_*} "\$edge eq {east} && \$y >= $third"] \
    "sp_req_, lc_ and fc_ on the east edge's third away from the centre line (north)"
  pin_result pins_lane_thirds [pin_rule {ro_* ri_*} "\$edge eq {east} && \$y <= $third"] \
    "ro_ and ri_ on the east edge's two thirds next to the centre line"
  pin_result clock_pin [pin_rule {clk} "\$edge eq {east} && abs(\$y - $centre) <= $tolerance"] \
    [format "clk on the east edge within %.1f um of its middle" $clock_tolerance]
} else {
  set tolerance [expr {$clock_tolerance * $dbu}]
  foreach core {0 1 2 3} side {west west east east} {
    set inst [$block findInst u_part$core]
    if {$inst eq "NULL"} {
      result pins_core$core 0 "u_part$core missing" "c${core}_ ports beside u_part$core"
      continue
    }
    lassign [box_of [$inst getBBox]] px0 py0 px1 py1
    pin_result pins_core$core [pin_rule "c${core}_*" "\$edge eq {$side} && \$y >= $py0 && \$y <= $py1"] \
      "c${core}_ on the $side edge beside u_part$core"
  }
  pin_result pins_l2 [pin_rule {l2_*} {$edge eq "south"}] "l2_ on the south edge"
  pin_result pins_ahb [pin_rule {ahb_*} {$edge eq "north"}] "ahb_ on the north edge"
  pin_result clock_pin [pin_rule {clk} "\$edge eq {south} && abs(\$x - $middle_x) <= $tolerance"] \
    [format "clk on the south edge within %.1f um of its centre" $clock_tolerance]
  pin_result hclk_pin [pin_rule {hclk} {$edge eq "north"}] "hclk on the north edge"
}

# Layers by edge and each shape on a track
set good 0
set bad  {}
dict for {name port} $ports {
  lassign $port layer rect edge
  set allowed [expr {$edge in {west east} ? $side_pin_layers : $end_pin_layers}]
  if {$layer in $allowed && [shape_on_track $layer $rect]} {
    incr good
  } elseif {[llength $bad] < 3} {
    lappend bad "$name $layer"
  }
}
result pins_on_track [expr {$good == [dict size $ports] && $good > 0}] \
  "$good of [dict size $ports] pins[expr {[llength $bad] ? ", not [join $bad {, }]" : ""}]" \
  "west and east pins on M4 or M6 tracks, south and north pins on M5 or M7 tracks"

# Every partition pin on a track of the top
if {$design eq "lorgues_l1d"} {
  set good 0
  set all  0
  set bad  {}
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set layer ""
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            set layer [[$box getTechLayer] getName]
            break
          }
        }
        break
      }
      incr all
      if {$layer ne "" && [shape_on_track $layer [box_of [$iterm getBBox]]]} {
        incr good
      } elseif {[llength $bad] < 3} {
        lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  result partition_pins_on_track [expr {$all > 0 && $good == $all}] \
    "$good of $all pins[expr {[llength $bad] ? ", not [join $bad {, }]" : ""}]" \
    "every partition pin on a track of the top"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The flow's signal layers, and the highest layer of any pin or wire
proc layer_level {name} {
  global tech
  set layer [$tech findLayer $name]
  expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}
}

set limit [dict get $highest_layer $design]
set top_used 0
set top_name none
proc note_layer {layer} {
  global top_used top_name
  if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_used} {
    set top_used [$layer getRoutingLevel]
    set top_name [$layer getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note_layer [$box getTechLayer]
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        note_layer [$via getTopLayer]
      } else {
        note_layer [$box getTechLayer]
      }
    }
  }
}

set signal_ok [regexp {^(M\d+)-(M\d+)$} $layers -> low high]
set signal_ok [expr {$signal_ok && [layer_level $low] >= 1 && [layer_level $high] == [layer_level $limit]}]
result routing_layers [expr {$signal_ok && $top_used <= [layer_level $limit]}] \
  "signal $layers, pins and grid up to $top_name" "signal up to $limit, nothing above $limit"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_buffer {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# Scan inputs and scan outputs that a net reaches through buffers
proc scan_sinks {net depth} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend sinks [list block $iterm]
    } elseif {$depth < 64 && [is_buffer $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $sinks
}

# The port whose clock reaches a clock input, through buffers and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Follows chain index from its scan input to its scan output: the flops on
# it, the clocks of these flops and of the partitions it passes, or an error
proc walk_chain {index} {
  set block [ord::get_db_block]
  set port  [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list error "no scan_in\[$index\]"]
  }
  set net    [$port getNet]
  set flops  {}
  set clocks {}
  set seen   {}
  while 1 {
    set sinks [scan_sinks $net 0]
    if {[llength $sinks] != 1} {
      return [list error "chain $index splits or stops after [llength $flops] flops"]
    }
    lassign [lindex $sinks 0] kind object
    switch $kind {
      port {
        if {[$object getName] ne "scan_out\[$index\]"} {
          return [list error "chain $index ends at [$object getName]"]
        }
        return [list ok $flops [lsort -unique $clocks]]
      }
      flop {
        if {[dict exists $seen $object]} {
          return [list error "chain $index loops"]
        }
        dict set seen $object 1
        lappend flops $object
        lappend clocks [clock_port [$object findITerm CLK]]
        set net "NULL"
        foreach output [$object getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set net [$output getNet]
          }
        }
      }
      block {
        set inst [$object getInst]
        if {[dict exists $seen $inst,[[$object getMTerm] getName]]} {
          return [list error "chain $index loops"]
        }
        dict set seen $inst,[[$object getMTerm] getName] 1
        set out [string map {scan_in scan_out} [[$object getMTerm] getName]]
        set output [$inst findITerm $out]
        lappend clocks [clock_port [$inst findITerm clk]]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      }
    }
    if {$net eq "NULL"} {
      return [list error "chain $index stops after [llength $flops] flops"]
    }
  }
}

set stitched 0
foreach inst $flops {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    incr stitched
  }
}

if {$stitched == 0} {
  puts "NOTE scan_chains not checked: no chains yet ([llength $flops] flops, none stitched)"
} else {
  # Chains of this level by index and clock, and at the top those that pass
  # through the partitions, which must be in the partition's clock
  set chains $own_chains
  if {$design eq "lorgues_l1d"} {
    set index 0
    foreach inst $partitions {
      foreach {part_index clock} $part_chains {
        lappend chains $index $clock
        incr index
      }
    }
  }
  set expected [expr {[llength $chains] / 2}]
  set scan_ports 0
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      incr scan_ports
    }
  }

  set errors  {}
  set mixed   {}
  set on_chain 0
  set lengths {}
  foreach {index clock} $chains {
    lassign [walk_chain $index] status chain_flops clocks
    if {$status ne "ok"} {
      lappend errors $chain_flops
      continue
    }
    incr on_chain [llength $chain_flops]
    if {[llength $chain_flops] > 0} {
      lappend lengths [llength $chain_flops]
    }
    if {$clocks ne [list $clock]} {
      lappend mixed "chain $index on [expr {$clocks eq {} ? {no clock} : [join $clocks /]}]"
    }
  }
  result scan_chain_count [expr {[llength $errors] == 0 && $scan_ports == $expected}] \
    "$expected chains set, $scan_ports scan inputs, [expr {$expected - [llength $errors]}] traced[expr {[llength $errors] ? ", [lindex $errors 0]" : ""}]" \
    "every chain set in the flow traced from scan_in to scan_out"
  result scan_chain_clocks [expr {[llength $mixed] == 0 && [llength $errors] == 0}] \
    [expr {[llength $mixed] ? [join [lrange $mixed 0 2] ", "] : "each chain on its one clock"}] \
    "each chain's flops on the clock set for it"
  set lengths [lsort -integer $lengths]
  set value "$on_chain of [llength $flops] flops on chains"
  if {[llength $lengths] > 0} {
    append value ", [lindex $lengths 0] to [lindex $lengths end] a chain"
  }
  if {[llength $unscanned] > 0} {
    append value ", [llength $unscanned] asynchronous-reset flops without a scan twin left out"
  }
  result scan_coverage [expr {$on_chain == [llength $flops]}] $value "every flop with a scan twin on a chain"
}

finish
