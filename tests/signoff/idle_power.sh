#!/usr/bin/env bash
check=idle_power
source tests/signoff/common.sh

database=${CHECK_DB:-build/flow/final.odb}
sdc_dir=${CHECK_SDC_DIR:-flow/sdc}
need_tools verilator yosys make python3 flock openroad
need_files "$netlist" "$database" "$sdc_dir/func.sdc" "$netlist_bench" "$replay_bench"
cell_models
read_design
verilate bench netlist_bench "${bench_files[@]}" "$netlist_bench"
bench=$binary
verilate replay replay_tb --trace-vcd --trace-underscore "$replay_bench"
replay=$binary
work=$checks/idle_power
rm -rf $work
mkdir -p $work

# idle: the stretch that the bench marks
idle_window() {
    start=$(awk '$1 == "FIGURE" && $2 == "idle_start_ns" { print $3 }' $work/idle.bench.log | tail -n 1)
    end=$(awk '$1 == "FIGURE" && $2 == "idle_end_ns" { print $3 }' $work/idle.bench.log | tail -n 1)
    [ -n "$start" ] && [ -n "$end" ] || fail "no FIGURE idle_start_ns or idle_end_ns in $work/idle.bench.log"
}

# full load: three intervals of back-to-back frames from the first mirror strobe, which keeps
# the trace near 1 GB
load_window() {
    start=$(awk '$1 == "STROBE" { print $2; exit }' $work/load.bench.log)
    end=$(awk '$1 == "STROBE" && ++count == 4 { print $2; exit }' $work/load.bench.log)
    [ -n "$start" ] && [ -n "$end" ] || fail "fewer than four mirror strobes in $work/load.bench.log"
}

# one bench run, recorded, and its replay with a trace of the window
traced_run() {
    local name=$1 test=$2
    timeout 20m $bench +test=$test +period_ns=$bench_period +stimulus_file=$work/$name.stimulus \
        > $work/$name.bench.log 2>&1 || fail "the $test run ended with an error, see $work/$name.bench.log"
    [ "$(grep -E '^BENCH (PASS|FAIL)' $work/$name.bench.log | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -qE '^(BENCH FAIL|ERROR|STIMULUS FAIL)' $work/$name.bench.log \
        || fail "the $test run did not pass on $netlist, see $work/$name.bench.log"
    ${name}_window
    timeout 30m $replay +stimulus_file=$work/$name.stimulus +trace_file=$work/$name.vcd \
        +trace_start_ns=$start +trace_end_ns=$end > $work/$name.replay.log 2>&1 \
        || fail "the replay of the $test run ended with an error, see $work/$name.replay.log"
    grep -q '^REPLAY TRACE' $work/$name.replay.log || fail "the replay of the $test run wrote no trace"

    # the replay must give the bench's mirror strobes up to the window's end
    if ! cmp -s <(awk -v end=$end '$1 == "STROBE" && $2 < end' $work/$name.bench.log) \
            <(awk -v end=$end '$1 == "STROBE" && $2 < end' $work/$name.replay.log); then
        fail "the replay of the $test run differs from the bench, see $work/$name.*.log"
    fi
    echo "$name: window $start to $end ns, $(du -h $work/$name.vcd | cut -f1) of trace"
}

traced_run idle idle
traced_run load workload

CHECK_DB=$database CHECK_SDC_DIR=$sdc_dir CHECK_WORK=$work CHECK_TRACED=$netlist CHECK_SCOPE=replay_tb/dut CHECK_IDLE_TRACE=$work/idle.vcd CHECK_LOAD_TRACE=$work/load.vcd \
    timeout 60m openroad -no_init -exit -threads 4 tests/signoff/idle_power.tcl > $work/power.log 2>&1
status=$?
grep -E "^(PASS|FAIL|$work)" $work/power.log
grep -qE "^(PASS|FAIL) $check" $work/power.log || fail "openroad gave no verdict (status $status), see $work/power.log"
[ $status -eq 0 ] || exit 1
