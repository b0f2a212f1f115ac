#!/usr/bin/env bash
check=reset_x
source tests/signoff/common.sh

# the synthesized and the final netlist unless others are named
netlists=("$@")
[ ${#netlists[@]} -gt 0 ] || netlists=("${CHECK_SYNTH:-build/flow/synth.v}" "$netlist")
need_tools iverilog vvp yosys
need_files "${netlists[@]}"
cell_models

figures=()
for file in "${netlists[@]}"; do
    work=$checks/reset_x/$(basename "$file" .v)
    rm -rf $work
    mkdir -p $work
    timeout 20m iverilog -g2012 -DFUNCTIONAL -o $work/sim -s reset_x_tb \
        "${models[@]}" "$file" tests/signoff/reset_x_tb.v > $work/build.log 2>&1 \
        || fail "iverilog could not build $file, see $work/build.log"
    timeout 20m vvp -n $work/sim > $work/run.log 2>&1
    status=$?
    cat $work/run.log
    [ $status -eq 0 ] || fail "simulation of $file ended with status $status, see $work/run.log"
    result=$(grep -E '^RESET_X (PASS|FAIL)' $work/run.log | tail -n 1)
    case "$result" in
        "RESET_X PASS"*) figures+=("$file: ${result#RESET_X PASS }") ;;
        "RESET_X FAIL"*) fail "$file: ${result#RESET_X FAIL }" ;;
        *) fail "no verdict in $work/run.log" ;;
    esac
done
echo "PASS $check: no control output unknown after both resets ($(IFS=';'; echo "${figures[*]}" | sed 's/;/; /g'))"
