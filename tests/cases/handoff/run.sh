#!/bin/bash
# Hand-off manifest on missing and empty views
set -uo pipefail
folder=${1:?give the hand-off folder}
case_folder=${folder%/}_case
cd "$(dirname "$0")/../../.."

# Copy the hand-off by hard links
if [ ! -d "$folder/work" ]; then
  echo "handoff case: $folder holds no hand-off; run make handoff first: FAIL"
  exit 1
fi
rm -rf "$case_folder"
cp -al "$folder" "$case_folder"
rm -f "$case_folder/manifest.txt" "$case_folder/README.txt"

# List the faults of the copy as it stands
echo "== manifest of the unchanged copy"
make --no-print-directory handoff-manifest HANDOFF="$case_folder" > "$case_folder/before.log" 2>&1
before=$?
grep -E '^handoff_files: [a-z_]+(/\S+)?: ' "$case_folder/before.log" | grep -v 'signed off\|simulat\|database' | sort > "$case_folder/before.faults"
grep "^HANDOFF " "$case_folder/before.log"

# Spoil four views: one missing, one empty, two with a header alone
# Each file is replaced, never written in place, since the copy shares the
# original's inodes.
rm "$case_folder/ce_slice/ce_slice_shift.sdc"
rm -f "$case_folder/naturalist_ce/naturalist_ce_fast.lib"
: > "$case_folder/naturalist_ce/naturalist_ce_fast.lib"
rm "$case_folder/ce_slice/ce_slice.lef"
printf 'VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\nEND LIBRARY\n' > "$case_folder/ce_slice/ce_slice.lef"
rm "$case_folder/naturalist_ce/naturalist_ce_typical.spef"
printf '*SPEF "ieee 1481-1999"\n*DESIGN "naturalist_ce"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*T_UNIT 1 NS\n' \
  > "$case_folder/naturalist_ce/naturalist_ce_typical.spef"
rm -f "$case_folder/manifest.txt" "$case_folder/README.txt"

# Expect a failure naming exactly the three spoiled views as new faults
echo "== manifest with ce_slice_shift.sdc missing, naturalist_ce_fast.lib empty, ce_slice.lef without its macro, naturalist_ce_typical.spef without nets"
make --no-print-directory handoff-manifest HANDOFF="$case_folder" > "$case_folder/after.log" 2>&1
after=$?
grep -E '^handoff_files: [a-z_]+(/\S+)?: ' "$case_folder/after.log" | grep -v 'signed off\|simulat\|database' | sort > "$case_folder/after.faults"
grep "^HANDOFF " "$case_folder/after.log"
comm -13 "$case_folder/before.faults" "$case_folder/after.faults" > "$case_folder/new.faults"
cat "$case_folder/new.faults"
expected=$(printf '%s\n' \
  "handoff_files: ce_slice/ce_slice.lef: no MACRO ce_slice with pins" \
  "handoff_files: ce_slice/ce_slice_shift.sdc: missing or empty" \
  "handoff_files: naturalist_ce/naturalist_ce_fast.lib: missing or empty" \
  "handoff_files: naturalist_ce/naturalist_ce_typical.spef: 0 nets of design naturalist_ce" | sort)
if [ $after -ne 0 ] && [ "$(cat "$case_folder/new.faults")" = "$expected" ]; then
  echo "handoff case: the spoiled hand-off fails on exactly its four spoiled views (unchanged copy exit $before): PASS"
  exit 0
fi
echo "handoff case: expected a failure on the four spoiled views, got exit $after: FAIL"
exit 1
