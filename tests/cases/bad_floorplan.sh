#!/bin/sh
# ============================================================================
# bad_floorplan.sh : placed DEF with a turned macro and a moved pin
# ============================================================================

set -e
design=${1:-l1d_partition}
source=build/$design/placed.def
target=build/checks/bad_$design.def

case $design in
  l1d_partition) macro=fakeram_256x128 port=c_req_valid ;;
  lorgues_l1d)   macro=l1d_partition   port=c0_req_valid ;;
  *)             echo "unknown level $design" >&2; exit 2 ;;
esac

# First macro of that kind turned to R180, the port taken to the east edge
width=$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) [0-9]* ) ;$/\1/p' "$source")
mkdir -p build/checks
sed -e "0,/\( $macro + FIXED ( [0-9]* [0-9]* )\) F\{0,1\}[NS] ;/s//\1 S ;/" \
    -e "/^    - $port + NET/,/FIXED/s/FIXED ( 120 /FIXED ( $((width - 120)) /" \
    "$source" > "$target"
echo "$target"
