#!/usr/bin/env bash
check=clock_slew
source tests/signoff/common.sh

sdc_dir=${CHECK_SDC_DIR:-flow/sdc}
database=${CHECK_DB:-build/flow/final.odb}
need_files $sdc_dir/func.sdc $sdc_dir/shift.sdc

# the tightest clock-path limit in any SDC file
limits=$(grep -hE '^\s*set_max_transition\s.*-clock_path' $sdc_dir/*.sdc)
if [ -z "$limits" ]; then
    echo "N/A $check: no file in $sdc_dir limits the slew on clock paths (set_max_transition -clock_path)"
    exit 0
fi
limit=$(echo "$limits" | awk '{ for (i = 2; i <= NF; i++) if ($i ~ /^[0-9.]+$/) print $i }' | sort -g | head -n 1)
[ -n "$limit" ] || fail "no value in the clock-path limit: $limits"
need_tools openroad
need_files "$database"

lines=()
for mode in func shift; do
    for corner in slow fast; do
        log=$checks/clock_slew.$mode.$corner.log
        CHECK_DB=$database CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_LIMIT_NS=$limit CHECK_SDC_DIR=$sdc_dir \
            timeout 30m openroad -no_init -exit -threads 4 tests/signoff/clock_slew.tcl > $log 2>&1
        line=$(grep -E "^(PASS|FAIL) $check" $log | tail -n 1)
        [ -n "$line" ] || fail "$mode $corner gave no verdict, see $log"
        lines+=("$line")
    done
done
printf '%s\n' "${lines[@]}"
summary=$(printf '%s\n' "${lines[@]}" | sed "s/^\(PASS\|FAIL\) $check: //" | paste -sd ';' | sed 's/;/; /g')
printf '%s\n' "${lines[@]}" | grep -q '^FAIL' && fail "$summary on $database"
echo "PASS $check: $summary on $database"
