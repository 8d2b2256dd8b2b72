#!/bin/bash
# One pass of the top's last clock-slew and hold repair
# Usage: scripts/eco_fix_run.sh IN OUT THREADS
# with ECO_VARS set. Extracts IN's routed wires to OUT's .spef in a session
# of its own, then runs flow/naturalist_ce/eco_fix.tcl, again while its
# router stops on a pin without an access point (DRT-1231), each stop
# listing the pin in OUT's _extra_pins.txt so that the next try routes the
# pin's net anew; four tries at most. The log is OUT's .log.
set -uo pipefail
in=$1
out=$2
threads=$3
base=${out%.odb}
spef=${base}_in.spef
log=$base.log
pins_file=${base}_extra_pins.txt
rm -f "$out" "$spef" "$pins_file"
ECO_STEP=extract ECO_IN=$in ECO_SPEF=$spef \
    openroad -exit -no_init -threads "$threads" flow/common/eco.tcl > ${base}_extract.log 2>&1
if [ ! -f "$spef" ]; then
    echo "eco_fix_run: no parasitics from $in; see ${base}_extract.log" >&2
    exit 1
fi
for try in 1 2 3 4; do
    ECO_IN=$in ECO_SPEF=$spef ECO_OUT=$out ECO_EXTRA_PINS=$pins_file \
        openroad -exit -no_init -threads "$threads" flow/naturalist_ce/eco_fix.tcl > "$log" 2>&1
    if [ -f "$out" ] && grep -q '^eco_fix: .*wrote' "$log"; then
        grep '^eco_fix:' "$log" | grep -v '^eco_fix: [^ ]* [^ ]*_ASAP7_75t_[A-Z]*$' || true
        exit 0
    fi
    pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
    if [ -z "$pins" ]; then
        echo "eco_fix_run: try $try failed without DRT-1231; see $log" >&2
        tail -5 "$log" >&2
        exit 1
    fi
    cp "$log" "${base}_try$try.log"
    echo "$pins" >> "$pins_file"
    echo "eco_fix_run: try $try stopped with DRT-1231 on $pins"
done
echo "eco_fix_run: four tries failed" >&2
exit 1
