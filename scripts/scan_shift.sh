#!/usr/bin/env bash
set -euo pipefail

design=launeddas_wbd
build=${BUILD:-build/flow}
stitch_dir=${SCAN_SHIFT_STITCH:-$build/stitch}
out_dir=${SCAN_SHIFT_OUT:-build/scan_shift}
cpus=${CPUS:-0-5}
script_dir=$(dirname "$0")
mkdir -p "$out_dir"

# NETLIST
# A netlist given in SCAN_SHIFT_NETLIST is simulated as it is, else it is written from the stitched database
netlist=${SCAN_SHIFT_NETLIST:-$out_dir/$design.v}
if [[ -z ${SCAN_SHIFT_NETLIST:-} ]]; then
    SCAN_SHIFT_DB=$stitch_dir/$design.odb SCAN_SHIFT_NETLIST=$netlist \
        taskset -c "$cpus" openroad -no_splash -exit "$script_dir/scan_shift.tcl" > "$out_dir/write_verilog.log" 2>&1
fi
test -s "$netlist"

# CELL MODELS
# Combinational cells come from the Liberty functions. The scan flop and the clock gate have models of
# their own, and the SRAMs are stubs that read 0, since no chain passes through them.
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TMPDIR=/tmp taskset -c "$cpus" yosys -q -p "read_liberty -ignore_miss_func $cell_lib; delete sg13g2_sdfrbp_1; \
    write_verilog -noattr $out_dir/cells.v"
TMPDIR=/tmp taskset -c "$cpus" yosys -q -p "read_liberty -lib $sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib; write_verilog -noattr -blackboxes $out_dir/sram_blackbox.v"
awk '/^ *output / { name = $NF; sub(/;$/, "", name); outputs = outputs "  assign " name " = 0;\n" }
    /^endmodule/ { printf "%s", outputs; outputs = "" } { print }' \
    "$out_dir/sram_blackbox.v" > "$out_dir/sram_stub.v"

# CHAIN LENGTHS
chains_report=$stitch_dir/chains.rpt
lengths=()
while read -r chain domain flops rest; do
    if [[ $chain =~ ^[0-9]+$ ]]; then
        lengths+=("+length$chain=$flops")
    fi
done < "$chains_report"
if [[ ${#lengths[@]} -ne 8 ]]; then
    echo "FAIL scan shift: ${#lengths[@]} chain lengths in $chains_report, 8 expected"
    exit 1
fi

# SIMULATION
log=$out_dir/scan_shift.log
iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s scan_shift \
    "$script_dir/scan_shift.sv" "$script_dir/scan_shift.flop.v" "$script_dir/scan_shift.clock_gate.v" \
    "$out_dir/cells.v" "$out_dir/sram_stub.v" "$netlist" > "$out_dir/compile.log" 2>&1 || {
    tail -20 "$out_dir/compile.log"
    exit 1
}
status=0
taskset -c "$cpus" vvp -n "$out_dir/scan_shift.vvp" "${lengths[@]}" > "$log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|SCAN SHIFT)' "$log" || true
if [[ $status -ne 0 ]] || ! grep -q '^SCAN SHIFT PASS' "$log"; then
    exit 1
fi
