#!/bin/sh
# ============================================================================
# bad_port_clocks.sh : routed top netlist with a partition clocked at the port
# ============================================================================

set -e
source=build/lorgues_l1d/final.v
target=build/checks/bad_port_clocks_top.v
mkdir -p build/checks
[ -f "$source" ] || { echo "no $source" >&2; exit 2; }

# u_part0 takes clk straight from the port, ahead of the top's tree
awk '/^ *l1d_partition u_part0 \(/ { inside = 1 }
     inside && /\.clk\(/ { sub(/\.clk\([^)]*\)/, ".clk(clk)"); changed = 1 }
     inside && /\);/ { inside = 0 }
     { print }
     END { if (!changed) exit 1 }' "$source" > "$target"
echo "$target"
