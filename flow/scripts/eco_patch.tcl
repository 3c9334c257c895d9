# ============================================================================
# eco_patch.tcl : changed cones of the new netlist brought into the database
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/eco_cones.tcl

read_db $::env(ECO_START_DIR)/final.odb
source $::env(RC_SCRIPT)

set block  [ord::get_db_block]
set eco    $build/eco

# The A0 flow keeps its port nets from repair with DoNotTouch. The patch
# connects new pins to the scan enable's port net until the placement stage
# moves them to a leaf of its tree, and the later ECO stages keep every A0
# net from repair themselves, so the marks are cleared here.
set kept 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr kept
  }
}
puts "DoNotTouch cleared on $kept A0 nets"
set report $build/reports/eco_patch.rpt
file mkdir $eco

expr {srand(1)}

# Patterns from earlier proofs of the patch that found a difference. They
# steer every round, since a partner or a copied leaf that agrees with B on
# random words alone can still differ under a rare condition.
set patterns {}
if {[file exists $eco/patterns.txt]} {
  set channel [open $eco/patterns.txt]
  set patterns [lsearch -all -inline -not -exact [split [read $channel] \n] ""]
  close $channel
  puts "[llength $patterns] patterns from earlier proofs"
  eco::set_patterns $patterns
}

# ----------------------------------------------------------------------------
# Both netlists
# ----------------------------------------------------------------------------
# A is the routed A0 database, B the synthesized netlist of the changed RTL
eco::read_database A
eco::read_netlist B $::env(ECO_NETLIST)
eco::signatures A
eco::signatures B
puts "database: [llength [eco::side_insts A]] instances, netlist: [llength [eco::side_insts B]] instances"

set a_names [eco::by_norm A]

proc word_of {side net parity} {
  expr {$parity ? [eco::word $side $net] ^ [eco::word_mask] : [eco::word $side $net]}
}

# Ports that the layout flow drives itself, such as the scan outputs, keep
# A's function
proc layout_port {key} {
  foreach pattern $::env(ECO_LAYOUT_PORTS) {
    if {[string match port:$pattern $key]} {
      return 1
    }
  }
  return 0
}

set sinks_a [eco::sinks A]
set sinks_b {}
dict for {key sink} [eco::sinks B] {
  if {![layout_port $key]} {
    dict set sinks_b $key $sink
  }
}

# ----------------------------------------------------------------------------
# New registers and changed sinks
# ----------------------------------------------------------------------------
# A register, clock gate or macro of B that A lacks is new. Its outputs
# taint every net that they reach. A sink has changed when its word differs
# or it reads a tainted net: a difference that the random words miss, such
# as one that needs a new register's count to be high, still shows there.
set new_registers {}
foreach inst [eco::side_insts B] {
  if {$eco::kind($eco::cell(B,$inst)) eq "seq" && ![dict exists $a_names $inst]} {
    lappend new_registers $inst
  }
}
set new_outputs {}
foreach inst $new_registers {
  foreach pin $eco::outputs($eco::cell(B,$inst)) {
    if {[dict exists $eco::conn(B,$inst) $pin]} {
      dict set new_outputs [dict get $eco::conn(B,$inst) $pin] $inst
    }
  }
}
set tainted [eco::fanout B [dict keys $new_outputs]]
set new_leaves 0
foreach inst $new_registers {
  foreach pin $eco::outputs($eco::cell(B,$inst)) {
    set new_leaves [expr {$new_leaves | (1 << [eco::leaf_number inst:$inst/$pin])}]
  }
}

# A net of A and one of B alike in word
proc same_function {net_a net_b} {
  expr {[eco::word A $net_a] == [eco::word B $net_b]}
}

# Whether a net of A reads only leaves that a net of B reads, new registers
# aside. Words that agree on nets of different leaves come from a condition
# that the words missed.
proc within_leaves {net_a net_b} {
  expr {([eco::support A $net_a] & ~([eco::support B $net_b] & ~$::new_leaves)) == 0}
}

set changed   {}
set unchanged {}
dict for {key sink} $sinks_b {
  set net_b [lindex $sink 2]
  if {![dict exists $sinks_a $key]} {
    continue
  }
  set net_a [lindex [dict get $sinks_a $key] 2]
  if {[dict exists $tainted $net_b] || ![same_function $net_a $net_b]} {
    dict set changed $key 1
  } else {
    dict set unchanged $key 1
  }
}
puts "sinks: [dict size $sinks_b] in B, [dict size $changed] changed, [llength $new_registers] new registers"

