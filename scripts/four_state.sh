#!/usr/bin/env bash
set -euo pipefail

design=${DESIGN:-launeddas_wbd}
netlist=${FOUR_STATE_NETLIST:-build/flow/synth/$design.v}
out_dir=${FOUR_STATE_OUT:-build/four_state}
cpus=${CPUS:-12-13}
reset_cycles=${FOUR_STATE_RESET_CYCLES:-4}
run_cycles=${FOUR_STATE_RUN_CYCLES:-20}
unreset=${FOUR_STATE_UNRESET:-}
script_dir=$(dirname "$0")
mkdir -p "$out_dir"
log=$out_dir/four_state.log
rm -f "$log"

fail() {
    echo "FOUR-STATE FAIL: $*" | tee -a "$log"
    exit 1
}

# NETLIST
# A routed database is written out as Verilog first
if [[ ! -s $netlist ]]; then
    fail "no netlist at $netlist"
fi
if [[ $netlist == *.odb ]]; then
    FOUR_STATE_DB=$netlist FOUR_STATE_VERILOG=$out_dir/$design.odb.v \
        taskset -c "$cpus" openroad -no_splash -exit "$script_dir/four_state.tcl" > "$out_dir/write_verilog.log" 2>&1 ||
        fail "openroad could not write the netlist of $netlist"
    netlist=$out_dir/$design.odb.v
fi

# RESET REMOVAL
# FOUR_STATE_UNRESET names one flop whose RESET_B is tied inactive in a copy of the netlist
if [[ -n $unreset ]]; then
    awk -v name="$unreset" '
        $1 ~ /^sg13g2_/ && ($2 == name || $2 == "\\" name) { inside = 1; found++ }
        inside && /\.RESET_B *\(/ { sub(/\.RESET_B *\([^)]*\)/, ".RESET_B(1'"'"'b1)"); tied++ }
        inside && /\) *; *$/ { inside = 0 }
        { print }
        END { if (found != 1 || tied != 1) exit 1 }' "$netlist" > "$out_dir/$design.unreset.v" ||
        fail "flop $unreset not found exactly once, or without RESET_B"
    netlist=$out_dir/$design.unreset.v
    echo "RESET_B of $unreset tied high" | tee -a "$log"
fi

# CELL MODELS
# Combinational cells come from the Liberty functions. Every sequential cell is removed, so that one
# without a model of its own fails the compile rather than running with the Liberty model.
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sequential=$(awk '/^ *cell *\(/ { name = $0; sub(/^ *cell *\( *"?/, "", name); sub(/"? *\).*/, "", name) }
    /^ *(ff|latch|statetable) *\(|clock_gating_integrated_cell/ { print name }' "$cell_lib" | sort -u | tr '\n' ' ')
if [[ -z $sequential ]]; then
    fail "no sequential cells found in $cell_lib"
fi
TMPDIR=/tmp taskset -c "$cpus" yosys -q -p "read_liberty -ignore_miss_func $cell_lib; delete $sequential; \
    write_verilog -noattr $out_dir/cells.v" > "$out_dir/yosys.log" 2>&1 || fail "yosys could not read $cell_lib"

# SIMULATION
# The derivative's module is selected by its define, as in its design file
defines=()
if [[ $design == launeddas_wbd_m4 ]]; then
    defines=(-DLAUNEDDAS_WBD_M4)
fi
taskset -c "$cpus" iverilog -g2012 "${defines[@]}" -o "$out_dir/four_state.vvp" -s four_state \
    "$script_dir/four_state.sv" "$script_dir/four_state.cells.v" "$script_dir/four_state.sram.v" \
    "$out_dir/cells.v" "$netlist" > "$out_dir/compile.log" 2>&1 || {
    tail -20 "$out_dir/compile.log" | tee -a "$log"
    fail "compile errors, see $out_dir/compile.log"
}

status=0
timeout 300 taskset -c "$cpus" vvp -n "$out_dir/four_state.vvp" \
    +reset_cycles="$reset_cycles" +run_cycles="$run_cycles" > "$out_dir/vvp.log" 2>&1 || status=$?
grep -v '^FOUR-STATE\|^FATAL\|^ *Time:\|\$finish called' "$out_dir/vvp.log" | tee -a "$log"
if [[ $status -eq 124 ]]; then
    fail "simulation timed out after 300 s"
fi
verdict=$(grep -m1 '^FOUR-STATE' "$out_dir/vvp.log" || true)
if [[ -z $verdict ]]; then
    fail "simulation stopped with status $status and gave no verdict"
fi
if [[ $verdict == "FOUR-STATE PASS" && $status -ne 0 ]]; then
    fail "simulation passed but stopped with status $status"
fi
echo "$verdict" | tee -a "$log"
if [[ $verdict != "FOUR-STATE PASS" ]]; then
    exit 1
fi
