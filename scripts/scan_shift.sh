#!/usr/bin/env bash
set -euo pipefail

design=${DESIGN:-launeddas_wbd}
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

# Every scan flop of the netlist must be on a chain. Spare flops have the same master but a tied clock,
# so they are counted apart by their name prefix.
spare_prefix=$(sed -n 's/^set spare_prefix \([A-Za-z0-9_]*\) *$/\1/p' "$script_dir/../flow/settings.tcl")
if [[ -z $spare_prefix ]]; then
    echo "FAIL scan shift: no spare_prefix in $script_dir/../flow/settings.tcl"
    exit 1
fi
read -r scan_flops spare_flops < <(awk -v prefix="$spare_prefix" '
    $1 == "sg13g2_sdfrbp_1" { name = $2; sub(/^\\/, "", name); if (index(name, prefix) == 1) spares++; else flops++ }
    END { print flops + 0, spares + 0 }' "$netlist")
chained=0
for length in "${lengths[@]}"; do
    chained=$((chained + ${length#*=}))
done
echo "netlist: $scan_flops scan flops and $spare_flops spare flops, $chained on the chains of $chains_report"
if [[ $scan_flops -ne $chained ]]; then
    echo "FAIL scan shift: $scan_flops scan flops in $netlist, but the chains hold $chained"
    exit 1
fi

# SIMULATION
# The derivative's module is selected by its define, as in its design file
defines=()
if [[ $design == launeddas_wbd_m4 ]]; then
    defines=(-DLAUNEDDAS_WBD_M4)
fi
log=$out_dir/scan_shift.log
iverilog -g2012 "${defines[@]}" -o "$out_dir/scan_shift.vvp" -s scan_shift \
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