# Sinks of A alone (scan pins, copies of clock gates) follow a changed sink
# that reads the same net, and keep their function otherwise
proc sink_roles {} {
  set ::followers {}
  set held {}
  set changed_nets {}
  dict for {key dummy} $::changed {
    dict set changed_nets [lindex [dict get $::sinks_a $key] 2] $key
  }
  dict for {key sink} $::sinks_a {
    set net [lindex $sink 2]
    if {[dict exists $::sinks_b $key]} {
      if {![dict exists $::changed $key]} {
        lappend held $net
      }
    } elseif {[dict exists $changed_nets $net]} {
      dict set ::followers $key [dict get $changed_nets $net]
    } else {
      lappend held $net
    }
  }
  # A net in the fan-in of an unchanged sink keeps its function
  set ::protected [eco::fanin A $held]
}
sink_roles

# Words of the sinks of A alone, which the check at the end holds them to
set alone_words {}
dict for {key sink} $sinks_a {
  if {![dict exists $sinks_b $key]} {
    dict set alone_words $key [eco::full_word A [lindex $sink 2]]
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set count     0
set new_cells {}
set touched   {}
set realized  {}
set sweep     {}

proc new_net {} {
  set name "eco_b0_net_[incr ::count]"
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name 1
  return $net
}

proc new_cell {master} {
  set object [[ord::get_db] findMaster $master]
  set name "eco_b0_[incr ::count]"
  set inst [odb::dbInst_create $::block $object $name]
  lappend ::new_cells $name
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# Nets of A by word, roots first. Words of all zeros or all ones come from
# ties alone, since a rare condition reads the same.
proc index_words {excluded} {
  set ::by_word {}
  foreach net [eco::side_nets A] {
    if {[dict exists $excluded $net] || ![info exists eco::driver(A,$net)]} {
      continue
    }
    set word [eco::word A $net]
    lassign $eco::driver(A,$net) inst pin
    set constant [expr {$word == 0 || $word == [eco::word_mask]}]
    if {$constant && ($inst eq "" || ![string match TIE* $eco::cell(A,$inst)])} {
      continue
    }
    set object [$::block findNet $net]
    if {$object eq "NULL" || [$object getSigType] eq "CLOCK"} {
      continue
    }
    set key [expr {$word & 0xffffffffffffffff}]
    if {[lindex [eco::root A $net] 0] eq $net} {
      dict set ::by_word $key [linsert [expr {[dict exists $::by_word $key] ? [dict get $::by_word $key] : {}}] 0 $net]
    } else {
      dict lappend ::by_word $key $net
    }
  }
}

# Nets of A of a word that a net of B or N has, whose leaves it reads, and
# whose whole truth table agrees where it is small enough to take
proc nets_of_word {word net_b {side B} {inverted 0}} {
  set key [expr {$word & 0xffffffffffffffff}]
  if {![dict exists $::by_word $key]} {
    return {}
  }
  set held [expr {$side eq "N" ? $::held_values : {}}]
  set skip [expr {$side eq "N" ? $::new_leaves : 0}]
  lmap net [dict get $::by_word $key] {
    if {[eco::word A $net] != $word || ![within_leaves $net $net_b] || ![in_sink_cones $net $net_b]
        || [eco::exact A $net $side $net_b $inverted $held $skip] == 0} {
      continue
    }
    set net
  }
}

# The net of A that carries a net of B: the root that was given its
# function, a net of the same word, or a copy of B's gates
proc realize {net_b} {
  if {[dict exists $::realized $net_b]} {
    return [$::block findNet [dict get $::realized $net_b]]
  }
  if {![dict exists $::tainted $net_b]} {
    set found [lindex [nets_of_word [eco::word B $net_b] $net_b] 0]
    if {$found ne ""} {
      dict set ::realized $net_b $found
      return [$::block findNet $found]
    }
  }
  if {![info exists eco::driver(B,$net_b)]} {
    error "net $net_b of B has no driver and no equal in A"
  }
  lassign $eco::driver(B,$net_b) gate pin
  if {$gate eq "" || $eco::kind($eco::cell(B,$gate)) ne "comb"} {
    error "$net_b of B comes from [expr {$gate eq {} ? "port $pin" : $gate}], which A lacks"
  }
  set master $eco::cell(B,$gate)
  if {[eco::passive $master] == 0} {
    set net [realize [dict get $eco::conn(B,$gate) [lindex $eco::inputs($master) 0]]]
    dict set ::realized $net_b [$net getName]
    return $net
  }
  copy_gate $gate {}
  return [$::block findNet [dict get $::realized $net_b]]
}

# A copy of a gate of B, with given nets of A on some outputs and new nets
# on the rest
proc copy_gate {gate targets} {
  set master $eco::cell(B,$gate)
  set inst [new_cell $master]
  foreach pin $eco::outputs($master) {
    if {![dict exists $eco::conn(B,$gate) $pin]} {
      continue
    }
    if {[dict exists $targets $pin]} {
      set net [$::block findNet [dict get $targets $pin]]
    } else {
      set net [new_net]
    }
    connect $inst $pin $net
    dict set ::realized [dict get $eco::conn(B,$gate) $pin] [$net getName]
  }
  foreach pin $eco::inputs($master) {
    if {[dict exists $eco::conn(B,$gate) $pin]} {
      connect $inst $pin [realize [dict get $eco::conn(B,$gate) $pin]]
    }
  }
  return $inst
}

# A root of A given B's function or its complement: its old driver lets go,
# and a copy of B's driver takes its place, or an inverter or a buffer from
# B's net
proc drive_root {root_a root_b inverted} {
  set net [$::block findNet $root_a]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ::sweep [[$iterm getInst] getName]
      $iterm disconnect
    }
  }
  dict set ::touched $root_a 1
  lassign [expr {[info exists eco::driver(B,$root_b)] ? $eco::driver(B,$root_b) : {"" ""}}] gate pin
  if {!$inverted && $gate ne "" && $eco::kind($eco::cell(B,$gate)) eq "comb" && [eco::passive $eco::cell(B,$gate)] < 0} {
    copy_gate $gate [dict create $pin $root_a]
    return
  }
  if {[dict exists $::realized $root_b] && [dict get $::realized $root_b] eq $root_a} {
    dict unset ::realized $root_b
  }
  set source [realize $root_b]
  set driver [new_cell [expr {$inverted ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]]
  connect $driver A $source
  connect $driver Y $net
  if {!$inverted} {
    dict set ::realized $root_b $root_a
  }
}

# A gate whose outputs drive nothing goes, and so in turn do the gates that
# fed only it. Registers, macros and the new cells stay.
set removed {}
proc sweep_dead {} {
  while {[llength $::sweep] > 0} {
    set ::sweep [lassign $::sweep name]
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [string match eco_b0_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$eco::kind($master) ne "comb"} {
      continue
    }
    set live 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        incr live [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr live
          }
        }
      } else {
        lappend inputs $net
      }
    }
    if {$live > 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
      }
    }
    dict incr ::removed $master
    odb::dbInst_destroy $inst
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ::sweep [[$iterm getInst] getName]
        }
      }
    }
  }
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched $name
      odb::dbNet_destroy $net
    }
  }
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Each takes the scan twin of its master. Clock, scan enable and chain are
# joined once it is placed. Its clock domain is named by the port, or by
# the enable in A of its clock gate, which the gate's copies share.
set register_file [open $eco/new_registers.txt w]
set register_insts {}
foreach inst $new_registers {
  set master $eco::cell(B,$inst)
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    error "new register $inst is a $master, which has no scan twin here"
  }
  set object [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name   [string map {\[ \\\[ \] \\\]} $inst]
  set flop   [odb::dbInst_create $block $object $name]
  dict set register_insts $inst $flop
  set net [new_net]
  connect $flop QN $net
  dict set realized [dict get $eco::conn(B,$inst) QN] [$net getName]

  # The clock comes for now from the port or the clock gate itself, the
  # scan input from the flop's own output, and the scan enable from the
  # port, so that the patch can be proved before it is placed
  lassign [eco::root B [dict get $eco::conn(B,$inst) CLK]] clock_root parity
  lassign $eco::driver(B,$clock_root) source pin
  if {$source eq ""} {
    set domain port:$pin
    set clock [[$block findBTerm $pin] getNet]
  } elseif {[dict exists $a_names $source] && [dict exists $eco::conn(A,[dict get $a_names $source]) ENA]} {
    set gate [dict get $a_names $source]
    set domain enable:[lindex [eco::root A [dict get $eco::conn(A,$gate) ENA]] 0]
    set clock [$block findNet [dict get $eco::conn(A,$gate) GCLK]]
  } else {
    error "new register $inst is clocked from $source, which A lacks"
  }
  connect $flop CLK $clock
  connect $flop SE [[$block findBTerm scan_en] getNet]
  connect $flop SI $net
  puts $register_file [list $name $domain]
}
close $register_file

