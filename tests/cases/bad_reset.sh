#!/bin/sh
# ============================================================================
# bad_reset.sh : RTL copy whose request FIFO count has no reset
# ============================================================================

set -e
target=build/checks/bad_reset/rtl
file=partition/req_stage.sv

rm -rf "$target"
mkdir -p "$target"
cp -r rtl/. "$target"

# The count of the core request FIFO drives c_req_ready and sp_req_valid
sed -i "/^ *count *<= '0;$/d" "$target/$file"
if cmp -s "rtl/$file" "$target/$file"; then
  echo "bad_reset: no count reset found in rtl/$file" >&2
  exit 1
fi
echo "$target"
