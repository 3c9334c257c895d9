#!/bin/sh
# ============================================================================
# bad_eco_cells.sh : sign-off reports whose ECO cell counts can't pass
# ============================================================================

set -e
folder=build/checks/eco_cells
mkdir -p $folder

# report ADDED MOVED FILE, in the shape of a sign-off report's frozen check
report() {
  cat > "$3" <<JSON
{"name": "l1d_partition_b0", "verdict": "PARTIAL",
 "checks": {"frozen": {"status": "pass",
                       "figures": {"cells_added": {"value": $1, "recorded": false, "scale": null},
                                   "cells_moved": {"value": $2, "recorded": false, "scale": null}}}}}
JSON
}

# 310 cells added and 120 moved, 430 together
report 310 120 $folder/over.json

# A report cut short, and one whose frozen check gave no figures
head -c 60 $folder/over.json > $folder/short.json
cat > $folder/no_figures.json <<JSON
{"name": "l1d_partition_b0", "verdict": "FAIL",
 "checks": {"frozen": {"status": "error", "items": [], "figures": {}}}}
JSON
rm -f $folder/missing.json

echo $folder/over.json $folder/short.json $folder/no_figures.json $folder/missing.json
