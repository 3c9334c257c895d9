#!/bin/sh
# ============================================================================
# bad_vt_share.sh : placed DEF with every RVT cell turned SLVT, and one cut short
# ============================================================================

set -e
design=${1:-l1d_partition}
source=build/$design/placed.def
mkdir -p build/checks
[ -f "$source" ] || { echo "no $source" >&2; exit 2; }

# Every RVT standard cell named as its SLVT twin
sed -e 's/\(^ *- [^ ]* [A-Za-z0-9_]*\)_ASAP7_75t_R /\1_ASAP7_75t_SL /' \
    "$source" > build/checks/bad_vt_$design.def

# The COMPONENTS section cut after its first thousand lines
awk '/^COMPONENTS/ { inside = 1 } inside && ++count > 1000 { next } { print } /^END COMPONENTS/ { inside = 0 }' \
    "$source" | grep -v "^END COMPONENTS" > build/checks/short_vt_$design.def
echo build/checks/bad_vt_$design.def build/checks/short_vt_$design.def
