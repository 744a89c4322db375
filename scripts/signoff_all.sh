#!/bin/bash
# Whole sign-off of the layout, then the project's own checks; every check runs even after a failure

set -u
flags=$1
out=$2
config=$3
shift 3
checks=("$@")
signoff=${SIGNOFF:-signoff}
jobs=${SIGNOFF_JOBS:-4}
status=0
mkdir -p "$out"

name=$(basename "$config" .toml)
echo "signoff: $name, log in $out/$name.log"
$signoff run "$config" -j "$jobs" $flags --out "$out/$name" > "$out/$name.log" 2>&1 || status=1
cat "$out/$name.log"

for check in "${checks[@]}"; do
  echo "signoff: running $check"
  make --no-print-directory "$check" || { echo "signoff: $check failed"; status=1; }
done
if [ $status -eq 0 ]; then
  echo "signoff: the layout passed sign-off and every own check"
else
  echo "signoff: some check failed, see above"
fi
exit $status
