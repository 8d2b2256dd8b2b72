#!/usr/bin/env bash
# Top bench on RTL with one fault
set -euo pipefail

case_file=$1
out=$(realpath -m "$2")
name=$(basename "$case_file" .fault)

# Read the case
field() {
  local value
  value=$(grep -m1 "^$1=" "$case_file" | cut -d= -f2-)
  if [ -z "$value" ]; then
    echo "fault $name: no $1 in $case_file: FAIL"
    exit 1
  fi
  printf '%s' "$value"
}
file=$(field file)
line=$(field line)
old=$(field old)
new=$(field new)
run=$(field run)
expect=$(field expect)

# Copy the design and change the one line, which must read as the case says
rm -rf "$out/src"
mkdir -p "$out/src"
cp -r rtl tb "$out/src/"
if [ "$(sed -n "${line}p" "$out/src/$file")" != "$old" ]; then
  echo "fault $name: line $line of $file does not read as the case says: FAIL"
  exit 1
fi
OLD="$old" NEW="$new" LINE="$line" python3 - "$out/src/$file" <<'PYTHON'
import os
import sys
path = sys.argv[1]
with open(path) as handle:
    lines = handle.read().split("\n")
lines[int(os.environ["LINE"]) - 1] = os.environ["NEW"]
with open(path, "w") as handle:
    handle.write("\n".join(lines))
PYTHON

# Build the bench on the changed copy and run it
echo "fault $name: building the top bench with $file line $line changed"
bench=$(pwd)/tb/tb.mk
(cd "$out/src" && make --no-print-directory -f "$bench" top-bench TB_TOP_DIR="$out/tb" > "$out/build.log" 2>&1) || {
  tail -20 "$out/build.log" || true
  echo "fault $name: the bench did not build: FAIL"
  exit 1
}
echo "fault $name: running $run"
# shellcheck disable=SC2086
"$out/tb/obj/Vnaturalist_ce_tb" $run +period_ns=1 > "$out/run.log" 2>&1 || true

# Expect the bench to fail with the named check
if grep -q "^BENCH PASS" "$out/run.log" || ! grep -q "^BENCH FAIL" "$out/run.log"; then
  echo "fault $name: the bench did not fail: FAIL"
  exit 1
fi
if ! grep -qF -- "$expect" "$out/run.log"; then
  grep "^BENCH FAIL" "$out/run.log" | head -5
  echo "fault $name: the bench failed, but not with \"$expect\": FAIL"
  exit 1
fi
grep -F -- "$expect" "$out/run.log" | head -1
echo "fault $name: shown by the bench: PASS"
