#!/bin/sh
# ============================================================================
# reset_xcheck.sh : four-state reset run of a level's RTL or netlist
# ============================================================================
# usage: reset_xcheck.sh LEVEL rtl [RTL_FOLDER]
#        reset_xcheck.sh LEVEL netlist [NETLIST [PARTITION_NETLIST]]

set -u
level=${1:?usage: reset_xcheck.sh LEVEL rtl|netlist [FILE [PARTITION_NETLIST]]}
view=${2:?usage: reset_xcheck.sh LEVEL rtl|netlist [FILE [PARTITION_NETLIST]]}
work=build/reset/$level.$view${RUN_TAG:+.$RUN_TAG}
log=$work/sim.log

fail() {
  echo "RESET FAIL $level $view: $*" >&2
  exit 1
}

# The newest netlist of a level's layout stages
latest_netlist() {
  ls -t build/$1/*.v 2>/dev/null | grep -v '/synth\.v$' | head -n 1
}

case $level in
  l1d_partition) units='common|partition' ;;
  lorgues_l1d)   units='common|partition|top' ;;
  *)             fail "unknown level" ;;
esac

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The RTL is the testbench's list, read from another folder where one is
# given. SRAMs and the clock gate come from their models in either view.
mkdir -p "$work"
case $view in
  rtl)
    [ -n "${RTL_SIM_COMMAND:-}" ] || fail "RTL_SIM_COMMAND is not set (run through make)"
    command=$RTL_SIM_COMMAND
    folder=${3:-rtl}
    [ -f tb/sim.f ] || fail "no tb/sim.f"
    grep -E "^rtl/($units)/" tb/sim.f | sed "s#^rtl/#$folder/#" > "$work/sources.f"
    grep '^tb/models/' tb/sim.f >> "$work/sources.f"
    ;;
  netlist)
    [ -n "${GATE_SIM_COMMAND:-}" ] || fail "GATE_SIM_COMMAND is not set (run through make)"
    command=$GATE_SIM_COMMAND
    netlist=${3:-$(latest_netlist $level)}
    [ -n "$netlist" ] || fail "no netlist of $level in build/$level"
    [ -f "$netlist" ] || fail "no netlist $netlist"
    cells=$(scripts/cell_models.sh build/cells) || fail "no cell models"
    {
      cat "$cells"
      echo tb/models/fakeram_256x128.v
      if [ $level = lorgues_l1d ]; then
        partition=${4:-$(latest_netlist l1d_partition)}
        [ -n "$partition" ] || fail "no partition netlist in build/l1d_partition"
        [ -f "$partition" ] || fail "no partition netlist $partition"
        echo tb/models/fakeram7_64x256.v
        echo "$partition"
      fi
      echo "$netlist"
    } > "$work/sources.f" || exit 1
    ;;
  *)
    fail "unknown view, rtl or netlist"
    ;;
esac

while read file; do
  case $file in
    +*) ;;
    *)  [ -f "$file" ] || fail "missing source $file" ;;
  esac
done < "$work/sources.f"

if [ $level = lorgues_l1d ]; then
  echo '`define TOP_LEVEL' > "$work/level.svh"
else
  : > "$work/level.svh"
fi
{
  cat "$work/sources.f"
  echo "+incdir+$work"
  echo tb/reset/reset_xcheck_tb.sv
} > "$work/sim.f"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
echo "reset of $level, $view: $(grep -c . "$work/sources.f") sources"
SIM_LIST=$work/sim.f sh -c "$command" > "$log" 2>&1
status=$?
grep -E '^UNKNOWN|^RESET' "$log"
[ $status -eq 0 ] || fail "simulation exit $status, see $log"
grep -q '^RESET PASS' "$log" || fail "no RESET PASS in $log"
