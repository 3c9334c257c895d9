#!/bin/sh
# ============================================================================
# bad_flat_results.sh : flat session reports that the result gates can't pass
# ============================================================================

set -e
folder=build/checks/flat_results
rm -rf $folder
mkdir -p $folder/hold $folder/missing $folder/short $folder/stale

# session MODE_CORNER SETUP_PS HOLD_PS PORT_PS LIMIT_PS, with its timing
# check, port clock report and log in the shape that a session writes
session() {
  for check in setup hold; do
    slack=$2
    [ $check = setup ] || slack=$3
    case $slack in
      -*) verdict=FAIL ;;
      *)  verdict=PASS ;;
    esac
    printf '%s flat_timing %s %s ps at %s\n' $verdict $check $slack 'u_part1/u_store_buffer.g_entry[2].entry[19]$_DFF_P_/D'
  done > $folder/hold/$1_timing_check.txt
  {
    cat <<TABLE
level    clock     count   mean_ps insertion_ps   offset_ps
top      clk       21338     554.6            -         0.0
u_part1  clk       13260     518.4        224.0       -36.2

path ends at clock gates, SRAMs and ports, left out: 4122
TABLE
    printf "worst on %-6s %8.1f ps from the top's mean, limit %.1f ps, at %s\n" \
      clk $4 $5 'u_part3/u_req_stage.sp_req_wdata[69]$_DFF_P_' \
      hclk 1.8 125.0 'u_ahb_cfg.way_disable[3]$_DFFE_PP_'
    echo "PASS port_clocks 58778 port registers"
  } > $folder/hold/$1_port_clocks.txt
  cat $folder/hold/$1_timing_check.txt $folder/hold/$1_port_clocks.txt > $folder/hold/$1.log
}

# Setup fails at SS in functional mode, as signoff/pending lists, and hold
# fails at FF, which it doesn't
session ss_func   -0.9    20.4  19.6  37.0
session ff_func   98.0    -2.3  22.2  37.0
session tt_func   72.5    11.0  20.8  37.0
session ss_shift  8069.0  20.4  19.6  500.0
session ff_shift  8492.0  5.1   22.2  500.0
session tt_shift  8352.0  11.0  20.8  500.0

# One session's report missing, one cut short, and one whose newest run
# stopped before its reports, so that those of an earlier run remain
for case in missing short stale; do
  cp $folder/hold/* $folder/$case
done
rm $folder/missing/tt_shift_timing_check.txt
head -c 30 $folder/hold/ff_func_timing_check.txt > $folder/short/ff_func_timing_check.txt
: > $folder/stale/ss_shift.log

echo $folder/hold $folder/missing $folder/short $folder/stale
