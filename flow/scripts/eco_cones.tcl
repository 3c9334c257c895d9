# ============================================================================
# eco_cones.tcl : netlists, signatures and cone matching of a functional ECO
# ============================================================================

# Side A is the routed database, side B the netlist of the changed RTL.
# Both are held in the same arrays, keyed by side, so that one set of
# procedures walks either. Registers, clock gates and macros pair by name;
# gates and nets pair by function, from random words on the registers'
# outputs and the input ports.

namespace eval eco {
  variable random_width 4096
  variable patterns {}
  variable width 4096
  variable mask  [expr {(1 << 4096) - 1}]
  variable leaf
  variable kind
  variable inputs
  variable outputs
  variable clock_pin
  variable function
  variable cell
  variable conn
  variable driver
  variable loads
  variable ports
  variable norm
  variable value
  variable canon
  variable supports
  variable leaf_numbers
}

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------
# kind(master) is seq for registers, clock gates and macros, whose outputs
# are leaves, comb for gates with a Liberty function on every output, and
# phys for taps and fill
proc eco::master_info {name} {
  variable kind
  variable inputs
  variable outputs
  variable clock_pin
  variable function
  if {[info exists kind($name)]} {
    return
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  set ins  {}
  set outs {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outs $pin
    } else {
      lappend ins $pin
    }
    if {$type eq "CLOCK" || $pin in {CLK clk}} {
      set clock_pin($name,$pin) 1
    }
  }
  set inputs($name)  [lsort $ins]
  set outputs($name) [lsort $outs]

  if {[$master isBlock] || [$master isSequential]} {
    set kind($name) seq
    return
  }
  if {[llength $outs] == 0} {
    set kind($name) phys
    return
  }
  set kind($name) comb
  foreach pin $outs {
    set port [lindex [get_lib_pins -quiet $name/$pin] 0]
    set text ""
    if {$port ne ""} {
      set text [get_property $port function]
    }
    if {$text eq ""} {
      set kind($name) seq
      return
    }
    set function($name,$pin) $text
    compile_function $name $pin $text $inputs($name)
  }
}

# A Liberty function as a procedure over words of width bits, with the
# master's inputs as arguments in sorted order
proc eco::compile_function {master pin text arguments} {
  set body ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*+^&|~]} $text] {
    switch -- $token {
      *       { append body " & " }
      +       { append body " | " }
      !       { append body "~" }
      0       { append body "0" }
      1       { append body "(-1)" }
      default {
        if {[regexp {^[A-Za-z_]} $token]} {
          if {$token ni $arguments} {
            error "$master/$pin: function $text names $token"
          }
          append body "\$$token"
        } else {
          append body $token
        }
      }
    }
  }
  proc ::eco::fn_${master}_$pin $arguments "expr {($body) & \$::eco::mask}"
}

# A buffer or an inverter: a gate of one input whose function is that input
# or its complement, as 0 or 1, else -1
proc eco::passive {master} {
  variable kind
  variable inputs
  variable outputs
  variable function
  master_info $master
  if {$kind($master) ne "comb" || [llength $inputs($master)] != 1 || [llength $outputs($master)] != 1} {
    return -1
  }
  set input [lindex $inputs($master) 0]
  set text  [string map {" " "" ( "" ) ""} $function($master,[lindex $outputs($master) 0])]
  if {$text eq $input} {
    return 0
  }
  if {$text eq "!$input"} {
    return 1
  }
  return -1
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
proc eco::clear_side {side} {
  foreach name {cell conn driver loads ports norm value canon supports} {
    variable $name
    array unset $name "$side,*"
  }
}

proc eco::add_pin {side inst pin net} {
  variable cell
  variable outputs
  variable driver
  variable loads
  if {$pin in $outputs($cell($side,$inst))} {
    set driver($side,$net) [list $inst $pin]
  } else {
    lappend loads($side,$net) [list $inst $pin]
  }
}

# Side A from the database. Names lose the escapes that the database keeps.
proc eco::read_database {side} {
  variable cell
  variable conn
  variable driver
  variable loads
  variable ports
  variable norm
  clear_side $side
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
      set ports($side,$name) input
      set driver($side,[$net getName]) [list "" $name]
    } else {
      set ports($side,$name) output
      lappend loads($side,[$net getName]) [list "" $name]
    }
  }
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    master_info $master
    set cell($side,$name) $master
    set norm($side,$name) [string map {\\ ""} $name]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      dict set pins $pin [$net getName]
      add_pin $side $name $pin [$net getName]
    }
    set conn($side,$name) $pins
  }
}

