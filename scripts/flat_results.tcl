# ============================================================================
# flat_results.tcl : one result of the six flat timing sessions
# ============================================================================
# Usage: tclsh scripts/flat_results.tcl DIRECTORY setup|hold|port_clocks
# Exit 1 when a session fails the result, and 2 when a session's report,
# its line for the result or its log can't be read.

lassign $argv folder result
if {[llength $argv] != 2 || $result ni {setup hold port_clocks}} {
  puts "FAIL flat_results needs a directory and setup, hold or port_clocks: $argv"
  exit 2
}

set sessions {ss_func ff_func tt_func ss_shift ff_shift tt_shift}
set report_of [expr {$result eq "port_clocks" ? "port_clocks" : "timing_check"}]

proc read_lines {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  split [string trimright $text \n] \n
}

# ----------------------------------------------------------------------------
# Lines of each session
# ----------------------------------------------------------------------------
# The lines of a result, or the reason that they can't be had
proc timing_lines {lines check} {
  set found {}
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(PASS|FAIL) flat_timing (setup|hold) (-?[0-9]+\.[0-9]) ps at (.+)$} $line -> verdict kind slack end]} {
      return [list error "cannot parse '$line'"]
    }
    if {$kind ne $check} {
      continue
    }
    if {($verdict eq "FAIL") != [string match -* $slack]} {
      return [list error "cannot parse '$line': verdict and slack disagree"]
    }
    if {$end eq "no path"} {
      return [list error "cannot parse '$line': no path was timed"]
    }
    lappend found $line
  }
  if {[llength $found] != 1} {
    return [list error "cannot parse: [llength $found] $check lines"]
  }
  list [lindex [split [lindex $found 0]] 0] $found
}

proc port_clock_lines {lines} {
  set worst {}
  set verdicts {}
  foreach line $lines {
    if {[string match "worst on *" $line]} {
      if {![regexp {^worst on \S+ +-?[0-9]+\.[0-9] ps from the top's mean, limit [0-9]+\.[0-9] ps, at \S+$} $line]} {
        return [list error "cannot parse '$line'"]
      }
      lappend worst $line
    } elseif {[regexp {^(PASS|FAIL) port_clocks} $line]} {
      if {![regexp {^PASS port_clocks [0-9]+ port registers$|^FAIL port_clocks .+$} $line]} {
        return [list error "cannot parse '$line'"]
      }
      lappend verdicts $line
    }
  }
  set kinds [lsort -unique [lmap line $verdicts {lindex [split $line] 0}]]
  if {$kinds eq "FAIL"} {
    return [list FAIL [concat $worst $verdicts]]
  }
  if {$kinds ne "PASS" || [llength $verdicts] != 1 || ![llength $worst]} {
    return [list error "cannot parse: [llength $verdicts] port_clocks verdicts and [llength $worst] worst lines"]
  }
  list PASS [concat $worst $verdicts]
}

# Each line must also stand in the session's log, which every run of the
# session writes anew, so that a report left by an earlier run is not taken
# for this one's when a run stops short of its reports.
set failed   {}
set unread   {}
foreach session $sessions {
  set report [file join $folder ${session}_$report_of.txt]
  set log    [file join $folder $session.log]
  foreach path [list $report $log] {
    if {![file readable $path]} {
      puts "FAIL flat_results $result cannot read $path"
      lappend unread $session
      break
    }
  }
  if {$session in $unread} {
    continue
  }

  if {$result eq "port_clocks"} {
    lassign [port_clock_lines [read_lines $report]] verdict found
  } else {
    lassign [timing_lines [read_lines $report] $result] verdict found
  }
  if {$verdict eq "error"} {
    puts "FAIL flat_results $result $found in $report"
    lappend unread $session
    continue
  }
  set logged [read_lines $log]
  foreach line $found {
    if {$line ni $logged} {
      puts "FAIL flat_results $result cannot read $report: '$line' is not in $log, so the report is of an earlier run"
      lappend unread $session
      break
    }
  }
  if {$session in $unread} {
    continue
  }

  foreach line $found {
    puts [format "%-9s %s" $session $line]
  }
  if {$verdict eq "FAIL"} {
    lappend failed $session
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
if {[llength $unread]} {
  puts "FAIL flat_results $result cannot read or parse [llength $unread] of [llength $sessions] sessions: $unread"
  exit 2
}
if {[llength $failed]} {
  puts "FAIL flat_results $result fails in [llength $failed] of [llength $sessions] sessions: $failed"
  exit 1
}
puts "PASS flat_results $result in [llength $sessions] sessions"
