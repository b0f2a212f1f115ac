#!/usr/bin/env bash
check=scan_shift
source tests/signoff/common.sh

chains=${CHECK_CHAINS:-build/flow/scan_chains.txt}
need_tools verilator yosys make flock
need_files "$netlist" "$chains"
cell_models

# chain lengths from the chain file, whose flip-flops must be exactly the netlist's scan flip-flops
lengths=$(awk '/^chain / { printf "%s%s", (count++ ? "," : ""), $6 } END { if (count != 9) print " " count }' "$chains")
[[ "$lengths" =~ ^[0-9]+(,[0-9]+){8}$ ]] || fail "$chains does not list 9 chains ($lengths)"
listed=$(grep -c '^  ' "$chains")
total=$(grep '^chain ' "$chains" | awk '{sum += $6} END {print sum}')
[ "$listed" -eq "$total" ] || fail "$chains lists $listed flip-flops for chains of $total"
missing=$(awk 'NR == FNR { if ($1 ~ /^sg13g2_sdf/) { name = $2; sub(/^\\/, "", name); flops[name] = 1 }; next }
    /^  / { if (!($1 in flops)) count++ } END { print count + 0 }' "$netlist" "$chains")
[ "$missing" -eq 0 ] || fail "$missing flip-flops of $chains are no scan flip-flops of $netlist"
scan_flops=$(grep -cE '^\s*sg13g2_sdf' "$netlist")
[ "$scan_flops" -eq "$total" ] || fail "$netlist has $scan_flops scan flip-flops, the chains $total"

verilate scan_shift scan_shift_tb tests/signoff/scan_shift_tb.sv
log=$checks/scan_shift.run.log
timeout 10m $binary +verilator+rand+reset+2 +verilator+seed+7 +lengths=$lengths > $log 2>&1
status=$?
cat $log
[ $status -eq 0 ] || fail "simulation ended with status $status, see $log"

result=$(grep -E '^SHIFT (PASS|FAIL)' $log | tail -n 1)
figure=$(grep '^chain ' $log | awk '{printf "%s%s/%s", (NR > 1 ? " " : ""), $10, $6}')
case "$result" in
    "SHIFT PASS") echo "PASS $check: 9 chains shifted with the lengths of $chains (measured/expected $figure) on $netlist" ;;
    "SHIFT FAIL"*) fail "${result#SHIFT FAIL }, measured/expected $figure on $netlist" ;;
    *) fail "no verdict in $log" ;;
esac
