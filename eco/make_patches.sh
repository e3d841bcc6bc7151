#!/usr/bin/env bash
# Writes the late change's patches: diff -u of each frozen file in this checkout against its changed copy in a
# work tree (default /var/cache/eco-work), which must have been merged onto the checkout's current files first.
set -euo pipefail
cd "$(dirname "$0")/.."
work=${1:-/var/cache/eco-work}

write_patch() {
  local patch=$1
  shift
  : > "$patch.new"
  for file in "$@"; do
    [ -f "$file" ] && [ -f "$work/$file" ] || { echo "make_patches: $file is missing here or in $work"; exit 1; }
    # diff exits 1 when the files differ, which is the normal case here
    diff -u --label "a/$file" --label "b/$file" "$file" "$work/$file" >> "$patch.new" || [ $? = 1 ]
  done
  [ -s "$patch.new" ] || { echo "make_patches: $patch would be empty"; rm -f "$patch.new"; exit 1; }
  mv "$patch.new" "$patch"
  echo "make_patches: $patch, $(grep -c '^@@' "$patch") hunks"
}

write_patch eco/lane_rtl.patch rtl/vtf_lane_setup_store.sv rtl/vtf_lane_pipe.sv
write_patch eco/model.patch model/vtf_model.py
write_patch eco/benches.patch tests/cases/generate.py tb/vtf_tb_lane.sv tb/chiffon_vtf_tb.sv
