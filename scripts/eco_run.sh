#!/bin/bash
# Run the ECO session, and again while its detailed route stops on pins
# without an access point (DRT-1231)
# Usage: scripts/eco_run.sh LOG THREADS
# with ECO_VARS, ECO_IN, ECO_SPEF, ECO_OUT, ECO_PRE_TCL and ECO_POST_TCL set.
# Each stop lists the pin in ECO_EXTRA_PINS (next to LOG), and the next try
# destroys the wires of the pin's net too, so that the router takes it anew.
# The list stays in the build folder for later runs of the same layout; a
# listed pin that the layout does not have is skipped with a note. It
# gives up after four tries, or on any other failure.
set -uo pipefail
log=$1
threads=$2
export ECO_EXTRA_PINS=${log%.log}_extra_pins.txt
rm -f "$ECO_OUT"
for try in 1 2 3 4; do
    openroad -exit -no_init -threads "$threads" flow/common/eco.tcl > "$log" 2>&1
    if [ -f "$ECO_OUT" ] && grep -q "^eco: wrote" "$log"; then
        echo "eco_run: try $try wrote $ECO_OUT"
        exit 0
    fi
    pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
    if [ -z "$pins" ]; then
        echo "eco_run: try $try failed without DRT-1231; see $log" >&2
        tail -5 "$log" >&2
        exit 1
    fi
    cp "$log" "${log%.log}_try$try.log"
    echo "$pins" >> "$ECO_EXTRA_PINS"
    echo "eco_run: try $try stopped with DRT-1231; pins now listed: $(tr '\n' ' ' < "$ECO_EXTRA_PINS")"
done
echo "eco_run: four tries failed" >&2
exit 1