# ----------------------------------------------------------------------------
# Partner rounds: nets of A that stand for the first changed nets of B
# ----------------------------------------------------------------------------
# With the new registers held at the value under which B acts as A, a
# changed net of B reads the same word as each net of A that stood for it,
# such as a grant and its copies. Such a net that serves no unchanged sink
# is driven anew with B's function, and A's logic behind it stays. One that
# also serves unchanged sinks keeps them, and its other loads move to a new
# net with B's function.
foreach name [array names eco::cell B,*] {
  set eco::cell(N,[string range $name 2 end]) $eco::cell($name)
}
foreach array {conn driver loads norm} {
  foreach name [array names eco::$array B,*] {
    set eco::${array}(N,[string range $name 2 end]) [set eco::${array}($name)]
  }
}

# Words of the tainted nets of N with each new register's output held
proc hold_registers {held} {
  foreach net [dict keys $::tainted] {
    unset -nocomplain eco::value(N,$net)
  }
  dict for {net word} $held {
    set eco::value(N,$net) $word
  }
}

proc held_matches {} {
  set matches 0
  dict for {key dummy} $::changed {
    set net_b [lindex [dict get $::sinks_b $key] 2]
    if {[eco::word N $net_b] == [eco::word A [lindex [dict get $::sinks_a $key] 2]]} {
      incr matches
    }
  }
  return $matches
}

