#!/usr/bin/env bash
# ============================================================================
# equiv.sh : layout netlist of one level proved against its RTL
# ============================================================================
set -euo pipefail

# eqcheck refuses a path through a link and inputs in its working folder,
# so it runs in the level's real folder with its inputs one folder below
level_dir=$(cd "$BUILD_DIR" && pwd -P)
work=$level_dir/equiv
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# The job names the libraries by their real paths, since it is read in the
# working folder
libs=()
lib_options=()
for lib in $LIB_FILES $MACRO_LIB_FILES; do
  libs+=("$(realpath "$lib")")
  lib_options+=(--lib "$lib")
done
box_options=()
for box in $BLACKBOXES; do
  box_options+=(--blackbox "$box")
done

# The RTL ties the scan outputs low and the chains drive them in the
# netlist, so they leave both designs
remove_options=()
for port in $EQUIV_REMOVED_PORTS; do
  remove_options+=(--remove-port "$port")
done

gatesyn ref --top "$DESIGN" "${lib_options[@]}" "${box_options[@]}" "${remove_options[@]}" \
  --threads "$THREADS" --findings "$work/ref_findings.txt" -o "$work/in/ref.v" $RTL_FILES \
  > "$work/ref.log" 2>&1

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------
# A copy of the layout netlist without those ports, which become wires
netlist=$work/in/layout.v
cp "${EQUIV_NETLIST:?EQUIV_NETLIST is not set}" "$netlist"
for port in $EQUIV_REMOVED_PORTS; do
  sed -z -i \
    -e "s/,\n *$port)/)/" \
    -e "s/\n *$port,\n/\n/" \
    -e "s/\n *output \(\[[0-9]*:[0-9]*\] \)\?$port;/\n wire \1$port;/" \
    "$netlist"
done
cp -r "$BUILD_DIR/stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
quoted() {
  local list=""
  for word in "$@"; do
    list="$list${list:+, }'$word'"
  done
  echo "$list"
}

# Both designs start from the level's resets, all active low, held for the
# four cycles that the integration notes ask for
resets=""
for port in ${RESET_INPUTS:?RESET_INPUTS is not set}; do
  resets="$resets${resets:+, }$port: 0"
done

sed -e "s|@TOP@|$DESIGN|g" \
    -e "s|@RESETS@|$resets|" \
    -e "s|@LIBS@|$(quoted "${libs[@]}")|" \
    -e "s|@CLOCKS@|$(quoted $EQUIV_CLOCKS)|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@WALL@|$EQUIV_WALL_S|" \
    "$EQUIV_JOB" > "$work/job.yaml"
if [ -n "$EQUIV_KEYS" ]; then
  printf '%s\n' "$EQUIV_KEYS" >> "$work/job.yaml"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Only exit 0 is a proof. Exit 2 is no answer and can hide a fault.
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck of $DESIGN: exit $status after $(( $(date +%s) - start )) s, log $work/run.log"
tail -n 5 run.log
exit $status
