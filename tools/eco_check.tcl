# ============================================================================
# eco_check.tcl : eqcheck of a patched netlist, misses as patterns
# ============================================================================
package require json

# eqcheck proves the patched netlist against the synthesized netlist of the
# changed RTL, register by register. Exit 0 is a proof. On exit 1 each
# differing point's leaves become one line of the pattern file, as a dict
# from the patch's leaf names (inst:NAME/QN, port:NAME) to 0 or 1, and the
# script exits 1. Anything else is no answer and exits 2.
set golden    $::env(ECO_GOLDEN)
set candidate $::env(ECO_CANDIDATE)
set patterns  [file normalize $::env(ECO_PATTERNS)]
set work      [file normalize $::env(ECO_CHECK_DIR)]

# eqcheck refuses a path through a link and inputs in its working folder
set work [exec realpath -m $work]
file delete -force $work
file mkdir $work/in

# Ports that the layout drives and the RTL ties low leave both designs
proc drop_ports {source target ports} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  foreach port $ports {
    regsub [format {([(,]\s*)%s\s*,\s*} $port] $text {\1} text
    regsub [format {,\s*%s\s*\)} $port] $text ")" text
    regsub -line [format {^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+%s;} $port] $text "\\1wire\\2 $port;" text
  }
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
}
drop_ports $golden    $work/in/golden.v    $::env(ECO_REMOVED_PORTS)
drop_ports $candidate $work/in/candidate.v $::env(ECO_REMOVED_PORTS)

proc quoted {items} {
  join [lmap item $items {format '%s' $item}] ", "
}
set libs [lmap lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {file normalize $lib}]
set job [open $work/job.yaml w]
puts $job "input_paths: \['in/golden.v', 'in/candidate.v'\]"
puts $job "verilog_design1_top: '$::env(DESIGN)'"
puts $job "verilog_design2_top: '$::env(DESIGN)'"
puts $job "liberty_files: \[[quoted $libs]\]"
puts $job "registers: paired"
puts $job "mode: strict"
puts $job "cloned_gates: allow"
puts $job "clock_gates: as_enables"
puts $job "control_rule: off"
puts $job "clock: \[[quoted $::env(ECO_CLOCKS)]\]"
puts $job "constants: {scan_en: 0}"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: $::env(ECO_CHECK_WALL_S)"
puts $job "max_reported_differences: 1000"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

cd $work
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} message options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
puts "eqcheck of the patch: exit $code, log $work/run.log"
if {$code == 0} {
  exit 0
}
if {$code != 1 || ![file exists report.json]} {
  puts [exec tail -n 5 run.log]
  exit 2
}

set channel [open report.json]
set report [json::json2dict [read $channel]]
close $channel
set failing [dict get $report diagnosis failing]
if {[llength $failing] == 0} {
  puts "eqcheck found a difference but gave no leaves"
  exit 2
}

# A register's leaf is its Liberty state, which for the kit's flops is the
# value at QN
set channel [open $patterns a]
foreach point $failing {
  set line {}
  dict for {leaf value} [dict get $point leaves] {
    if {[regexp {^(.*):q$} $leaf -> register]} {
      dict set line inst:$register/QN $value
    } elseif {[regexp {^(.*):(\S+)$} $leaf -> inst pin]} {
      dict set line inst:$inst/$pin $value
    } else {
      dict set line port:$leaf $value
    }
  }
  puts $channel $line
  puts "differs: [dict get $point golden]"
}
close $channel
exit 1
