#!/bin/bash
# Stage power on broken inputs

set -u
folder=$1
bad=$2
stage_activity=$3
stage_power=$4
windows=$5
shift 5
report_options=("$@")
first_window=${windows%%=*}
failures=0

# Run one case, which must end with status 1 and the expected message
expect_failure() {
  local name=$1 message=$2
  shift 2
  echo "power: case $name must fail with '$message'"
  "$@" > "$bad/$name.log" 2>&1
  local status=$?
  cat "$bad/$name.log"
  if [ $status -ne 1 ]; then
    echo "power: case $name ended with status $status, not 1"
    failures=$((failures + 1))
  elif ! grep -q "^power: FAIL .*$message" "$bad/$name.log"; then
    echo "power: case $name failed for another reason"
    failures=$((failures + 1))
  else
    echo "power: case $name failed as expected"
  fi
}

rm -rf "$bad" && mkdir -p "$bad" || exit 1

# Add a line to the instance report that is no instance's row
mkdir -p "$bad/unparsed"
cp "$folder"/power/* "$bad/unparsed/" || exit 1
printf '   1.0e-06   u_basis0.extra\n' >> "$bad/unparsed/$first_window.instances.rpt"
expect_failure unparsed "$first_window.instances.rpt line [0-9]*: cannot parse" \
  $stage_power --power "$bad/unparsed" "${report_options[@]}" \
  --output "$bad/unparsed.rst" --json "$bad/unparsed.json"

# List a register's clock pin among the pins that have no activity
mkdir -p "$bad/clock"
cp "$folder"/power/* "$bad/clock/" || exit 1
register=$(awk '/^ *(DFF|SDF)/ { print $2; exit }' "$folder/netlist.v")
annotation="$bad/clock/$first_window.annotation.rpt"
awk '$1 == "unannotated" { $2 = $2 + 1 } { print }' "$folder/power/$first_window.annotation.rpt" > "$annotation"
grep -q '^Unannotated pins:' "$annotation" || echo 'Unannotated pins:' >> "$annotation"
echo " ${register#\\}/CLK" >> "$annotation"
expect_failure clock "clock pins have no activity" \
  $stage_power --power "$bad/clock" "${report_options[@]}" \
  --output "$bad/clock.rst" --json "$bad/clock.json"

# Take the pass line out of the run's log
grep -v '^BENCH PASS$' "$folder/run/run.log" > "$bad/run.log"
expect_failure pass "without the bench's pass line" \
  $stage_activity simulate --model none --out "$bad/run" --window $windows --judge "$bad/run.log"

# Ask for a window that ends at a mark the run never reached
expect_failure window "missing window" \
  $stage_activity activity --nets "$folder/model/nets.txt" --run "$folder/run" --window $windows late=traffic:30000 \
  --netlist "$folder/netlist.v" --libs none --out "$bad/activity"

if [ $failures -ne 0 ]; then
  echo "power: $failures of the broken inputs were not refused"
  exit 1
fi
echo "power: every broken input failed as expected"
