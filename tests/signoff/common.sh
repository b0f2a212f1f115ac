# sourced by the sign-off scripts, from the project's root

set -uo pipefail

checks=${CHECK_OUT:-build/signoff_scripts}
mkdir -p $checks

fail() {
    echo "FAIL $check: $*"
    exit 1
}

need_files() {
    for file in "$@"; do
        [ -s "$file" ] || fail "missing $file"
    done
}

need_tools() {
    for tool in "$@"; do
        command -v "$tool" > /dev/null || fail "missing tool $tool"
    done
}

# netlist under test: the final one unless CHECK_NETLIST names another
netlist=${CHECK_NETLIST:-build/flow/final.v}

# cell models from the typical Liberty, which gives the same functions as the other corners
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models() {
    local liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    need_files "$liberty"
    if [ ! -s $checks/models/cells.v ] || [ "$liberty" -nt $checks/models/cells.v ]; then
        mkdir -p $checks/models
        yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $checks/models/cells.v" \
            > $checks/models/cells.log 2>&1 || fail "yosys could not model the cells, see $checks/models/cells.log"
    fi
    models=($checks/models/cells.v tests/signoff/sg13g2_slgcp_1.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
    for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
        models+=($kit/sg13g2_sram/verilog/$macro.v)
    done
    need_files "${models[@]}"
}

# Verilator build of a netlist with a top of ours, remade only when an input changes.
# loop_delay and idle_power share the bench build, so it is made under a lock
verilate() {
    local name=$1 top=$2
    shift 2
    local work=$checks/$name
    mkdir -p $work
    exec 9> $work.lock
    flock 9
    local stamp
    stamp=$( { echo "$netlist $*"; for file in "${models[@]}" "$netlist" "$@"; do
        [ -f "$file" ] && md5sum "$file"; done; } | md5sum)
    if [ ! -x $work/obj/$name ] || [ "$(cat $work/stamp 2> /dev/null)" != "$stamp" ]; then
        rm -rf $work/obj $work/stamp
        timeout 30m verilator --binary --timing -j 4 --Mdir $work/obj -o $name \
            -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps --x-initial unique \
            --top-module $top "${models[@]}" "$netlist" "$@" > $work/build.log 2>&1 \
            || fail "verilator could not build $name on $netlist, see $work/build.log"
        echo "$stamp" > $work/stamp
    fi
    flock -u 9
    binary=$work/obj/$name
}

# the project's bench with the netlist in place of the RTL, and the files that record its inputs
# and replay them
design=${CHECK_DESIGN:-design.json}
netlist_bench=${CHECK_NETLIST_BENCH:-tests/signoff/netlist_bench.sv}
replay_bench=${CHECK_REPLAY_BENCH:-tests/signoff/replay_tb.sv}
bench_files=()
bench_period=""
read_design() {
    need_files "$design"
    local fields
    fields=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(design["clocks"][0]["period_ns"])
print(" ".join("-I" + folder for folder in bench["inc"]) + " " + " ".join(bench["files"]))
' "$design") || fail "$design has no bench"
    bench_period=$(echo "$fields" | sed -n 1p)
    read -r -a bench_files <<< "$(echo "$fields" | sed -n 2p)"
    for file in "${bench_files[@]}"; do
        [[ $file == -I* ]] || need_files "$file"
    done
}
