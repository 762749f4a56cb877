#!/bin/bash
# Proves a netlist of the flow equal to the RTL with eqcheck, guided by the hints of its synthesis
set -euo pipefail
netlist=$1

# eqcheck refuses a path through a link and inputs in its own folder, so the job runs in the real build
# folder with its inputs one folder below.
work=$(realpath "$FLOW_BUILD")/equiv
rm -rf "$work"
mkdir -p "$work/in"
# Scan outputs are no outputs of the RTL: they become plain wires of the netlist
sed -e '/^module /,/;/ { /^ *scan_out,$/d }' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' "$netlist" > "$work/in/net.v"
cp -r "$SYNTH_HINTS" "$work/in/hints"

# Reference from the RTL
sources=$(sed -e 's@//.*@@' -e 's@#.*@@' "$RTL_FILES")
libs=()
for lib in $SLOW_LIBS $MACRO_LIBS; do
    libs+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN" "${libs[@]}" --threads "$THREADS" --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/ref.findings" $sources

# Job: both clocks, scan held off, and what the hints ask for
liberty=$(printf "'%s', " $SLOW_LIBS $MACRO_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
hints: ['in/hints']
budget_wall_s: 1800
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
