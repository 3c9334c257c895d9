#!/usr/bin/env bash
# ============================================================================
# equiv.sh : layout netlists of one level proved against its RTL
# ============================================================================
set -euo pipefail

# eqcheck refuses a path through a link and inputs in its working folder,
# so it runs in the level's real folder with its inputs one folder below
level_dir=$(cd "$BUILD_DIR" && pwd -P)
template=$(realpath "$EQUIV_JOB")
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
# Candidates
# ----------------------------------------------------------------------------
# Copies of the layout netlists, oldest first, without those ports, which
# become wires
candidates=()
for source in ${EQUIV_NETLISTS:?EQUIV_NETLISTS is not set}; do
  netlist=in/layout${#candidates[@]}.v
  cp "$source" "$work/$netlist"
  for port in $EQUIV_REMOVED_PORTS; do
    sed -z -i \
      -e "s/,\n *$port)/)/" \
      -e "s/\n *$port,\n/\n/" \
      -e "s/\n *output \(\[[0-9]*:[0-9]*\] \)\?$port;/\n wire \1$port;/" \
      "$work/$netlist"
  done
  candidates+=("$netlist")
done
cp -r "$BUILD_DIR/stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Jobs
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

# job STEP GOLDEN CANDIDATE writes jobSTEP.yaml. Synthesis hints serve
# only the first step, from the RTL to the first netlist.
job() {
  sed -e "s|@TOP@|$DESIGN|g" \
      -e "s|@GOLDEN@|$2|" \
      -e "s|@CANDIDATE@|$3|" \
      -e "s|@RESETS@|$resets|" \
      -e "s|@LIBS@|$(quoted "${libs[@]}")|" \
      -e "s|@CLOCKS@|$(quoted $EQUIV_CLOCKS)|" \
      -e "s|@THREADS@|$THREADS|" \
      -e "s|@WALL@|$EQUIV_WALL_S|" \
      -e "s|@STEP@|$1|g" \
      "$template" > "$work/job$1.yaml"
  if [ "$1" -gt 0 ]; then
    sed -i '/^hints:/d' "$work/job$1.yaml"
  fi
  if [ -n "$EQUIV_KEYS" ]; then
    printf '%s\n' "$EQUIV_KEYS" >> "$work/job$1.yaml"
  fi
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# The first netlist against the RTL, each later one against the one before.
# Only exit 0 is a proof. Exit 2 is no answer and can hide a fault.
cd "$work"
golden=in/ref.v
for step in "${!candidates[@]}"; do
  job "$step" "$golden" "${candidates[$step]}"
  start=$(date +%s)
  status=0
  eqcheck --config "job$step.yaml" > "run$step.log" 2>&1 || status=$?
  echo "eqcheck of $DESIGN, ${golden#in/} against ${candidates[$step]#in/}: exit $status" \
    "after $(( $(date +%s) - start )) s, log $work/run$step.log"
  tail -n 5 "run$step.log"
  if [ "$status" -ne 0 ]; then
    exit "$status"
  fi
  golden=${candidates[$step]}
done
