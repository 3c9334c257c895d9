# ============================================================================
# eco_route.tcl : detailed route of the ECO nets, and fill at the end
# ============================================================================

source flow/scripts/load.tcl
load_design $::env(ECO_ROUTE_FROM)

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
foreach script [list $::env(PNR_SETTINGS) $::env(PNR_STAGE_SETTINGS) $::env(PNR_POST_PLACE_SETTINGS)] {
  if {$script ne ""} {
    source $script
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
lassign [split $::env(LAYERS) -] bottom top
set report $build/reports/eco_route

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  lsearch -all -inline -not -exact $lines ""
}

proc route_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# On a routed block the router can stop at a pin without an access point
# (DRT-1231) on a net that the ECO did not touch. That net loses its wires
# too and the call is made again.
proc route_changed_nets {} {
  global report bottom top
  for {set call 0} {$call < 4} {incr call} {
    if {![catch {detailed_route -output_drc ${report}_drc.rpt \
                   -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1} message]} {
      set violations [route_violations ${report}_drc.rpt]
      puts "detailed route call [expr {$call + 1}]: $violations violations"
      if {$violations == 0} {
        return 0
      }
      continue
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets [lsort -unique [lmap item [regexp -all -inline {net\s+\S+} $message] {lindex $item 1}]]
    if {[llength $nets] == 0} {
      error "DRT-1231 names no net: $message"
    }
    destroy_wires $nets
    puts "DRT-1231 on [llength $nets] nets, their wires removed: [lrange $nets 0 4]"
  }
  return [route_violations ${report}_drc.rpt]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# A net that lost its wires is routed in a session of its own: in the
# session that removed them, the router passed them by
route_changed_nets

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# After the last route only
if {$::env(ECO_FILL)} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# The router's own check of the whole block, fill included, must be clean
detailed_route -check_only -output_drc ${report}_check.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top
set violations [route_violations ${report}_check.rpt]
puts "violations in the check: $violations"
if {$violations > 0} {
  error "$violations router violations, see ${report}_check.rpt"
}

save_stage $::env(ECO_ROUTE_TO)