# Side B from a flat gate-level netlist as synthesis writes it, one pin a
# line
proc eco::read_netlist {side file} {
  variable cell
  variable conn
  variable driver
  variable loads
  variable ports
  variable norm
  clear_side $side
  set channel [open $file]
  set inst ""
  while {[gets $channel line] >= 0} {
    if {$inst ne ""} {
      if {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin net]} {
        set net [string trim $net]
        if {[string index $net 0] eq "\{"} {
          # A bus, most significant bit first
          set bits [lmap bit [split [string trim $net "{} "] ,] {string trim $bit}]
          set index [llength $bits]
          foreach bit $bits {
            dict set pins $pin\[[incr index -1]\] $bit
          }
        } elseif {$net ne ""} {
          dict set pins $pin $net
        }
      } elseif {[regexp {^\s*\);} $line]} {
        set conn($side,$inst) $pins
        dict for {pin net} $pins {
          add_pin $side $inst $pin $net
        }
        set inst ""
      }
      continue
    }
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      if {$high eq ""} {
        set ports($side,$name) $direction
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          set ports($side,$name\[$bit\]) $direction
        }
      }
    } elseif {[regexp {^\s*(\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master name]} {
      if {$master in {module wire input output}} {
        continue
      }
      set inst [string trimleft $name \\]
      master_info $master
      set cell($side,$inst) $master
      set norm($side,$inst) $inst
      set pins {}
    }
  }
  close $channel
  foreach key [array names ports "$side,*"] {
    set name [string range $key [string length $side,] end]
    if {$ports($key) eq "input"} {
      set driver($side,$name) [list "" $name]
    } else {
      lappend loads($side,$name) [list "" $name]
    }
  }
}

proc eco::side_insts {side} {
  variable cell
  lmap key [array names cell "$side,*"] {
    string range $key [string length $side,] end
  }
}

proc eco::side_nets {side} {
  variable driver
  variable loads
  set nets {}
  foreach key [concat [array names driver "$side,*"] [array names loads "$side,*"]] {
    dict set nets [string range $key [string length $side,] end] 1
  }
  dict keys $nets
}

# Instances by their name without escapes
proc eco::by_norm {side} {
  variable norm
  set table {}
  foreach key [array names norm "$side,*"] {
    dict set table $norm($key) [string range $key [string length $side,] end]
  }
  return $table
}

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# A leaf's word is drawn once by its name, so that a register, a macro pin
# or an input port gives the same word on both sides. Random bits come
# first. Each given pattern, a dict from leaf names to 0 or 1, adds 64 bits
# in which the leaves that it names hold its value and the rest are random.
proc eco::set_patterns {list} {
  variable patterns $list
  variable random_width
  variable width [expr {$random_width + 64 * [llength $list]}]
  variable mask  [expr {(1 << $width) - 1}]
}

proc eco::random_bits {count} {
  set word 0
  for {set bit 0} {$bit < $count} {incr bit 30} {
    set word [expr {($word << 30) | int(rand() * 1073741824)}]
  }
  expr {$word & ((1 << $count) - 1)}
}

# Random bits of a pattern come from the leaf's name and the pattern's
# number, so that the first bits of every word stay as they were without
# patterns
proc eco::name_bits {key index} {
  expr {([zlib crc32 "$key/$index/high"] << 32) | [zlib crc32 "$key/$index/low"]}
}

proc eco::leaf_word {key} {
  variable leaf
  variable random_width
  variable patterns
  if {![info exists leaf($key)]} {
    set word [random_bits $random_width]
    set shift $random_width
    set index 0
    foreach pattern $patterns {
      if {[dict exists $pattern $key]} {
        set bits [expr {[dict get $pattern $key] ? 0xffffffffffffffff : 0}]
      } else {
        set bits [name_bits $key $index]
      }
      incr index
      set word [expr {$word | ($bits << $shift)}]
      incr shift 64
    }
    set leaf($key) $word
  }
  return $leaf($key)
}

proc eco::word_mask {} {
  variable mask
  return $mask
}

proc eco::word {side net} {
  full_word $side $net
}

