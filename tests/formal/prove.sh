#!/bin/bash
# One task of the refill skid proof: prove.sh TASK ASSERTIONS
set -uo pipefail
task=$1
assertions=$2
name=refill_skid_$task
work=build/formal/$name
log=$work.log

fail() {
    echo "$name FAIL $*"
    exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2; do
    command -v $tool > /dev/null || fail "no $tool on the PATH"
done

# The source folder of the run links to the RTL and the models instead of copying them
mkdir -p build/formal
start=$(date +%s)
sby --link -f -d "$work" tests/formal/refill_skid.sby "$task" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -ne 0 ] && [ $status -ne 2 ] && [ $status -ne 4 ] && [ $status -ne 8 ]; then
    tail -n 20 "$log"
    fail "the proof tools ended with status $status, log in $log"
fi

# Every assertion of the harness must reach the model that the engine reads
found=$(awk '/=== design hierarchy ===/ { total = 1 } total && $2 == "$assert" { print $1 }' "$work/model/design_smt2.log" 2>/dev/null)
[ "$found" = "$assertions" ] || fail "the model holds ${found:-no} assertions instead of $assertions, log in $log"

case $status in
    0)
        grep -q "successful proof by k-induction" "$log" || fail "passed without a proof by induction, log in $log"
        echo "$name PASS by k-induction, $found assertions, $seconds s"
        ;;
    2)
        failed=$(grep -m 1 -E 'summary: +failed assertion .* step [0-9]+$' "$log")
        [ -n "$failed" ] || fail "failed without a counterexample from the base case, log in $log"
        property=$(sed -E 's/.*failed assertion refill_skid_proof\.([^ ]*)\._witness_.*/\1/' <<< "$failed")
        step=${failed##* }
        fail "counterexample against $property in step $step, $found assertions, $seconds s, trace in $work/engine_0/trace.vcd"
        ;;
    4)
        fail "undecided, induction did not close within the depth, log in $log"
        ;;
    *)
        fail "timed out after $seconds s, log in $log"
        ;;
esac
