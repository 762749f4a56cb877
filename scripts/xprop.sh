#!/bin/bash
# Four-state reset check on the RTL or on a netlist: xprop.sh rtl | NETLIST
set -uo pipefail
build=${FLOW_BUILD:-build/niltava_me}
design=${1:-rtl}

fail() {
    echo "xprop FAIL $*"
    exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command (SIMULATE), run it through make"

if [ "$design" = rtl ]; then
    work=$build/xprop/rtl
    mkdir -p "$work"
    [ -f rtl/files.f ] || fail "no rtl/files.f"
    {
        sed -e 's@//.*@@' -e 's@#.*@@' rtl/files.f | grep -v '^ *$'
        echo "tests/models/ICGx1_ASAP7_75t_R.v"
    } > "$work/files.f"
else
    [ -f "$design" ] || fail "no netlist $design"
    models=$FLOW_HOME/platforms/asap7/verilog/stdcell
    [ -d "$models" ] || fail "no cell models in $models"
    work=$build/xprop/netlist
    mkdir -p "$work"
    # The kit has Verilog models of its RVT cells only, so every cell runs as its RVT twin.
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$design" > "$work/netlist.v"
    {
        for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v; do
            echo "-v $file"
        done
        echo "$work/netlist.v"
    } > "$work/files.f"
fi
{
    echo "tests/models/fakeram_256x64.v"
    echo "tests/models/fakeram7_128x64.v"
    echo "scripts/xprop_tb.sv"
} >> "$work/files.f"

$SIMULATE xprop_tb "$work/files.f" > "$work/sim.log" 2>&1
status=$?
summary=$(grep -oE 'xprop (PASS|FAIL).*' "$work/sim.log" | tail -n 1)
if [ $status -ne 0 ] || [[ "$summary" != "xprop PASS"* ]]; then
    tail -n 20 "$work/sim.log"
    fail "${summary#xprop FAIL } on $design (exit $status, log in $work/sim.log)"
fi
echo "$summary, on $design"