# Each output starts at ones (the flop cleared), and flips where that makes
# more of the changed sinks read as in A
set held {}
foreach net [dict keys $new_outputs] {
  dict set held $net $eco::mask
}
hold_registers $held
set best [held_matches]
foreach net [dict keys $new_outputs] {
  dict set held $net 0
  hold_registers $held
  set matches [held_matches]
  if {$matches > $best} {
    set best $matches
  } else {
    dict set held $net $eco::mask
  }
}
hold_registers $held
puts "new registers held: $best of [dict size $changed] changed sinks read as in A"
set held_values {}
dict for {net word} $held {
  dict set held_values $net [expr {$word != 0}]
}

# Load pins in a net's tree of buffers and inverters that may take the new
# function, as {instance pin parity}: gates that serve no unchanged sink,
# and changed sinks that read the same net of B
proc movable_loads {net_a net_b inverted} {
  set found {}
  set work [list [list $net_a 0]]
  while {[llength $work] > 0} {
    set work [lassign $work item]
    lassign $item net parity
    if {![info exists eco::loads(A,$net)]} {
      continue
    }
    foreach load $eco::loads(A,$net) {
      lassign $load inst pin
      if {$inst eq ""} {
        continue
      }
      set master $eco::cell(A,$inst)
      set flip [eco::passive $master]
      if {$flip >= 0} {
        set output [lindex $eco::outputs($master) 0]
        if {[dict exists $eco::conn(A,$inst) $output]} {
          lappend work [list [dict get $eco::conn(A,$inst) $output] [expr {$parity ^ $flip}]]
        }
        continue
      }
      if {$eco::kind($master) eq "seq"} {
        set key $eco::norm(A,$inst)/$pin
        if {[dict exists $::changed $key]
            && [eco::root B [lindex [dict get $::sinks_b $key] 2]] eq [list $net_b [expr {$parity ^ $inverted}]]} {
          lappend found [list $inst $pin $parity]
        }
        continue
      }
      if {$eco::kind($master) ne "comb"} {
        continue
      }
      set free 1
      foreach output $eco::outputs($master) {
        if {[dict exists $eco::conn(A,$inst) $output]
            && [dict exists $::protected [lindex [eco::root A [dict get $eco::conn(A,$inst) $output]] 0]]} {
          set free 0
        }
      }
      if {$free} {
        lappend found [list $inst $pin $parity]
      }
    }
  }
  return $found
}

# Whether a net of A lies in the cone of a changed sink that a net of B
# reaches. A net of A elsewhere whose word agrees is a coincidence.
proc in_sink_cones {net_a net_b} {
  foreach key [dict keys [reached_sinks B $net_b]] {
    if {![info exists ::sink_fanin($key)]} {
      set ::sink_fanin($key) [eco::fanin A [list [lindex [dict get $::sinks_a $key] 2]]]
    }
    if {[dict exists $::sink_fanin($key) $net_a]} {
      return 1
    }
  }
  return 0
}

