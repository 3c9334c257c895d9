#!/bin/sh
# ============================================================================
# bad_scan.sh : netlist with one scan chain cut or shortened
# ============================================================================
# usage: bad_scan.sh LEVEL cut|skip [NETLIST]
# cut:  one flop's scan input is tied low
# skip: one flop's scan input takes the scan input of the flop before it, so
#       that flop drops out of its chain

set -e
design=${1:?usage: bad_scan.sh LEVEL cut|skip [NETLIST]}
mode=${2:?usage: bad_scan.sh LEVEL cut|skip [NETLIST]}
source=${3:-build/$design/placed.v}
target=build/checks/bad_scan_${design}_$mode.v

case $mode in
  cut|skip) ;;
  *)        echo "unknown mode $mode" >&2; exit 2 ;;
esac
[ -f "$source" ] || { echo "no netlist $source" >&2; exit 1; }
mkdir -p build/checks

# The first pass maps each flop to its scan input net and each flop output
# net to its flop. The target is the 1000th flop fed straight by a flop that
# is itself fed straight by a flop. The second pass rewrites its SI pin.
awk -v mode=$mode '
  function pin(text, name,   value) {
    if (match(text, "\\." name "\\([^)]*\\)")) {
      value = substr(text, RSTART + length(name) + 2, RLENGTH - length(name) - 3)
      return value
    }
    return ""
  }

  FNR == 1 && NR > 1 {
    chosen = ""
    seen = 0
    for (index_ = 1; index_ <= count && chosen == ""; index_++) {
      flop = order[index_]
      before = owner[scan_input[flop]]
      if (before != "" && owner[scan_input[before]] != "" && ++seen == 1000) {
        chosen = flop
        new_input = mode == "cut" ? "1'\''b0" : scan_input[before]
        printf "%s: SI %s -> %s (%s)\n", chosen, scan_input[flop], new_input, mode == "cut" ? "cut" : "skips " before > "/dev/stderr"
      }
    }
    if (chosen == "") {
      print "no flop to rewire" > "/dev/stderr"
      exit 1
    }
  }

  NR == FNR {
    if ($1 ~ /^SDF[HL]x/) {
      current = $2
      block = ""
      order[++count] = current
    }
    if (current != "") {
      block = block $0
      if ($0 ~ /\);$/) {
        scan_input[current] = pin(block, "SI")
        owner[pin(block, "QN")] = current
        current = ""
      }
    }
    next
  }

  {
    if ($1 ~ /^SDF[HL]x/) {
      inside = $2 == chosen
    }
    if (inside && $0 ~ /\.SI\(/) {
      sub(/\.SI\([^)]*\)/, ".SI(" new_input ")")
    }
    if ($0 ~ /\);$/) {
      inside = 0
    }
    print
  }
' "$source" "$source" > "$target"
echo "$target"
