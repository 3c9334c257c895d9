#!/bin/sh
# ============================================================================
# cell_models.sh : kit cell models for every threshold flavour
# ============================================================================

set -e
folder=${1:?usage: cell_models.sh FOLDER}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# The kit models RVT cells only. LVT and SLVT cells have the same function,
# so their models are the RVT modules renamed, without the shared UDPs.
mkdir -p "$folder"
list=$folder/cells.f
: > "$list.new"
for group in INVBUF SIMPLE AO OA SEQ; do
  model=$(ls "$kit"/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -n 1)
  if [ -z "$model" ]; then
    echo "cell_models: no $group model in $kit" >&2
    exit 1
  fi
  echo "$model" >> "$list.new"
  for tag in L SL; do
    variant=$folder/${group}_${tag}.v
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$model" \
      | sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$tag/g" > "$variant"
    echo "$variant" >> "$list.new"
  done
done

# Taps, fillers and decaps of a routed netlist
echo "$kit/empty.v" >> "$list.new"
mv "$list.new" "$list"
echo "$list"
