#!/bin/bash
# Bad netlists for the checks' own tests: netlist_fault.sh INSTANCE PIN VALUE < NETLIST > FAULTY
# INSTANCE is named as in the database (u_a.b\[3\]) and the pin takes the constant VALUE (1'b0, 1'bx).
set -euo pipefail
instance="\\$(printf '%s' "$1" | sed 's/\\//g') "
awk -v instance="$instance" -v pin="$2" -v value="$3" '
    index($0, instance) { inside = 1; found = 1 }
    inside && index($0, "." pin "(") { sub("\\." pin "\\([^)]*\\)", "." pin "(" value ")"); changed = 1 }
    inside && /;/ { inside = 0 }
    { print }
    END { if (!found || !changed) { print "no pin " pin " of " instance > "/dev/stderr"; exit 1 } }'
