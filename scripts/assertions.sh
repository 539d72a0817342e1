#!/usr/bin/env bash
set -euo pipefail

out_dir=${1:?usage: scripts/assertions.sh BUILD_DIR [DESIGN_FILE]}
design_file=${2:-design.json}
cpus=${CPUS:-8-11}
rtl_dir=${ASSERTIONS_RTL:-rtl}
time_limit=${ASSERTIONS_TIMEOUT:-300}
script_dir=$(dirname "$0")
mkdir -p "$out_dir"
rm -f "$out_dir"/*.log

fail() {
    echo "ASSERTIONS FAIL: $*"
    exit 1
}

# SOURCES
# The RTL list of the level's design file is read from ASSERTIONS_RTL when it is set, the bench and
# its cases always from this checkout.
test -s "$design_file" || fail "no design file $design_file"
rtl_files=()
while read -r file; do
    rtl_files+=("$rtl_dir/${file#rtl/}")
done < <(jq -r '.files[]' "$design_file")
mapfile -t bench_files < <(jq -r '.bench.files[]' "$design_file")
mapfile -t bench_includes < <(jq -r '.bench.inc[] | "-I" + .' "$design_file")
mapfile -t bench_runs < <(jq -r '.bench.plusargs[]' "$design_file")
mapfile -t defines < <(jq -r '(.defines // []) + (.bench.defines // []) | unique | .[] | "-D" + .' "$design_file")
top=$(jq -r '.top' "$design_file")
# The bench runs at the clk_core period of the design file's grade
period_ns=$(jq -r '.clocks[] | select(.port == "clk_core") | .period_ns' "$design_file")
[[ $period_ns =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no clk_core period in $design_file"

bench_top=$(jq -r '.bench.top' "$design_file")
if [[ ${#rtl_files[@]} -eq 0 || ${#bench_runs[@]} -eq 0 ]]; then
    fail "no RTL files or no bench runs in $design_file"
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

# LABELS THAT MODES SWITCHES OFF
# The paired-slice checks sit in an if (MODES == 3) block of the top, because only three modes pair
# the _b reads, so they are left out at any other MODES. MODES is the top's default as the level's
# defines leave it.
paired_labels=(projection_odd_slice_after_even_read resynthesis_odd_slice_after_even_read)
modes=$(verilator -E -P "${defines[@]}" "${rtl_files[@]}" 2>/dev/null \
    | awk -v top="$top" '$1 == "module" && $2 == top { found = 1 }
        found && value == "" && /parameter int MODES *=/ { sub(/.*MODES *= */, ""); value = $1 + 0 }
        END { print value }')
[[ $modes =~ ^[0-9]+$ ]] || fail "no MODES default found for $top"
declare -A in_rtl=()
for label in "${labels[@]}"; do
    in_rtl[$label]=1
done
declare -A switched_off=()
for label in "${paired_labels[@]}"; do
    [[ -n ${in_rtl[$label]:-} ]] || fail "assertion $label, which MODES switches off, is not in the RTL"
    if [[ $modes -ne 3 ]]; then
        switched_off[$label]=1
    fi
done
expected=()
absent=()
for label in "${labels[@]}"; do
    if [[ -n ${switched_off[$label]:-} ]]; then
        absent+=("$label")
    else
        expected+=("$label")
    fi
done

# BUILD
taskset -c "$cpus" verilator --binary --assert --timing -j 4 --timescale 1ns/1ps \
    -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL "${defines[@]}" \
    --Mdir "$out_dir/obj" --top-module "$bench_top" -o bench \
    "${bench_includes[@]}" -I"$rtl_dir" \
    "${models[@]}" "${rtl_files[@]}" "${bench_files[@]}" > "$out_dir/build.log" 2>&1 || {
    grep -m10 '%Error' "$out_dir/build.log" || tail -10 "$out_dir/build.log"
    fail "build failed, see $out_dir/build.log"
}

# ASSERTIONS IN THE MODEL
# Every labelled assertion of the RTL that the level's MODES keeps must have its failure message in the
# generated model, and none that it switches off. This fails a build with assertions left out
# (--no-assert), and one that has lost an assertion.
cat "$out_dir"/obj/*.cpp > "$out_dir/model.cpp"
for label in "${expected[@]}"; do
    grep -q "\.$label: 'assert' failed" "$out_dir/model.cpp" || fail "assertion $label is not in the model"
done
for label in "${absent[@]}"; do
    if grep -q "\.$label: 'assert' failed" "$out_dir/model.cpp"; then
        fail "assertion $label is in the model at MODES $modes"
    fi
done
compiled=$(grep -o "Assertion failed in [^:]*: 'assert' failed" "$out_dir/model.cpp" | sort -u | wc -l)
rm -f "$out_dir/model.cpp"
left_out=""
if [[ ${#absent[@]} -ne 0 ]]; then
    left_out=", ${absent[*]} left out"
fi
echo "model of $top at MODES $modes: $compiled assertions from ${#expected[@]} labels$left_out"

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
    elif ! grep -q ", MODES $modes," "$log"; then
        reason="IDENT did not report MODES $modes"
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
