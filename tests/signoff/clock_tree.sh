#!/usr/bin/env bash
check=clock_tree
source tests/signoff/common.sh

database=${CHECK_DB:-build/flow/final.odb}
need_tools openroad
need_files "$database" flow/sdc/func.sdc

table=$checks/clock_tree.txt
lines=()
for corner in slow fast; do
    log=$checks/clock_tree.$corner.log
    CHECK_DB=$database CHECK_CORNER=$corner CHECK_TABLE=$checks/clock_tree.$corner.txt \
        timeout 30m openroad -no_init -exit -threads 4 tests/signoff/clock_tree.tcl > $log 2>&1
    line=$(grep -E "^(PASS|FAIL) $check" $log | tail -n 1)
    [ -n "$line" ] || fail "$corner gave no verdict, see $log"
    lines+=("$line")
done
cat $checks/clock_tree.slow.txt <(tail -n +2 $checks/clock_tree.fast.txt) > $table
cat $table
summary=$(printf '%s\n' "${lines[@]}" | sed "s/^\(PASS\|FAIL\) $check: //" | paste -sd ';' | sed 's/;/; /g')
printf '%s\n' "${lines[@]}" | grep -q '^FAIL' && fail "$summary; table in $table"
echo "PASS $check: $summary; table in $table"
