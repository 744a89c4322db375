#!/bin/bash
# Four-state reset check

set -u
dir=$1
skip=$2
shift 2
cd "$dir" || exit 1

# Run with every reset applied
if [ "$skip" = - ]; then
  echo "xcheck: simulating the RTL in four states, log in $dir/xcheck.log"
  "$@" > xcheck.log 2>&1
  status=$?
  cat xcheck.log
  if [ $status -ne 0 ] || ! grep -q '^xcheck: PASS$' xcheck.log; then
    echo "xcheck: failed with exit code $status"
    exit 1
  fi
  exit 0
fi

# Run with one reset never applied, which must report an unknown output
echo "xcheck: simulating the RTL with $skip never applied"
"$@" "+skip_reset=$skip" > xcheck.log 2>&1
status=$?
cat xcheck.log
if [ $status -eq 0 ]; then
  echo "xcheck: the run without $skip passed"
  exit 1
fi
if ! grep -q '^xcheck: FAIL$' xcheck.log || ! grep -qE '^xcheck: [a-z_0-9]+ is [xz]' xcheck.log; then
  echo "xcheck: the run without $skip stopped without reporting an unknown output"
  exit 1
fi
echo "xcheck: the run without $skip failed as expected"