# Changed sinks that a net reaches through gates, on either side
proc reached_sinks {side net} {
  if {[info exists ::reach($side,$net)]} {
    return $::reach($side,$net)
  }
  set keys {}
  foreach item [dict keys [eco::fanout $side [list $net]]] {
    if {![info exists eco::loads($side,$item)]} {
      continue
    }
    foreach load $eco::loads($side,$item) {
      lassign $load inst pin
      set key [expr {$inst eq "" ? "port:$pin" : "$eco::norm($side,$inst)/$pin"}]
      if {[dict exists $::changed $key]} {
        dict set keys $key 1
      }
    }
  }
  set ::reach($side,$net) $keys
  return $keys
}

# The complement of a net of B, by one inverter for each net
set inverted_nets {}
proc realize_parity {net_b parity} {
  if {!$parity} {
    return [realize $net_b]
  }
  if {![dict exists $::inverted_nets $net_b]} {
    set inverter [new_cell INVx2_ASAP7_75t_R]
    set net [new_net]
    connect $inverter A [realize $net_b]
    connect $inverter Y $net
    dict set ::inverted_nets $net_b [$net getName]
  }
  return [$::block findNet [dict get $::inverted_nets $net_b]]
}

# Load pins in a net's tree of buffers and inverters, as {instance pin
# parity reached}, with the changed sinks that each reaches. Gates that
# serve an unchanged sink stay.
proc shared_loads {net_a} {
  set found {}
  set work [list [list $net_a 0]]
  while {[llength $work] > 0} {
    set work [lassign $work item]
    lassign $item net parity
    if {![info exists eco::loads(A,$net)]} {
      continue
    }
    foreach load $eco::loads(A,$net) {
      lassign $load inst pin
      if {$inst eq ""} {
        continue
      }
      set master $eco::cell(A,$inst)
      set flip [eco::passive $master]
      if {$flip >= 0} {
        set output [lindex $eco::outputs($master) 0]
        if {[dict exists $eco::conn(A,$inst) $output]} {
          lappend work [list [dict get $eco::conn(A,$inst) $output] [expr {$parity ^ $flip}]]
        }
        continue
      }
      if {$eco::kind($master) eq "seq"} {
        set key $eco::norm(A,$inst)/$pin
        if {[dict exists $::changed $key]} {
          lappend found [list $inst $pin $parity [list $key]]
        }
        continue
      }
      if {$eco::kind($master) ne "comb"} {
        continue
      }
      set reached {}
      set free 1
      foreach output $eco::outputs($master) {
        if {![dict exists $eco::conn(A,$inst) $output]} {
          continue
        }
        set net_out [dict get $eco::conn(A,$inst) $output]
        if {[dict exists $::protected [lindex [eco::root A $net_out] 0]]} {
          set free 0
        }
        set reached [concat $reached [dict keys [reached_sinks A $net_out]]]
      }
      if {$free && [llength $reached] > 0} {
        lappend found [list $inst $pin $parity $reached]
      }
    }
  }
  return $found
}

