#!/usr/bin/env bash
check=loop_delay
source tests/signoff/common.sh

limit=3800
need_tools verilator yosys make python3 flock
need_files "$netlist" "$netlist_bench"
cell_models
read_design
verilate bench netlist_bench "${bench_files[@]}" "$netlist_bench"

log=$checks/loop_delay.run.log
timeout 20m $binary +test=workload +period_ns=$bench_period > $log 2>&1
status=$?
grep -E '^(FIGURE|BENCH)' $log
[ $status -eq 0 ] || fail "the workload run ended with status $status, see $log"
[ "$(grep -E '^BENCH (PASS|FAIL)' $log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE '^(BENCH FAIL|ERROR)' $log \
    || fail "the workload run did not pass on $netlist, see $log"

loop=$(awk '$1 == "FIGURE" && $2 == "loop_cycles" { value = $3 } END { print value }' $log)
frame=$(awk '$1 == "FIGURE" && $2 == "frame_cycles" { value = $3 } END { print value }' $log)
[[ "$loop" =~ ^[0-9]+$ && "$frame" =~ ^[0-9]+$ ]] || fail "no FIGURE loop_cycles or frame_cycles in $log"
figures="loop_cycles $loop, frame_cycles $frame (at most $limit) on $netlist"
[ "$loop" -le $limit ] && [ "$frame" -le $limit ] || fail "$figures"
echo "PASS $check: $figures"
