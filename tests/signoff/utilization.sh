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
# CHECK_START_BAND=none records the starting figure of a design that keeps an outline sized for
# other cells, and holds only the final one
band=${CHECK_START_BAND:-44 48}
if [ "$band" = none ]; then
    low=0
    high=100
    allowed="recorded, the outline kept"
else
    read -r low high <<< "$band"
    allowed="$low to $high% allowed"
fi
figures="starting $start_pct% in $start ($allowed), $pct% in $database ($cells um2 of cells, $spacers um2 of fill and decap left out, $area um2 of core outside the macros, at most $density%)"
awk -v s=$start_pct -v p=$pct -v d=$density -v low=$low -v high=$high 'BEGIN { exit !(s >= low && s <= high && p <= d) }' || fail "$figures"
echo "PASS $check: $figures"
