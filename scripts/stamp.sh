#!/bin/bash
# Content stamp of a stage's source inputs
# Usage: scripts/stamp.sh STAMP FILE...
# Writes the SHA-256 of the files' names and contents to STAMP only when it
# differs from what STAMP holds, so that STAMP's date moves only when an
# input's content changes and a checkout laid anew, with new dates, redoes
# no stage. A missing STAMP is written with a date of 2000-01-01, so that
# the results already in the build folder stand; in an empty build folder
# there are none, and every stage runs.
set -euo pipefail
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: input $file of $stamp is missing" >&2
        exit 1
    fi
done
sum=$(for file in "$@"; do echo "== $file"; cat "$file"; done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ]; then
    echo "$sum" > "$stamp"
    touch -d 2000-01-01 "$stamp"
    echo "stamp: $stamp written"
elif [ "$(cat "$stamp")" != "$sum" ]; then
    echo "$sum" > "$stamp"
    echo "stamp: $stamp changed"
fi
