#!/bin/sh
# ============================================================================
# bad_flat_period.sh : top constraints with the clock period cut to 600 ps
# ============================================================================

set -e
source=constraints/lorgues_l1d.func.sdc
target=build/checks/bad_flat_period.sdc
mkdir -p build/checks
sed -e 's/^set clk_period  740\.7$/set clk_period  600.0/' "$source" > "$target"
grep -q '^set clk_period  600\.0$' "$target" || { echo "no clock period in $source" >&2; exit 2; }
echo "$target"
