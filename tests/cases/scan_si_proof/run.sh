#!/usr/bin/env bash
# Scan input proof on a spoiled scan cell
set -uo pipefail
work="$1"
mkdir -p "$work"
library="$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

# Spoil the copy so that SDFHx1 takes SI with SE at 0
awk '/cell \(SDFHx1_ASAP7_75t_R\)/{cell=1} cell && /next_state/{sub(/"[^"]*"/, "\"(!D * !SE * !SI) + (SE * !SI)\""); cell=0} {print}' \
  "$library" > "$work/spoiled.lib"
echo "scan_si_proof case: $(grep -c 'next_state : "(!D \* !SE \* !SI) + (SE \* !SI)"' "$work/spoiled.lib") cell spoiled"

# Run the proof, which must fail on that cell
echo "== scan_si_proof case"
python3 scripts/scan_si_proof.py "$work/spoiled.lib" > "$work/run.log" 2>&1
status=$?
grep 'FAIL' "$work/run.log"
if [ $status -ne 0 ] && grep -q '^scan_si_proof: FAIL SDFHx1_ASAP7_75t_R ' "$work/run.log"; then
  echo "scan_si_proof case: PASS, the spoiled cell failed (exit $status)"
else
  echo "scan_si_proof case: FAIL, unexpected result (exit $status), see $work/run.log"
  exit 1
fi
