# ============================================================================
# scan.tcl : plain flops swapped for their scan twins
# ============================================================================

source flow/scripts/load.tcl
load_design floorplan

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]

# DFFHQNxN and SDFHxN both hold the complement of the data at QN, so the
# twin drops in pin for pin. SE joins scan_en and SI waits for the stitching
# after global placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr kept $master_name
    }
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

puts "swapped $swapped flops for scan flops"
dict for {master count} $kept {
  puts "kept $count of $master"
}

save_stage scan