proc eco::full_word {side net} {
  variable value
  variable driver
  variable cell
  variable conn
  variable kind
  variable inputs
  variable norm
  if {[info exists value($side,$net)]} {
    return $value($side,$net)
  }
  if {![info exists driver($side,$net)]} {
    set value($side,$net) 0
    return 0
  }
  lassign $driver($side,$net) inst pin
  if {$inst eq ""} {
    set word [leaf_word port:$pin]
  } else {
    set master $cell($side,$inst)
    if {$kind($master) ne "comb"} {
      set word [leaf_word inst:$norm($side,$inst)/$pin]
    } else {
      # Guards a loop through the database's own edits
      set value($side,$net) 0
      set pins $conn($side,$inst)
      set arguments {}
      foreach input $inputs($master) {
        if {[dict exists $pins $input]} {
          lappend arguments [full_word $side [dict get $pins $input]]
        } else {
          lappend arguments 0
        }
      }
      set word [::eco::fn_${master}_$pin {*}$arguments]
    }
  }
  set value($side,$net) $word
  return $word
}

proc eco::signatures {side} {
  foreach net [side_nets $side] {
    full_word $side $net
  }
}

# The leaves that a net depends on, as a bit mask over leaf numbers. Two
# nets whose words agree but whose leaves differ do not stand for each
# other: a rare condition can tell them apart, as an enable that only one
# of them reads.
proc eco::leaf_number {key} {
  variable leaf_numbers
  if {![info exists leaf_numbers($key)]} {
    set leaf_numbers($key) [array size leaf_numbers]
  }
  return $leaf_numbers($key)
}

proc eco::support {side net} {
  variable supports
  variable driver
  variable cell
  variable conn
  variable kind
  variable inputs
  variable norm
  if {[info exists supports($side,$net)]} {
    return $supports($side,$net)
  }
  set supports($side,$net) 0
  if {![info exists driver($side,$net)]} {
    return 0
  }
  lassign $driver($side,$net) inst pin
  if {$inst eq ""} {
    set bits [expr {1 << [leaf_number port:$pin]}]
  } elseif {$kind($cell($side,$inst)) ne "comb"} {
    set bits [expr {1 << [leaf_number inst:$norm($side,$inst)/$pin]}]
  } else {
    set bits 0
    foreach input $inputs($cell($side,$inst)) {
      if {[dict exists $conn($side,$inst) $input]} {
        set bits [expr {$bits | [support $side [dict get $conn($side,$inst) $input]]}]
      }
    }
  }
  set supports($side,$net) $bits
  return $bits
}

# Whether two nets, on one side or two, have the same function or its
# complement, by their whole truth table over the leaves that they read:
# 1 or 0, or -1 where they read more than limit leaves. Given leaves hold
# given values, as a new register held cleared.
proc eco::exact {side_a net_a side_b net_b inverted {held {}} {skip 0} {limit 20}} {
  set numbers {}
  set bits [expr {([support $side_a $net_a] | [support $side_b $net_b]) & ~$skip}]
  set index 0
  while {$bits} {
    if {$bits & 1} {
      lappend numbers $index
    }
    set bits [expr {$bits >> 1}]
    incr index
  }
  set count [llength $numbers]
  if {$count > $limit} {
    return -1
  }
  set width [expr {1 << $count}]
  set all   [expr {(1 << $width) - 1}]
  set words {}
  set position 0
  foreach number $numbers {
    # Leaf i repeats 2^i zeros and 2^i ones across the table
    set run  [expr {1 << $position}]
    set unit [expr {((1 << $run) - 1) << $run}]
    set word 0
    for {set shift 0} {$shift < $width} {incr shift [expr {2 * $run}]} {
      set word [expr {$word | ($unit << $shift)}]
    }
    dict set words $number $word
    incr position
  }
  set first  [table $side_a $net_a $words $held $all]
  set second [table $side_b $net_b $words $held $all]
  if {$inverted} {
    set second [expr {$second ^ $all}]
  }
  expr {$first == $second}
}

proc eco::table {side net words held all} {
  upvar 0 ::eco::table_memo memo
  array unset memo
  table_word $side $net $words $held $all
}

