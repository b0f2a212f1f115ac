#!/bin/bash
# mutant equivalence proofs, run from the project's root: tests/formal/run.sh [NAME...]

set -uo pipefail

out=build/formal
mkdir -p $out
status=0

# tasks "proof" and "same" must pass; "wrong", a visible change, and "difference" must fail
proofs=${*:-fit_curvature filter_gate memory_cover memory_gate claim_spacing copy_tail score_gate idle_count request_reset live_capture}

# a copy of an RTL module with one text change, applied exactly once, and the module renamed to
# NAME_mutant unless a sixth argument keeps the name
mutant() {
    python3 - "$@" <<'PY' || exit 1
import sys
source, target, module, old, new = sys.argv[1:6]
text = open(source).read()
header = f"module {module} #(" if f"module {module} #(" in text else f"module {module} ("
if text.count(old) != 1 or text.count(header) != 1:
    sys.exit(f"FAIL mutant: '{old}' is not found exactly once in {source}")
text = text.replace(old, new)
if len(sys.argv) == 6:
    text = text.replace(header, header.replace(module, f"{module}_mutant"))
open(target, "w").write(text)
PY
}

mutant rtl/subpix_fit.v $out/subpix_fit_mutant.v subpix_fit \
    "(read_data == score_q)" "((read_data | 20'h40000) == score_q)"
mutant rtl/subpix_fit.v $out/subpix_fit_wrong.v subpix_fit \
    "(neighbour_q == score_q)" "(neighbour_q == (score_q | 20'h40000))"
mutant rtl/corr_seq.v $out/corr_seq_mutant.v corr_seq \
    "copy_last_read = (row_q == 6'd47) & (step_q == 3'd2)" "copy_last_read = 1'b0 & (step_q == 3'd2)"
mutant rtl/corr_seq.v $out/corr_seq_wrong.v corr_seq \
    "reference_address_q <= reference_address_q + 8'd1;" "reference_address_q <= reference_address_q + 8'd2;"
mutant rtl/corr_seq.v $out/corr_seq_99.v corr_seq \
    "else if (copy_read_3_q)" "else if (1'b1)"
mutant rtl/corr_seq.v $out/corr_seq_109.v corr_seq \
    "end else if (searching_q) begin" "end else if (searching_q) begin
      reference_write_even_q <= 1'b0;"
mutant rtl/corr_seq.v $out/corr_seq_10.v corr_seq \
    "live_address_q <= COPY_FIRST_ADDRESS;" "live_address_q <= COPY_FIRST_ADDRESS;
      pass_address_q <= pass_address_q ^ 9'h080;"
mutant rtl/corr_seq.v $out/corr_seq_3.v corr_seq \
    "row_q <= row_q + 6'd1;" "row_q <= (row_q + 6'd1) & 6'h3d;"
mutant rtl/corr_seq.v $out/corr_seq_102.v corr_seq \
    "row_q <= row_q + 6'd1;" "row_q <= row_q + 6'd0;"
mutant rtl/subpix_fit.v $out/subpix_fit_91.v subpix_fit \
    "else if (step_q == STEP_RESULT)" "else if (1'b0)"
mutant rtl/cam_if.v $out/cam_if_mutant.v cam_if \
    "idle_count_q + 5'd1" "(idle_count_q ^ 5'd16) + 5'd1"
mutant rtl/cam_if.v $out/cam_if_idle_wrong.v cam_if \
    "idle_count_q + 5'd1" "idle_count_q + 5'd2"
mutant rtl/subpix_fit.v $out/subpix_fit_same.v subpix_fit \
    "else if (step_q == STEP_RESULT)" "else if (step_q == STEP_RESULT)"
mutant rtl/cam_if.v $out/cam_if_wrong.v cam_if \
    "LAST_LINE_ADDRESS = 9'd395" "LAST_LINE_ADDRESS = 9'd5" keep

# request synchronizer of cfg_xfer on its own copy of sync_2ff, which each task reads in one version
mutant rtl/cfg_xfer.v $out/cfg_xfer_mutant.v cfg_xfer \
    "sync_2ff u_sync_request (" "sync_2ff_mutant u_sync_request ("
mutant rtl/sync_2ff.v $out/sync_2ff_103.v sync_2ff \
    "      stage1_q <= {WIDTH{1'b0}};
      stage2_q <= {WIDTH{1'b0}};
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end" "      stage2_q <= {WIDTH{1'b0}};
    end else begin
      stage2_q <= stage1_q;
    end
  end

  always @(posedge clk) begin
    stage1_q <= d;
  end"
mutant rtl/sync_2ff.v $out/sync_2ff_18.v sync_2ff \
    "      stage1_q <= {WIDTH{1'b0}};
      stage2_q <= {WIDTH{1'b0}};
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end" "      stage1_q <= {WIDTH{1'b0}};
    end else begin
      stage1_q <= d;
    end
  end

  always @(posedge clk) begin
    stage2_q <= stage1_q;
  end"
mutant rtl/sync_2ff.v $out/sync_2ff_wrong.v sync_2ff \
    "stage1_q <= {WIDTH{1'b0}};" "stage1_q <= {WIDTH{1'b1}};"
mutant rtl/sram_512x64.v $out/sram_512x64_15.v sram_512x64 \
    "read_data_q <= macro_read_data;" "read_data_q <= macro_read_data;
    else
      read_data_q[43] <= 1'b0;"
mutant rtl/sram_512x64.v $out/sram_512x64_wrong.v sram_512x64 \
    "read_data_q <= macro_read_data;" "read_data_q <= macro_read_data & ~(64'd1 << 43);"

command -v sby > /dev/null || { echo "FAIL formal: sby is not installed"; exit 1; }
command -v z3 > /dev/null || { echo "FAIL formal: z3 is not installed"; exit 1; }

# the tasks of one proof run side by side, two at a time
for name in $proofs; do
    [ -f tests/formal/$name.sby ] || { echo "FAIL $name: no tests/formal/$name.sby"; status=1; continue; }
    tasks=$(sed -n '/^\[tasks\]/,/^\[options\]/p' tests/formal/$name.sby | grep -v '^\[' | grep .)
    for task in $tasks; do
        rm -rf $out/${name}_$task
        (cd tests/formal && timeout 3600 sby --prefix ../../$out/$name $name.sby $task) \
            > $out/${name}_$task.log 2>&1 &
        [ $(jobs -rp | wc -l) -lt 2 ] || wait -n
    done
    wait
    for task in $tasks; do
        verdict=$(cut -d' ' -f1 $out/${name}_$task/status 2>/dev/null)
        verdict=${verdict:-ERROR}
        expected=PASS
        [ $task = wrong -o $task = difference ] && expected=FAIL
        if [ "$verdict" = "$expected" ]; then
            echo "PASS $name $task: sby $verdict, as expected"
        else
            echo "FAIL $name $task: sby ${verdict}, expected $expected (see $out/${name}_$task.log)"
            status=1
        fi
    done
done

exit $status
