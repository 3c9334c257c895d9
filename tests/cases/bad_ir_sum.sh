#!/bin/sh
# ============================================================================
# bad_ir_sum.sh : sign-off reports whose IR drops can't pass their sum
# ============================================================================

set -e
folder=build/checks/ir_sum
mkdir -p $folder

# report NAME DROP_PERCENT FILE, in the shape of a sign-off report's ir check
report() {
  cat > "$3" <<JSON
{"name": "$1", "verdict": "PARTIAL",
 "checks": {"ir": {"status": "pass",
                   "figures": {"ir_drop_pct": {"value": $2, "recorded": false, "scale": null}}}}}
JSON
}

# Drops of 1.4% and 1.7%, 3.1% together
report l1d_partition 1.4 $folder/partition.json
report lorgues_l1d   1.7 $folder/top_high.json

# The top's report cut short, and one whose ir check gave no figure
head -c 60 $folder/top_high.json > $folder/top_short.json
cat > $folder/top_error.json <<JSON
{"name": "lorgues_l1d", "verdict": "FAIL",
 "checks": {"ir": {"status": "error", "items": [], "figures": {}}}}
JSON
rm -f $folder/top_missing.json

echo $folder/partition.json $folder/top_high.json $folder/top_short.json $folder/top_error.json $folder/top_missing.json
