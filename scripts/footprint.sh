#!/bin/bash
# Rebuild a released layout from its commit and write its footprint
# Usage: footprint.sh COMMIT FOLDER OUT.def
# The commit is checked out in FOLDER, a clone of this repository, and its flow is run to the final
# DEF there; scripts/footprint_def.py then writes the outline and pins to OUT.def.

set -euo pipefail
commit=$1
folder=$2
out=$3
here=$(git rev-parse --show-toplevel)
if [ ! -d "$folder/.git" ]; then
  git clone -q "$here" "$folder"
fi
git -C "$folder" checkout -q --detach "$commit"
echo "footprint: building the final DEF of $commit in $folder"
make -C "$folder" --no-print-directory build/flow/final.def
python3 "$here/scripts/footprint_def.py" --def "$folder/build/flow/final.def" --out "$out" \
  --source "release 1.0, commit $commit, rebuilt from that commit" \
  --macro fakeram_256x64 --macro fakeregfile_128x64 --macro fakeram7_256x32
