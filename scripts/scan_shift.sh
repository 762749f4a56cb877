#!/bin/bash
# Scan shift simulation of a netlist against its chain report: scan_shift.sh [NETLIST [REPORT]]
set -uo pipefail
build=${FLOW_BUILD:-build/niltava_me}
netlist=${1:-}
if [ -z "$netlist" ]; then
    netlist=$build/6_final.v
    [ -f "$netlist" ] || netlist=$build/3_place.v
fi
report=${2:-$build/reports/scan_chains.txt}
work=$build/scan_shift

fail() {
    echo "scan_shift FAIL $*"
    exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command (SIMULATE), run it through make"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no chain report $report"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$models" ] || fail "no cell models in $models"

# Expected length and inversion of each chain
plusargs=()
while read -r chain clock flops inverted rest; do
    plusargs+=("+length$chain=$flops" "+inverted$chain=$inverted")
done < <(grep -E '^[0-9]+ ' "$report")
[ ${#plusargs[@]} -eq 32 ] || fail "$report lists $(( ${#plusargs[@]} / 2 )) chains, 16 expected"

# The kit has Verilog models of its RVT cells only, and the other thresholds have the same functions, so every
# cell is simulated as its RVT twin in a copy of the netlist.
mkdir -p "$work"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"
{
    for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v; do
        echo "-v $file"
    done
    echo "tests/models/fakeram_256x64.v"
    echo "tests/models/fakeram7_128x64.v"
    echo "$work/netlist.v"
    echo "scripts/scan_shift_tb.sv"
} > "$work/files.f"

$SIMULATE scan_shift_tb "$work/files.f" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
grep -E '^chain ' "$work/sim.log"
summary=$(grep -oE 'scan_shift (PASS|FAIL).*' "$work/sim.log" | tail -n 1)
if [ $status -ne 0 ] || [[ "$summary" != "scan_shift PASS"* ]]; then
    tail -n 20 "$work/sim.log"
    fail "${summary#scan_shift FAIL } on $netlist (exit $status, log in $work/sim.log)"
fi
echo "$summary on $netlist"
