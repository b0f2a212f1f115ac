#!/usr/bin/env bash
check=utilization
source tests/signoff/common.sh

# the starting utilization is the target, 46 +/- 2%, and the given database may not exceed
# the placement density, the most that the outline was planned for
start=${CHECK_START_DB:-build/flow/floorplan.odb}
database=${CHECK_DB:-build/flow/final.odb}
need_tools openroad
need_files "$start" "$database"
density=$(tclsh <(echo 'source flow/config.tcl; puts [expr {100 * $place(density)}]'))

measure() {
    CHECK_DB=$1 timeout 10m openroad -no_init -exit -threads 4 tests/signoff/utilization.tcl \
        > $checks/utilization.$2.log 2>&1 || fail "openroad could not read $1, see $checks/utilization.$2.log"
}

measure "$start" start
measure "$database" final
read -r _ start_pct _ < <(grep '^utilization ' $checks/utilization.start.log)
read -r _ pct cells spacers area placed < <(grep '^utilization ' $checks/utilization.final.log)
[ -n "${start_pct:-}" ] && [ -n "${pct:-}" ] || fail "no utilization figure, see $checks/utilization.*.log"
[ "$placed" = 1 ] || fail "$database has unplaced instances"
figures="starting $start_pct% in $start (46 +/- 2% allowed), $pct% in $database ($cells um2 of cells, $spacers um2 of fill and decap left out, $area um2 of core outside the macros, at most $density%)"
awk -v s=$start_pct -v p=$pct -v d=$density 'BEGIN { exit !(s >= 44 && s <= 48 && p <= d) }' || fail "$figures"
echo "PASS $check: $figures"