# Nets of B from the new registers outwards that reach a changed sink. At
# each changed root, every root of A of the same held word is driven anew,
# or has its free loads moved, and the search stops there. A root driven
# anew reads B's word from then on, so the next round, on the database
# read again, goes past it to the sinks that still differ.
proc partner_round {} {
  array unset ::reach
  index_words {}
  set want   {}
  set moves  {}
  set claims {}
  set order  {}
  set work   [dict keys $::new_outputs]
  set seen  {}
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[dict exists $seen $net] || [dict size [reached_sinks B $net]] == 0} {
      continue
    }
    dict set seen $net 1
    set acted 0
    if {![dict exists $::new_outputs $net] && [lindex [eco::root B $net] 0] eq $net} {
      foreach inverted {0 1} {
        foreach candidate [nets_of_word [word_of N $net $inverted] $net N $inverted] {
          if {[lindex [eco::root A $candidate] 0] ne $candidate || [dict exists $::settled $candidate]} {
            continue
          }
          set gate [lindex $eco::driver(A,$candidate) 0]
          if {$gate eq "" || $eco::kind($eco::cell(A,$gate)) ne "comb"} {
            continue
          }
          if {![dict exists $claims $candidate]} {
            lappend order $candidate
          }
          dict lappend claims $candidate [list $net $inverted]
          set acted 1
        }
      }
    }
    if {$acted || ![info exists eco::loads(B,$net)]} {
      continue
    }
    foreach load $eco::loads(B,$net) {
      lassign $load inst pin
      if {$inst eq "" || $eco::kind($eco::cell(B,$inst)) ne "comb"} {
        continue
      }
      foreach output $eco::outputs($eco::cell(B,$inst)) {
        if {[dict exists $eco::conn(B,$inst) $output]} {
          lappend work [dict get $eco::conn(B,$inst) $output]
        }
      }
    }
  }

  # A root that stands for one net of B takes its function, or moves its
  # free loads where it also serves unchanged sinks. One that stands for
  # several, such as a request that each bank's copy of the arbiter now
  # gates with its own age, keeps its function, and each load moves to the
  # net of B whose changed sinks it reaches.
  foreach candidate $order {
    set claimants [dict get $claims $candidate]
    if {[llength $claimants] == 1} {
      lassign [lindex $claimants 0] net inverted
      if {![dict exists $::protected $candidate]} {
        dict set want $candidate [list $net $inverted]
        continue
      }
      foreach load [movable_loads $candidate $net $inverted] {
        lassign $load inst pin parity
        lappend moves [list $inst $pin $net [expr {$parity ^ $inverted}]]
      }
      continue
    }
    foreach load [shared_loads $candidate] {
      lassign $load inst pin parity reached
      set best {}
      set best_count 0
      foreach claimant $claimants {
        lassign $claimant net inverted
        set count 0
        foreach key $reached {
          if {[dict exists [reached_sinks B $net] $key]} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best $claimant
          set best_count $count
        }
      }
      if {$best_count > 0} {
        lassign $best net inverted
        lappend moves [list $inst $pin $net [expr {$parity ^ $inverted}]]
      }
    }
  }

  # A root dealt with here is not taken again, so that a later round goes
  # past the nets of B that it stood for
  foreach candidate $order {
    dict set ::settled $candidate 1
  }

  # Roots that take a new function leave the word index
  index_words [eco::fanout_passive A [dict keys $want]]
  dict for {root_a wanted} $want {
    lassign $wanted root_b inverted
    if {!$inverted} {
      dict set ::realized $root_b $root_a
    }
  }
  dict for {root_a wanted} $want {
    drive_root $root_a {*}$wanted
  }
  foreach move $moves {
    lassign $move inst_name pin net_b parity
    set inst [$::block findInst $inst_name]
    set old  [[$inst findITerm $pin] getNet]
    connect $inst $pin [realize_parity $net_b $parity]
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ::sweep [[$iterm getInst] getName]
      }
    }
  }
  sweep_dead
  incr ::partner_roots [dict size $want]
  incr ::partner_moves [llength $moves]
  return [expr {[dict size $want] + [llength $moves]}]
}

# The sinks that differ from B on the database as it stands
proc differing_sinks {} {
  array unset ::sink_fanin
  eco::read_database A
  eco::signatures A
  set ::sinks_a [eco::sinks A]
  set ::changed {}
  dict for {key sink} $::sinks_b {
    if {[dict exists $::sinks_a $key]
        && ![same_function [lindex [dict get $::sinks_a $key] 2] [lindex $sink 2]]} {
      dict set ::changed $key 1
    }
  }
  sink_roles
}

set partner_roots 0
set partner_moves 0
set settled {}
set rounds 0
while {$rounds < 8} {
  incr rounds
  set acted [partner_round]
  if {$rounds == 1} {
    dict for {inst flop} $register_insts {
      connect $flop D [realize [dict get $eco::conn(B,$inst) D]]
    }
  }
  differing_sinks
  puts "partner round $rounds: $acted nets driven anew or pins moved, [dict size $changed] sinks differ"
  if {$acted == 0 || [dict size $changed] == 0} {
    break
  }
}
set first_round $partner_roots
set first_moves $partner_moves

# ----------------------------------------------------------------------------
# Last round: sinks that still differ
# ----------------------------------------------------------------------------
# Each sink that differs asks for B's function on its pin. A net of A whose
# word already equals it serves as it is. Otherwise its root takes the
# function, or its complement: its driver is kept where B's driver is the
# same gate and every input either serves or can take B's function in turn,
# and replaced by a copy of B's driver otherwise. A protected root, or one
# already asked for another function, leaves the pin to be moved to a net
# of its own.
puts "last round: [dict size $changed] sinks still differ"

set want      {}
set kept      {}
set copied    {}
set reconnect {}

proc satisfied {root_a parity_a root_b parity_b} {
  expr {[word_of A $root_a $parity_a] == [word_of B $root_b $parity_b] && [within_leaves $root_a $root_b]
        && [eco::exact A $root_a B $root_b [expr {$parity_a ^ $parity_b}]] != 0}
}

proc require_pin {inst pin net_a net_b} {
  lassign [eco::root A $net_a] root_a parity_a
  lassign [eco::root B $net_b] root_b parity_b
  if {[satisfied $root_a $parity_a $root_b $parity_b]} {
    return
  }
  if {[redrive $root_a $root_b [expr {$parity_a ^ $parity_b}]]} {
    return
  }
  lappend ::reconnect [list $inst $pin $net_b]
}

