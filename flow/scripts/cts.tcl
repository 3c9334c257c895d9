# ============================================================================
# cts.tcl : clock tree, post-tree repair and detailed placement
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/clock_leaves.tcl
load_design placed
read_sdc $::env(FLOW_SDC)

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(LAYERS)

# The platform's clock wire values are for M2 and M3, about three times the
# resistance of the M5 that the tree's long wires take
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# The router's own settings of this level, and those behind placement of
# every level and of this one
foreach script [list $::env(PNR_SETTINGS) $::env(PNR_STAGE_SETTINGS) $::env(PNR_POST_PLACE_SETTINGS)] {
  if {$script ne ""} {
    source $script
  }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers that they talk to. Their clock pins leave the
# clock before the tree and join the register tree's leaves after it, on
# the leaf nets or, where a level asks for it, on buffers of their own.
set srams [detach_sram_clocks $::env(SRAMS)]

clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  {*}$::env(CTS_ARGS)

if {$::env(SRAM_CLOCK_BUFFER) ne ""} {
  if {$::env(SRAM_CLOCK_CHOICES) > 1} {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
  }
  attach_sram_clocks_buffered $srams $::env(SRAM_CLOCK_BUFFER) $::env(SRAM_CLOCK_CHOICES)
} else {
  attach_sram_clocks $srams $::env(CTS_ROOT_BUFFER)
}

# Registers that a level clocks one buffer later than their leaf, where the
# tree clocks them early against the registers that launch into them
if {$::env(DELAYED_CLOCKS) ne ""} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]} {
        continue
      }
      foreach pattern $::env(DELAYED_CLOCKS) {
        if {[string match $pattern [$inst getName]]} {
          lappend pins [get_pins [$inst getName]/CLK]
          break
        }
      }
    }
    if {[llength $pins] > 0} {
      insert_buffer -buffer_cell [lindex $::env(CLOCK_DELAY_CELLS) 0] -load_pins $pins \
        -buffer_name delayed_clock -net_name delayed_clock
      puts "[llength $pins] clock pins of [$net getName] one buffer later"
    }
  }
}

# The registers beside the hardened blocks' clock buffers one buffer later,
# and delay buffers in front of the blocks' clock pins, up to the mean
# arrival of the registers or to the latest block
# (flow/scripts/block_clocks.tcl), so that the repairs below see the
# blocks' clocks as routing will leave them; routing sizes them again
if {$::env(BLOCK_LATENCY) ne ""} {
  source flow/scripts/block_clocks.tcl
  set latencies [read_block_latencies $::env(BLOCK_LATENCY)]
  delay_register_subtrees $latencies clk $::env(CTS_BUFFERS)
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  balance_block_clocks $latencies clk clk [lindex $::env(TIMING_CORNERS) 0] $::env(CLOCK_DELAY_CELLS)
}

# The port budgets count from the register nearest the mean arrival, which
# the constraints find once the tree has parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
if {$::env(PORT_BUFFER_REACH) ne ""} {
  source flow/scripts/port_buffers.tcl
  buffers_to_ports $::env(PORT_BUFFER_REACH)
}
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
