#!/bin/bash
# Bank model collision check

set -u
dir=$1
mode=$2
shift 2
cd "$dir" || exit 1

# Run accesses that never meet
if [ "$mode" = apart ]; then
  echo "collision: accesses of the bank model that never meet, log in $dir/good.log"
  "$@" > good.log 2>&1
  status=$?
  cat good.log
  if [ $status -ne 0 ] || ! grep -q '^collision: PASS$' good.log || grep -q 'read and write of address' good.log \
     || ! grep -q 'u_macro: bank collision check armed at' good.log; then
    echo "collision: the accesses that never meet failed with exit code $status"
    exit 1
  fi
  exit 0
fi

# Hold a read from the start, so that no edge is idle and the check never arms, which must fail
if [ "$mode" = unarmed ]; then
  echo "collision: holding a read of the bank model from the start, so that no edge is idle"
  "$@" +busy_start=1 > unarmed.log 2>&1
  status=$?
  cat unarmed.log
  if [ $status -eq 0 ]; then
    echo "collision: the run without an idle edge passed"
    exit 1
  fi
  if ! grep -q 'u_macro: bank collision check never armed' unarmed.log; then
    echo "collision: the run failed without saying that the check never armed"
    exit 1
  fi
  if grep -q 'bank collision check armed at' unarmed.log; then
    echo "collision: the check armed although no edge was idle"
    exit 1
  fi
  echo "collision: the run without an idle edge failed as expected"
  exit 0
fi

# Read and write one word at the same edge, which must fail and name the address and time
if [ "$mode" != collide ]; then
  echo "collision: the mode is '$mode', not apart, unarmed or collide"
  exit 1
fi
echo "collision: reading and writing one word of the bank model at the same edge"
"$@" +collide=1 > bad.log 2>&1
status=$?
cat bad.log
if [ $status -eq 0 ]; then
  echo "collision: the colliding access passed"
  exit 1
fi
if ! grep -qE 'read and write of address 5 at the same edge, [0-9]+' bad.log; then
  echo "collision: the run failed without naming the address and time"
  exit 1
fi
if ! grep -q '^collision: the colliding read returned an unknown word$' bad.log; then
  echo "collision: the colliding read was not unknown"
  exit 1
fi
echo "collision: the colliding access failed as expected"