# A root that can take a new function: driven by a gate, not protected, and
# not yet asked for another
proc free_root {root_a root_b inverted} {
  if {[dict exists $::want $root_a]} {
    return [expr {[dict get $::want $root_a] eq [list $root_b $inverted]}]
  }
  if {[dict exists $::protected $root_a] || ![info exists eco::driver(A,$root_a)]} {
    return 0
  }
  set gate [lindex $eco::driver(A,$root_a) 0]
  expr {$gate ne "" && $eco::kind($eco::cell(A,$gate)) eq "comb"}
}

# Inputs that are alike in a gate's function, by the kit's pin names: A1 to
# A3 of an AO or OA gate, every input of an AND, OR or XOR
proc pin_group {master pin} {
  regexp {^([A-Z0-9]+?)x} $master -> base
  if {[regexp {^(AOI|OAI|AO|OA)[0-9]+$} $base]} {
    return [string trimright $pin 0123456789]
  }
  if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR)[0-9]+$} $base]} {
    return inputs
  }
  return $pin
}

# Pin pairs {pin-of-A pin-of-B} under which a gate of A can stand for a gate
# of B, or an empty list. Pins of one group pair first where their words
# agree; the rest must be free to take B's function.
proc gate_pairs {gate_a gate_b pin} {
  set master_a $eco::cell(A,$gate_a)
  set master_b $eco::cell(B,$gate_b)
  if {$eco::kind($master_a) ne "comb" || $eco::kind($master_b) ne "comb"} {
    return {}
  }
  if {[llength $eco::outputs($master_a)] != 1 || $eco::outputs($master_a) ne $eco::outputs($master_b)
      || $eco::inputs($master_a) ne $eco::inputs($master_b)
      || $eco::function($master_a,$pin) ne $eco::function($master_b,$pin)} {
    return {}
  }
  set groups {}
  foreach input $eco::inputs($master_a) {
    dict lappend groups [pin_group $master_a $input] $input
  }
  set pairs {}
  dict for {group pins} $groups {
    set open_a $pins
    set open_b {}
    foreach pin_b $pins {
      lassign [eco::root B [dict get $eco::conn(B,$gate_b) $pin_b]] root_b parity_b
      set found -1
      foreach pin_a $open_a {
        lassign [eco::root A [dict get $eco::conn(A,$gate_a) $pin_a]] root_a parity_a
        if {[satisfied $root_a $parity_a $root_b $parity_b]} {
          set found [lsearch -exact $open_a $pin_a]
          break
        }
      }
      if {$found < 0} {
        lappend open_b $pin_b
      } else {
        lappend pairs [list [lindex $open_a $found] $pin_b]
        set open_a [lreplace $open_a $found $found]
      }
    }
    foreach pin_a $open_a pin_b $open_b {
      lassign [eco::root A [dict get $eco::conn(A,$gate_a) $pin_a]] root_a parity_a
      lassign [eco::root B [dict get $eco::conn(B,$gate_b) $pin_b]] root_b parity_b
      if {![free_root $root_a $root_b [expr {$parity_a ^ $parity_b}]]} {
        return {}
      }
      lappend pairs [list $pin_a $pin_b]
    }
  }
  return $pairs
}

proc redrive {root_a root_b inverted} {
  if {![free_root $root_a $root_b $inverted]} {
    return 0
  }
  if {[dict exists $::want $root_a]} {
    return 1
  }
  dict set ::want $root_a [list $root_b $inverted]

  lassign $eco::driver(A,$root_a) gate_a pin_a
  set pairs {}
  if {!$inverted && [info exists eco::driver(B,$root_b)]} {
    lassign $eco::driver(B,$root_b) gate_b pin_b
    if {$gate_b ne "" && $pin_a eq $pin_b && ![dict exists $::kept $gate_a]} {
      set pairs [gate_pairs $gate_a $gate_b $pin_a]
    }
  }
  if {[llength $pairs] > 0} {
    dict set ::kept $gate_a $gate_b
    foreach pair $pairs {
      lassign $pair input_a input_b
      require_pin $gate_a $input_a [dict get $eco::conn(A,$gate_a) $input_a] [dict get $eco::conn(B,$gate_b) $input_b]
    }
  } else {
    dict set ::copied $root_a [list $root_b $inverted]
  }
  return 1
}

