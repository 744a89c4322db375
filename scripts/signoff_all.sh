#!/bin/bash
# Sign-off of the released layout and of the change
# The change's sign-off runs while the release's own checks do, so that only one whole sign-off runs at
# a time.

set -u
flags=$1
out=$2
release_config=$3
eco_config=$4
shift 4
release_checks=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  release_checks+=("$1")
  shift
done
shift
eco_checks=("$@")
signoff=${SIGNOFF:-signoff}
jobs=${SIGNOFF_JOBS:-4}
status=0
mkdir -p "$out"

# Sign off the released layout
release_name=$(basename "$release_config" .toml)
eco_name=$(basename "$eco_config" .toml)
echo "signoff: $release_name, log in $out/$release_name.log"
$signoff run "$release_config" -j "$jobs" $flags --out "$out/$release_name" > "$out/$release_name.log" 2>&1 || status=1
cat "$out/$release_name.log"

# Sign off the change while the release's own checks run
echo "signoff: $eco_name in the background, log in $out/$eco_name.log"
( $signoff run "$eco_config" -j "$jobs" $flags --out "$out/$eco_name" > "$out/$eco_name.log" 2>&1; \
  echo $? > "$out/$eco_name.status" ) &
eco_job=$!
for check in "${release_checks[@]}"; do
  echo "signoff: running $check"
  make --no-print-directory "$check" || { echo "signoff: $check failed"; status=1; }
done
wait $eco_job
cat "$out/$eco_name.log"
if [ "$(cat "$out/$eco_name.status" 2>/dev/null)" != 0 ]; then
  echo "signoff: $eco_name did not pass"
  status=1
fi

# Run the own checks on the change: its own targets by name, the release's through eco-check
for check in "${eco_checks[@]}"; do
  echo "signoff: running $check on the change"
  case $check in
    eco-*) make --no-print-directory "$check" ;;
    *) make --no-print-directory eco-check ECO_CHECK="$check" ;;
  esac || { echo "signoff: $check on the change failed"; status=1; }
done
if [ $status -eq 0 ]; then
  echo "signoff: both layouts passed sign-off and every own check"
else
  echo "signoff: some check failed, see above"
fi
exit $status
