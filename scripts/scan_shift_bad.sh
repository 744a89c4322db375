#!/bin/bash
# Scan shift with two chains swapped

set -u
chains=$1
out=$2
first=$3
second=$4
shift 4

# Swap the two chains' numbers in a copy of the listing
echo "scan: swapping chains $first and $second in a copy of $chains"
mkdir -p "$out"
awk -v first="$first" -v second="$second" 'BEGIN { FS = OFS = "\t" }
  $1 == first { $1 = second; print; next }
  $1 == second { $1 = first } { print }' "$chains" > "$out/chains.tsv" || exit 1

# Shift through the copy
"$@" --chains "$out/chains.tsv" --out "$out" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ $status -eq 0 ]; then
  echo "scan: the swapped listing passed"
  exit 1
fi

# Expect exactly the two swapped chains to fail
failed=$(grep -E '^scan: chain [0-9]+: .*FAIL$' "$out/run.log" | sed -E 's/^scan: chain ([0-9]+):.*/\1/' | sort -n | xargs)
expected=$(printf '%s\n' "$first" "$second" | sort -n | xargs)
if [ "$failed" != "$expected" ]; then
  echo "scan: chains '$failed' failed, expected exactly '$expected'"
  exit 1
fi
echo "scan: the swapped listing failed as expected"