dict for {key dummy} $changed {
  lassign [dict get $sinks_a $key] inst pin net_a
  require_pin $inst $pin $net_a [lindex [dict get $sinks_b $key] 2]
}
puts "last round: [dict size $want] nets driven anew, [dict size $kept] gates kept,\
  [dict size $copied] replaced, [llength $reconnect] pins moved"

# Nets realized before stay; the index is rebuilt on the new words, without
# the roots that change now
index_words [eco::fanout_passive A [dict keys $want]]
dict for {root_a wanted} $want {
  lassign $wanted root_b inverted
  if {!$inverted} {
    dict set realized $root_b $root_a
  }
}
dict for {root_a wanted} $copied {
  drive_root $root_a {*}$wanted
}
foreach item $reconnect {
  lassign $item inst_name pin net_b
  set net [realize $net_b]
  if {$inst_name eq ""} {
    set port [$block findBTerm $pin]
    set old  [$port getNet]
    $port disconnect
    $port connect $net
    dict set touched [$old getName] 1
    dict set touched [$net getName] 1
  } else {
    set inst [$block findInst $inst_name]
    set old  [[$inst findITerm $pin] getNet]
    connect $inst $pin $net
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend sweep [[$iterm getInst] getName]
    }
  }
}
sweep_dead

# ----------------------------------------------------------------------------
# Check by words
# ----------------------------------------------------------------------------
# The edited database against B at every sink, with the same words on the
# leaves. A sink of A alone keeps its first word, or takes B's word of a
# sink on the same net.
eco::read_database C
eco::signatures C
set sinks_c [eco::sinks C]
set named_nets {}
dict for {key sink} $sinks_c {
  if {[dict exists $sinks_b $key]} {
    dict set named_nets [lindex $sink 2] $key
  }
}
set misses {}
dict for {key sink} $sinks_c {
  set net_c [lindex $sink 2]
  if {[dict exists $sinks_b $key]} {
    set net_b [lindex [dict get $sinks_b $key] 2]
    set expected [eco::word B $net_b]
  } elseif {[dict exists $named_nets $net_c]} {
    set expected [eco::word B [lindex [dict get $sinks_b [dict get $named_nets $net_c]] 2]]
  } elseif {[dict exists $alone_words $key]} {
    set expected [dict get $alone_words $key]
  } else {
    continue
  }
  if {[eco::word C $net_c] != $expected} {
    lappend misses $key
  }
}
dict for {key sink} $sinks_b {
  if {![dict exists $sinks_c $key]} {
    lappend misses "$key (missing)"
  }
}

# ----------------------------------------------------------------------------
# Report and lists for the later stages
# ----------------------------------------------------------------------------
set added {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict incr added [[$inst getMaster] getName]
  }
}
set channel [open $report w]
puts $channel [format "%-36s %d" "new registers" [llength $new_registers]]
puts $channel [format "%-36s %d" "partner rounds" $rounds]
puts $channel [format "%-36s %d" "nets driven anew by partners" $first_round]
puts $channel [format "%-36s %d" "load pins moved to partners" $first_moves]
puts $channel [format "%-36s %d" "sinks differing after them" [dict size $changed]]
puts $channel [format "%-36s %d" "nets driven anew, last round" [dict size $want]]
puts $channel [format "%-36s %d" "gates kept on such nets" [dict size $kept]]
puts $channel [format "%-36s %d" "drivers replaced by copies" [dict size $copied]]
puts $channel [format "%-36s %d" "pins moved to new nets" [llength $reconnect]]
puts $channel [format "%-36s %d" "cells added" [expr {[tcl::mathop::+ 0 {*}[dict values $added]] + [llength $new_registers]}]]
puts $channel [format "%-36s %d" "cells removed" [tcl::mathop::+ 0 {*}[dict values $removed]]]
puts $channel [format "%-36s %d" "nets touched" [dict size $touched]]
puts $channel [format "%-36s %d" "sinks that miss B's word" [llength $misses]]
puts $channel "\nadded"
dict for {master number} $added {
  puts $channel [format "  %-34s %d" $master $number]
}
puts $channel "\nremoved"
dict for {master number} $removed {
  puts $channel [format "  %-34s %d" $master $number]
}
foreach key $misses {
  puts $channel "miss $key"
}
close $channel
puts [exec head -12 $report]

set channel [open $eco/new_cells.txt w]
foreach name $new_cells {
  if {[$block findInst $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel
set channel [open $eco/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

if {[llength $misses] > 0} {
  error "[llength $misses] sinks miss the new netlist's function, first [lindex $misses 0]"
}

save_stage patched
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $build/patched.v
