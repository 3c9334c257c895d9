# ============================================================================
# route.tcl : detailed route, repair, fill and supply connections
# ============================================================================

source flow/scripts/load.tcl
load_design groute

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(LAYERS)
foreach script [list $::env(PNR_SETTINGS) $::env(PNR_STAGE_SETTINGS) $::env(PNR_POST_PLACE_SETTINGS)] {
  if {$script ne ""} {
    source $script
  }
}

# The constraints find the register nearest the mean arrival on the global
# routes' parasitics
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $::env(LAYERS) -] bottom top
set report $build/reports/route

# Violations in a router report
proc route_violations {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# A call that stops with violations left goes on from its wires in the
# next
for {set call 0} {$call < 3} {incr call} {
  detailed_route -output_drc ${report}_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  set violations [route_violations ${report}_drc.rpt]
  puts "detailed route call [expr {$call + 1}]: $violations violations"
  if {$violations == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hardened blocks' clock pins
# ----------------------------------------------------------------------------
# Measured on extracted wires and routed incrementally, in two rounds at
# most, since a buffer's own wires are known only once routed
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$::env(BLOCK_LATENCY) ne ""} {
  source flow/scripts/block_clocks.tcl
  set latencies [read_block_latencies $::env(BLOCK_LATENCY)]
  set corner    [lindex $::env(TIMING_CORNERS) 0]

  for {set round 0} {$round < 2} {incr round} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/route_blocks.spef
    read_spef $build/route_blocks.spef
    global_route -start_incremental
    set nets [balance_block_clocks $latencies clk clk $corner $::env(CLOCK_DELAY_CELLS)]
    if {$nets eq ""} {
      global_route -end_incremental
      break
    }
    detailed_placement
    foreach name $nets {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc ${report}_drc.rpt \
      -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  }
}

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# The routed tree and wires differ from their estimates, so the router's own
# repair evens out the tree and repairs setup and hold once more
if {$::env(PNR_ROUTE_REPAIR) ne ""} {
  source $::env(PNR_ROUTE_REPAIR)
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Fill must leave the wires clean
detailed_route -check_only -output_drc ${report}_drc_filled.rpt \
  -bottom_routing_layer $bottom -top_routing_layer $top

save_stage routed
