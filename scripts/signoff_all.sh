#!/bin/bash
# Whole sign-off of the layout at every grade, then the project's own checks

set -u
flags=$1
out=$2
read -r -a configs <<< "$3"
shift 3
checks=("$@")
signoff=${SIGNOFF:-signoff}
jobs=${SIGNOFF_JOBS:-4}
failed=()
names=()
if [ ${#configs[@]} -eq 0 ]; then
  echo "signoff: no configuration to run"
  exit 1
fi
mkdir -p "$out"

# Run each configuration in turn, never two at once, because a whole run takes up to 36 GB
for config in "${configs[@]}"; do
  name=$(basename "$config" .toml)
  names+=("$name")
  echo "signoff: $name, log in $out/$name.log"
  start=$(date +%s)
  $signoff run "$config" -j "$jobs" $flags --out "$out/$name" > "$out/$name.log" 2>&1 || failed+=("sign-off of $name")
  cat "$out/$name.log"
  echo "signoff: $name ended after $(( $(date +%s) - start )) s"
done

# Run every own check, even after a failure
for check in "${checks[@]}"; do
  echo "signoff: running $check"
  make --no-print-directory "$check" || { echo "signoff: $check failed"; failed+=("$check"); }
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "signoff: the layout passed sign-off of ${names[*]} and every own check"
  exit 0
fi
echo "signoff: ${#failed[@]} failed:"
printf '  %s\n' "${failed[@]}"
exit 1
