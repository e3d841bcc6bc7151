#!/usr/bin/env bash
# Unbounded proof that a mutant's outputs and memory pins equal the design's from reset, by the open
# model checker (PDR on a miter). Memories are cut out, so both sides read the same free data.
# Registers without a reset start at zero on both sides, as in the sign-off command's own proofs; the
# reset input is free after the first three cycles, so later resets may come in any state.
#   scripts/mutant_proofs/model_check.sh PATCH OUT TOP 'PARAMETERS' FILES...
set -euo pipefail
patch_file=$(realpath "$1") out=$2 top=$3 parameters=$4
shift 4

out=$(realpath -m "$out")
rm -rf "$out"
mkdir -p "$out/golden" "$out/mutant"
for file in "$@"; do
  mkdir -p "$out/golden/$(dirname "$file")" "$out/mutant/$(dirname "$file")"
  cp "$file" "$out/golden/$file"
  cp "$file" "$out/mutant/$file"
done
patch -s -p1 -d "$out/mutant" < "$patch_file"

read_side() {
  local side=$1 files=()
  shift
  for file in "$@"; do files+=("$out/$side/$file"); done
  echo "read_slang -DFORMAL --top $top $parameters ${files[*]}"
  echo "hierarchy -top $top"
  echo "proc"
  echo "flatten"
  echo "setundef -init -zero"
  echo "expose -evert $top/t:fakeram*"
  echo "rename $top $side"
  echo "design -stash $side"
}

{
  echo "[options]"
  echo "mode prove"
  echo "aigsmt none"
  echo
  echo "[engines]"
  echo "abc pdr"
  echo
  echo "[script]"
  read_side golden "$@"
  read_side mutant "$@"
  echo "design -copy-from golden -as golden golden"
  echo "design -copy-from mutant -as mutant mutant"
  echo "miter -equiv -flatten -make_assert golden mutant miter"
  echo "hierarchy -top miter"
} > "$out/proof.sby"

cd "$out"
start=$(date +%s)
status=0
timeout "${WALL:-1200}" sby -f proof.sby > sby.log 2>&1 || status=$?
echo "$(basename "$patch_file" .patch): model checker exit $status after $(( $(date +%s) - start )) s"
grep -E 'DONE|summary|Status|engine_0' sby.log | tail -4
exit $status
