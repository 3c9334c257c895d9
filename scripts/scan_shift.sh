#!/bin/sh
# ============================================================================
# scan_shift.sh : scan shift simulation of a level's netlist
# ============================================================================
# usage: scan_shift.sh LEVEL [NETLIST [PARTITION_NETLIST]]

set -u
level=${1:?usage: scan_shift.sh LEVEL [NETLIST [PARTITION_NETLIST]]}
work=build/scan/$level${RUN_TAG:+.$RUN_TAG}
log=$work/sim.log

fail() {
  echo "SCAN FAIL $level: $*" >&2
  exit 1
}

# The newest netlist of a level's layout stages
latest_netlist() {
  ls -t build/$1/*.v 2>/dev/null | grep -v '/synth\.v$' | head -n 1
}

# Chain lengths as the stitching wrote them: "scan chain N on CLOCK: M flops"
chain_lengths() {
  [ -f "$1" ] || fail "no stitching log $1"
  sed -n 's/^scan chain \([0-9]*\) on [^:]*: \([0-9]*\) flops$/\1 \2/p' "$1"
}

case $level in
  l1d_partition) ;;
  lorgues_l1d)   ;;
  *)             fail "unknown level" ;;
esac
[ -n "${GATE_SIM_COMMAND:-}" ] || fail "GATE_SIM_COMMAND is not set (run through make)"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
netlist=${2:-$(latest_netlist $level)}
[ -n "$netlist" ] || fail "no netlist of $level in build/$level"
[ -f "$netlist" ] || fail "no netlist $netlist"
netlists=$netlist
if [ $level = lorgues_l1d ]; then
  partition=${3:-$(latest_netlist l1d_partition)}
  [ -n "$partition" ] || fail "no partition netlist in build/l1d_partition"
  [ -f "$partition" ] || fail "no partition netlist $partition"
  netlists="$partition $netlist"
fi

width=$(sed -n 's/^ *output \[\([0-9]*\):0\] scan_out;$/\1/p' "$netlist" | head -n 1)
[ -n "$width" ] || fail "no scan_out bus in $netlist"
chains=$((width + 1))

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# At the top, partition K's chain i is the top's chain 4K + i. An ECO's
# partition gives its own log, since its new flops join the chains.
partition_log=${PARTITION_CHAINS:-build/l1d_partition/logs/place.log}
mkdir -p "$work"
if [ $level = lorgues_l1d ]; then
  {
    chain_lengths "$partition_log" | while read index length; do
      for copy in 0 1 2 3; do
        echo "$((4 * copy + index)) $length"
      done
    done
    chain_lengths build/lorgues_l1d/logs/place.log
  } | sort -n > "$work/chains.txt"
else
  chain_lengths "$partition_log" | sort -n > "$work/chains.txt"
fi

expected=$(seq 0 $((chains - 1)) | tr '\n' ' ')
found=$(cut -d ' ' -f 1 "$work/chains.txt" | tr '\n' ' ')
[ "$found" = "$expected" ] || fail "stitched chains '$found' against scan_out[$width:0]"

lengths=$(cut -d ' ' -f 2 "$work/chains.txt" | paste -s -d ,)
{
  [ $level = lorgues_l1d ] && echo '`define TOP_LEVEL'
  echo "localparam int CHAINS = $chains;"
  echo "localparam int LENGTHS [CHAINS] = '{$lengths};"
} > "$work/chains.svh"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
cells=$(scripts/cell_models.sh build/cells) || fail "no cell models"
{
  cat "$cells"
  echo tb/models/fakeram_256x128.v
  [ $level = lorgues_l1d ] && echo tb/models/fakeram7_64x256.v
  for file in $netlists; do
    echo "$file"
  done
  echo "+incdir+$work"
  echo tb/scan/scan_shift_tb.sv
} > "$work/sim.f"

echo "scan shift of $level: $netlists"
SIM_LIST=$work/sim.f sh -c "$GATE_SIM_COMMAND" > "$log" 2>&1
status=$?
grep -E '^CHAIN|^SCAN' "$log"
[ $status -eq 0 ] || fail "simulation exit $status, see $log"
grep -q "^SCAN PASS" "$log" || fail "no SCAN PASS in $log"
