#!/usr/bin/env bash
# Writes the STOP_ON_ERROR patches: diff -u of each file of the late change's copy (build/eco/src, from make eco-src)
# against its changed copy in a work tree (default build/stop_work), which must have been merged onto that copy first.
set -euo pipefail
cd "$(dirname "$0")/.."
base=build/eco/src
work=${1:-build/stop_work}

write_patch() {
  local patch=$1
  shift
  : > "$patch.new"
  for file in "$@"; do
    [ -f "$base/$file" ] && [ -f "$work/$file" ] \
      || { echo "make_stop_patches: $file is missing in $base or $work"; rm -f "$patch.new"; exit 1; }
    # diff exits 1 when the files differ, which is the normal case here
    diff -u --label "a/$file" --label "b/$file" "$base/$file" "$work/$file" >> "$patch.new" || [ $? = 1 ]
  done
  [ -s "$patch.new" ] || { echo "make_stop_patches: $patch would be empty"; rm -f "$patch.new"; exit 1; }
  mv "$patch.new" "$patch"
  echo "make_stop_patches: $patch, $(grep -c '^@@' "$patch") hunks"
}

write_patch eco/stop_rtl.patch rtl/vtf_top_registers.sv rtl/chiffon_vtf.sv
write_patch eco/stop_model.patch model/vtf_model.py
write_patch eco/stop_benches.patch tb/chiffon_vtf_tb.sv
