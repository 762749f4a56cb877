#!/bin/bash
# Utilisation of the placed and final layouts against the floorplan's outline: utilization.sh FLOORPLAN DESIGN...
set -uo pipefail
target_aspect=1.6
aspect_tolerance=0.01

fail() {
    echo "utilization FAIL $*"
    exit 1
}

# Floorplan utilisation of each level: the released outline at 53% +- 0.5, the compact one at 65% or more. The fast
# grade lays out its own netlist, 1.2% more cell area, on the released outline, and may fill it up to 54%.
case "${LEVEL:-}" in
    niltava_me) target_utilisation=53.0; least_utilisation=52.5; most_utilisation=53.5 ;;
    niltava_me_fast) target_utilisation=53.0; least_utilisation=52.5; most_utilisation=54.0 ;;
    niltava_me_compact) target_utilisation=65.0; least_utilisation=65.0; most_utilisation=65.5 ;;
    *) fail "no floorplan target for level '${LEVEL:-}'" ;;
esac

[ -n "${LAYOUT:-}" ] || fail "no layout command (LAYOUT), run it through make"
[ $# -ge 2 ] || fail "usage: utilization.sh FLOORPLAN DESIGN..."

measure() {
    CHECK_DB=$1 $LAYOUT scripts/utilization.tcl 2>&1 | grep -E '^(outline|utilization FAIL)'
}

floorplan=$1
shift
line=$(measure "$floorplan")
read -r _ outline _ width height _ utilisation <<< "$line"
[[ "$line" == outline* ]] || fail "${line#utilization FAIL }"
aspect=$(awk -v w="$width" -v h="$height" 'BEGIN { printf "%.3f", w / h }')
floorplan_utilisation=$utilisation
printf '%-40s core %7.2f x %6.2f um, aspect %s, utilisation %5.1f%%\n' "$floorplan" "$width" "$height" "$aspect" "$utilisation"

misses=()
awk -v u="$utilisation" -v least=$least_utilisation -v most=$most_utilisation 'BEGIN { exit !(u >= least && u <= most) }' \
    || misses+=("floorplan utilisation $utilisation%, target $least_utilisation% to $most_utilisation%")
awk -v a="$aspect" -v t=$target_aspect -v d=$aspect_tolerance 'BEGIN { exit !(a >= t - d && a <= t + d) }' \
    || misses+=("aspect $aspect, target $target_aspect")

figures=""
for design in "$@"; do
    line=$(measure "$design")
    [[ "$line" == outline* ]] || fail "${line#utilization FAIL }"
    read -r _ design_outline _ width height _ utilisation <<< "$line"
    printf '%-40s core %7.2f x %6.2f um, utilisation %5.1f%%\n' "$design" "$width" "$height" "$utilisation"
    [ "$design_outline" = "$outline" ] || misses+=("$design has another outline than the floorplan")
    figures+=", $(basename "$design") $utilisation%"
done

if [ ${#misses[@]} -gt 0 ]; then
    fail "$(IFS=';'; echo "${misses[*]}" | sed 's/;/, /g')"
fi
echo "utilization PASS $LEVEL floorplan $floorplan_utilisation% (target $least_utilisation% to $most_utilisation%), aspect $aspect$figures"