proc eco::table_word {side net words held all} {
  variable driver
  variable cell
  variable conn
  variable kind
  variable inputs
  variable norm
  variable leaf_numbers
  upvar 0 ::eco::table_memo memo
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  if {[dict exists $held $net]} {
    set memo($net) [expr {[dict get $held $net] ? $all : 0}]
    return $memo($net)
  }
  if {![info exists driver($side,$net)]} {
    set memo($net) 0
    return 0
  }
  lassign $driver($side,$net) inst pin
  if {$inst eq "" || $kind($cell($side,$inst)) ne "comb"} {
    set key [expr {$inst eq "" ? "port:$pin" : "inst:$norm($side,$inst)/$pin"}]
    set memo($net) [dict get $words $leaf_numbers($key)]
    return $memo($net)
  }
  set master $cell($side,$inst)
  set arguments {}
  foreach input $inputs($master) {
    if {[dict exists $conn($side,$inst) $input]} {
      lappend arguments [table_word $side [dict get $conn($side,$inst) $input] $words $held $all]
    } else {
      lappend arguments 0
    }
  }
  set saved $::eco::mask
  set ::eco::mask $all
  set word [::eco::fn_${master}_$pin {*}$arguments]
  set ::eco::mask $saved
  set memo($net) $word
  return $word
}

# Root net and parity of a net, through buffers and inverters
proc eco::root {side net} {
  variable canon
  variable driver
  variable cell
  variable conn
  variable inputs
  if {[info exists canon($side,$net)]} {
    return $canon($side,$net)
  }
  set result [list $net 0]
  if {[info exists driver($side,$net)]} {
    lassign $driver($side,$net) inst pin
    if {$inst ne ""} {
      set master $cell($side,$inst)
      set parity [passive $master]
      set input  [lindex $inputs($master) 0]
      if {$parity >= 0 && [dict exists $conn($side,$inst) $input]} {
        lassign [root $side [dict get $conn($side,$inst) $input]] top upper
        set result [list $top [expr {$upper ^ $parity}]]
      }
    }
  }
  set canon($side,$net) $result
  return $result
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every input of a register, clock gate or macro but its clock, and every
# output port, as a dict from NAME/PIN or port:NAME to {instance pin net}
proc eco::sinks {side} {
  variable cell
  variable conn
  variable kind
  variable norm
  variable clock_pin
  variable outputs
  variable loads
  set result {}
  foreach inst [side_insts $side] {
    set master $cell($side,$inst)
    if {$kind($master) ne "seq"} {
      continue
    }
    dict for {pin net} $conn($side,$inst) {
      if {$pin in $outputs($master) || [info exists clock_pin($master,$pin)]} {
        continue
      }
      dict set result $norm($side,$inst)/$pin [list $inst $pin $net]
    }
  }
  foreach key [array names loads "$side,*"] {
    foreach load $loads($key) {
      lassign $load inst pin
      if {$inst eq ""} {
        dict set result port:$pin [list "" $pin [string range $key [string length $side,] end]]
      }
    }
  }
  return $result
}

# Nets in the fan-out of the given nets through gates, as a dict
proc eco::fanout {side nets} {
  variable loads
  variable cell
  variable kind
  variable outputs
  variable conn
  set seen {}
  set work $nets
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {![info exists loads($side,$net)]} {
      continue
    }
    foreach load $loads($side,$net) {
      lassign $load inst pin
      if {$inst eq "" || $kind($cell($side,$inst)) ne "comb"} {
        continue
      }
      foreach output $outputs($cell($side,$inst)) {
        if {[dict exists $conn($side,$inst) $output]} {
          lappend work [dict get $conn($side,$inst) $output]
        }
      }
    }
  }
  return $seen
}

# Nets in the fan-in of the given nets through gates, as a dict
proc eco::fanin {side nets} {
  variable driver
  variable cell
  variable kind
  variable conn
  variable inputs
  set seen {}
  set work $nets
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {![info exists driver($side,$net)]} {
      continue
    }
    lassign $driver($side,$net) inst pin
    if {$inst eq "" || $kind($cell($side,$inst)) ne "comb"} {
      continue
    }
    foreach input $inputs($cell($side,$inst)) {
      if {[dict exists $conn($side,$inst) $input]} {
        lappend work [dict get $conn($side,$inst) $input]
      }
    }
  }
  return $seen
}

# The given nets and the nets below them through buffers and inverters, as a
# dict
proc eco::fanout_passive {side nets} {
  variable loads
  variable cell
  variable conn
  variable outputs
  set seen {}
  set work $nets
  while {[llength $work] > 0} {
    set work [lassign $work net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {![info exists loads($side,$net)]} {
      continue
    }
    foreach load $loads($side,$net) {
      lassign $load inst pin
      if {$inst ne "" && [passive $cell($side,$inst)] >= 0} {
        set output [lindex $outputs($cell($side,$inst)) 0]
        if {[dict exists $conn($side,$inst) $output]} {
          lappend work [dict get $conn($side,$inst) $output]
        }
      }
    }
  }
  return $seen
}
