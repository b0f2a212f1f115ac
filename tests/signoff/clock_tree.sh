#!/usr/bin/env bash
# Clock tree by branch at the slow and the fast corner: insertion delay, the part below the
# coarse gates, branch means against sign-off's mean of all clk registers, single-fanout buffers
# in series, and SRAM clock pins against their driving and capturing registers.
#
#   tests/signoff/clock_tree.sh [LEAD_NS [READ_LEAD_NS]]
#
# LEAD_NS (or CHECK_SRAM_LEAD_NS) is the least lead of each SRAM clock pin over every register
# that drives its inputs, default 0.0: the clock pin no later than any of them. READ_LEAD_NS (or
# CHECK_READ_LEAD_NS) is the least lead of each 512-word SRAM clock pin over every register that
# captures its outputs, on the setup paths at the slow corner, default 0.0. CHECK_DB names
# the database, CHECK_SDC_DIR the folder of func.sdc, CHECK_SPEF_SLOW and CHECK_SPEF_FAST a SPEF
# for each corner instead of an extraction, and CHECK_PARASITICS=placement allows an unrouted
# database.
check=clock_tree
source tests/signoff/common.sh

database=${CHECK_DB:-build/flow/final.odb}
sdc=${CHECK_SDC_DIR:-flow/sdc}/func.sdc
lead=${1:-${CHECK_SRAM_LEAD_NS:-0.0}}
[[ $lead =~ ^-?[0-9]+(\.[0-9]*)?$ ]] || fail "the SRAM lead is no number: $lead"
read_lead=${2:-${CHECK_READ_LEAD_NS:-0.0}}
[[ $read_lead =~ ^-?[0-9]+(\.[0-9]*)?$ ]] || fail "the SRAM read lead is no number: $read_lead"
need_tools openroad
need_files "$database" "$sdc"
if [ -n "${CHECK_SPEF_SLOW:-}${CHECK_SPEF_FAST:-}" ]; then
    need_files "${CHECK_SPEF_SLOW:-CHECK_SPEF_SLOW}" "${CHECK_SPEF_FAST:-CHECK_SPEF_FAST}"
fi

table=$checks/clock_tree.txt
fine=$checks/clock_tree_fine.txt
log=$checks/clock_tree.openroad.log
rm -f "$table" "$fine"
CHECK_DB=$database CHECK_SDC=$sdc CHECK_TABLE=$table CHECK_FINE_TABLE=$fine CHECK_WORK=$checks/clock_tree \
    CHECK_SRAM_LEAD_NS=$lead CHECK_READ_LEAD_NS=$read_lead FLOW_THREADS=4 \
    timeout 30m openroad -no_init -exit -threads 4 tests/signoff/clock_tree.tcl > $log 2>&1
status=$?
line=$(grep -E "^(PASS|FAIL) $check" $log | tail -n 1)
[ -n "$line" ] || fail "openroad ended with status $status and no verdict, see $log"
[[ $line == PASS* && $status != 0 ]] && fail "openroad ended with status $status after a pass, see $log"

# the table must hold both corners' lines for every branch and SRAM
if [ -s "$table" ]; then
    cat $table
    for corner in slow fast; do
        for row in all_clk root memory array score filter ring \
            u_live_b0_even u_live_b0_odd u_live_b1_even u_live_b1_odd u_ref_even u_ref_odd u_score; do
            grep -Eq "^$corner +$row +" $table || fail "no $corner line for $row in $table; $line"
        done
    done
elif [[ $line == PASS* ]]; then
    fail "a pass without the table $table, see $log"
fi
grep "^  missed: " $log
if [[ $line == PASS* || $line == *"limits missed"* ]]; then
    echo "$line; table in $table"
else
    echo "$line; see $log"
fi
[[ $line == PASS* ]]
