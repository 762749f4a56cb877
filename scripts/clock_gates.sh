#!/bin/bash
# Clock-gate activity of the testbench runs on the RTL or on a netlist: clock_gates.sh rtl | NETLIST
set -uo pipefail
build=${FLOW_BUILD:-build/niltava_me}
design=${1:-rtl}

fail() {
    echo "clock_gates FAIL $*"
    exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command (SIMULATE), run it through make"

if [ "$design" = rtl ]; then
    rtl_files=${RTL_FILES:-rtl/files.f}
    [ -f "$rtl_files" ] || fail "no $rtl_files"
    work=$build/clock_gates/rtl
    mkdir -p "$work"
    {
        sed -e 's@//.*@@' -e 's@#.*@@' "$rtl_files" | grep -v '^ *$'
        echo "tests/models/ICGx1_ASAP7_75t_R.v"
    } > "$work/files.f"
else
    [ -f "$design" ] || fail "no netlist $design"
    models=$FLOW_HOME/platforms/asap7/verilog/stdcell
    [ -d "$models" ] || fail "no cell models in $models"
    work=$build/clock_gates/netlist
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
    echo "tb/me_tb_player.sv"
    echo "tb/me_tb_clock_gates.sv"
    echo "tb/niltava_me_tb.sv"
} >> "$work/files.f"

# The testbench's own run list and clock period
mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[ ${#runs[@]} -gt 0 ] || fail "no runs in design.json"

failed=0
idle=0
plain=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$work/$name.log
    $SIMULATE niltava_me_tb "$work/files.f" $run "+period_ns=$period" > "$log" 2>&1
    status=$?
    watched=$(grep -m 1 -oE 'clock gates: [0-9]+ of the RTL.s gates watched, [0-9]+ other' "$log" | awk '{ print $3, $9 }')
    checked=$(grep -m 1 -oE 'clock gates: [0-9]+ idle cycles and [0-9]+ searches' "$log" | awk '{ print $3, $7 }')
    error=$(grep -m 1 -oE 'BENCH FAIL .*' "$log")
    if [ $status -ne 0 ] || [ -n "$error" ] || ! grep -q '^BENCH PASS' "$log" || [ -z "$checked" ]; then
        echo "run $name: FAIL ${error:-no BENCH PASS (exit $status)}, log in $log"
        failed=$((failed + 1))
        continue
    fi
    read -r rtl_gates other_gates <<< "$watched"
    read -r run_idle run_plain <<< "$checked"
    idle=$((idle + run_idle))
    plain=$((plain + run_plain))
    echo "run $name: $rtl_gates RTL gates and $other_gates other gate cells, $run_idle idle cycles, $run_plain searches without the interpolator"
done

if [ $failed -gt 0 ]; then
    fail "$failed of ${#runs[@]} runs on $design"
fi
echo "clock_gates PASS ${#runs[@]} runs on $design, $idle idle cycles and $plain searches without the interpolator checked"
