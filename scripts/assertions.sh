#!/usr/bin/env bash
set -euo pipefail

out_dir=${1:?usage: scripts/assertions.sh BUILD_DIR}
cpus=${CPUS:-8-11}
rtl_dir=${ASSERTIONS_RTL:-rtl}
time_limit=${ASSERTIONS_TIMEOUT:-300}
period_ns=8.333
script_dir=$(dirname "$0")
mkdir -p "$out_dir"
rm -f "$out_dir"/*.log

fail() {
    echo "ASSERTIONS FAIL: $*"
    exit 1
}

# SOURCES
# The RTL list of design.json is read from ASSERTIONS_RTL when it is set, the bench and its cases
# always from this checkout.
rtl_files=()
while read -r file; do
    rtl_files+=("$rtl_dir/${file#rtl/}")
done < <(jq -r '.files[]' design.json)
mapfile -t bench_files < <(jq -r '.bench.files[]' design.json)
mapfile -t bench_includes < <(jq -r '.bench.inc[] | "-I" + .' design.json)
mapfile -t bench_runs < <(jq -r '.bench.plusargs[]' design.json)
bench_top=$(jq -r '.bench.top' design.json)
if [[ ${#rtl_files[@]} -eq 0 || ${#bench_runs[@]} -eq 0 ]]; then
    fail "no RTL files or no bench runs in design.json"
fi

# MODELS
# The SRAMs are the kit's behavioural models, which need FUNCTIONAL to leave out their timing checks
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$script_dir/scan_shift.clock_gate.v"
    "$script_dir/assertions.cells.v"
)
for file in "${models[@]}" "${rtl_files[@]}" "${bench_files[@]}"; do
    test -s "$file" || fail "no file $file"
done

# ASSERTION LABELS
mapfile -t labels < <(sed -n 's/^ *\([A-Za-z_][A-Za-z0-9_]*\) *: *assert property.*/\1/p' "${rtl_files[@]}" | sort -u)
if [[ ${#labels[@]} -eq 0 ]]; then
    fail "no labelled assertion in the RTL"
fi

# BUILD
taskset -c "$cpus" verilator --binary --assert --timing -j 4 --timescale 1ns/1ps \
    -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --Mdir "$out_dir/obj" --top-module "$bench_top" -o bench \
    "${bench_includes[@]}" -I"$rtl_dir" \
    "${models[@]}" "${rtl_files[@]}" "${bench_files[@]}" > "$out_dir/build.log" 2>&1 || {
    grep -m10 '%Error' "$out_dir/build.log" || tail -10 "$out_dir/build.log"
    fail "build failed, see $out_dir/build.log"
}

# ASSERTIONS IN THE MODEL
# Every labelled assertion of the RTL must have its failure message in the generated model. This
# fails a build with assertions left out (--no-assert), and one that has lost an assertion.
cat "$out_dir"/obj/*.cpp > "$out_dir/model.cpp"
for label in "${labels[@]}"; do
    grep -q "\.$label: 'assert' failed" "$out_dir/model.cpp" || fail "assertion $label is not in the model"
done
compiled=$(grep -o "Assertion failed in [^:]*: 'assert' failed" "$out_dir/model.cpp" | sort -u | wc -l)
rm -f "$out_dir/model.cpp"
echo "model: $compiled assertions from ${#labels[@]} labels"

# BENCH RUNS
failed=0
for run in "${bench_runs[@]}"; do
    read -ra plusargs <<< "$run"
    name=${plusargs[0]#+test=}
    log=$out_dir/$name.log
    status=0
    timeout "$time_limit" taskset -c "$cpus" "$out_dir/obj/bench" "${plusargs[@]}" +period_ns=$period_ns \
        > "$log" 2>&1 || status=$?
    assertion=$(grep -m1 'Assertion failed' "$log" || true)
    if [[ $status -eq 124 ]]; then
        reason="timed out after $time_limit s"
    elif [[ -n $assertion ]]; then
        reason=$assertion
    elif [[ $status -ne 0 ]]; then
        reason="exit status $status, $(grep -m1 -E '%Error|BENCH FAIL' "$log" || echo "no message")"
    elif ! grep -q '^BENCH PASS' "$log"; then
        reason=$(grep -m1 'BENCH FAIL' "$log" || echo "no verdict")
    else
        echo "PASS $run: $(awk '$1 == "FIGURE" && $2 == "cycles" { print $3 }' "$log") cycles"
        continue
    fi
    echo "FAIL $run: $reason"
    failed=$((failed + 1))
done

if [[ $failed -ne 0 ]]; then
    fail "$failed of ${#bench_runs[@]} runs failed, logs in $out_dir"
fi
echo "ASSERTIONS PASS"
