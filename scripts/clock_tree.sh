#!/bin/bash
# Insertion delay and skew of the clock trees at SS, TT and FF: clock_tree.sh LAYOUT, with SS_SPEF, TT_SPEF and FF_SPEF
set -uo pipefail
build=${FLOW_BUILD:-build/niltava_me}
most_insertion=350
most_skew=80
srams=7

fail() {
    echo "clock_tree FAIL $*"
    exit 1
}

[ -n "${LAYOUT:-}" ] || fail "no layout command (LAYOUT), run it through make"
[ $# -eq 1 ] || fail "usage: clock_tree.sh LAYOUT"
design=$1
[ -f "$design" ] || fail "no layout $design"
work=$build/clock_tree
mkdir -p "$work"

# A sign-off SPEF must come from a run whose own layout is this one, byte for byte: the run's report names the
# configuration, whose [files] def must be this file, and the run's record of that file must match its hash.
owner() {
    python3 - "$1" "$design" <<'END'
import hashlib, json, os, re, sys, tomllib
spef, layout = sys.argv[1:]
run = os.path.dirname(os.path.dirname(spef))
try:
    report = json.load(open(os.path.join(run, "report.json")))
    config = tomllib.load(open(os.path.join("signoff", report["name"] + ".toml"), "rb"))
    own = re.sub(r"\$(\w+)", lambda word: config.get("vars", {})[word[1]], config["files"]["def"])
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"cannot tell which layout {spef} belongs to ({type(error).__name__}: {error})")
if os.path.realpath(own) != os.path.realpath(layout):
    sys.exit(f"{spef} belongs to run {report['name']}, whose layout is {own}, not {layout}")
if report.get("inputs", {}).get(own) != hashlib.sha256(open(layout, "rb").read()).hexdigest():
    sys.exit(f"{spef} belongs to run {report['name']} of another {own} than the one measured")
print(report["name"])
END
}

results=()
for corner in SS TT FF; do
    libraries=${corner}_LIBS
    [ -n "${!libraries:-}" ] || fail "no Liberty files for $corner ($libraries)"
    named=${corner}_SPEF
    spef=${!named:-}
    [ -n "$spef" ] || fail "no parasitics named for $corner ($named, a sign-off SPEF or none)"
    if [ "$spef" != none ]; then
        [ -f "$spef" ] || fail "no sign-off SPEF at $corner: $spef"
        run=$(owner "$spef" 2>&1) || fail "$run"
    fi
    CHECK_DB=$design CLOCK_TREE_CORNER=$corner CLOCK_TREE_WORK=$work CORNER_LIBS=${!libraries} CLOCK_TREE_SPEF=$spef \
        $LAYOUT scripts/clock_tree.tcl > "$work/$corner.log" 2>&1
    grep -q '^sinks' "$work/$corner.log" || { tail -n 20 "$work/$corner.log"; fail "no clock arrivals at $corner (log in $work/$corner.log)"; }
    results+=("$(grep -E '^(sinks|parasitics|unclocked|sram)' "$work/$corner.log")")
done

printf '%s\n' "${results[@]}" | awk -v most_insertion=$most_insertion -v most_skew=$most_skew -v srams=$srams '
    $1 == "parasitics" { corner = $2; sub(/^parasitics [A-Z]+ /, ""); sources = sources sprintf("%s%s %s", sources == "" ? "" : ", ", corner, $0) }
    $1 == "unclocked" && $3 > 0 { misses = misses sprintf(", %d clock pins without a clock at %s", $3, $2) }
    $1 == "sram" {
        sram_count[$2]++
        printf "%-3s %-8s SRAM %s at %6.1f ps, register mean %6.1f ps, %+6.1f ps\n", $2, $3, $7, $4, $5, $6
    }
    $1 == "sinks" {
        skew = $6 - $5
        printf "%-3s %-8s %6d sinks, insertion %6.1f ps, skew %5.1f ps (earliest %s, latest %s)\n", $2, $3, $4, $6, skew, $7, $8
        if ($3 == "clk") {
            insertion = insertion sprintf(" %s %.0f", $2, $6)
            skews = skews sprintf(" %s %.0f", $2, skew)
            if ($6 > most_insertion) late = late " " $2
            if (skew > most_skew) spread = spread " " $2
        } else {
            others = others sprintf(", %s insertion %.0f skew %.0f at %s", $3, $6, skew, $2)
        }
    }
    END {
        split("SS TT FF", corners, " ")
        for (i = 1; i <= 3; i++) {
            if (sram_count[corners[i]] != srams) misses = misses sprintf(", %d SRAM clock pins at %s, %d expected", sram_count[corners[i]], corners[i], srams)
        }
        if (late != "") misses = misses ", insertion over at" late
        if (spread != "") misses = misses ", skew over at" spread
        printf "clock_tree %s clk insertion%s ps (at most %d), skew%s ps (at most %d)%s, %s%s\n",
            misses == "" ? "PASS" : "FAIL", insertion, most_insertion, skews, most_skew, others, sources, misses
        exit misses != ""
    }'
