#!/usr/bin/env bash
# Proof that a mutant's registers and outputs equal the design's, by the open synthesis suite's equivalence
# passes (equiv_make, equiv_simple, equiv_induct) on the RTL of both. Registers, outputs and every other net are
# paired by name, apart from the nets named in BLACKLIST, which the mutant itself changes; each pair is proved
# from its fan-in, given that the pairs feeding it agree, and what is left by induction over all pairs. Both
# sides start from the same state, so a proof holds from reset on. Memories and clock gates are cut out as
# ports, so both sides read the same free data and clocks. The exit is 0 for a proof and 1 for any pair left
# unproved, which is not yet a difference: a bad input only shows that the check can fail.
#   scripts/mutant_proofs/structural_check.sh PATCH OUT TOP BLACKLIST FILES...
set -euo pipefail
patch_file=$(realpath "$1") out=$2 top=$3 blacklist=$(realpath "$4")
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
cp "$blacklist" "$out/blacklist.txt"

read_side() {
  local side=$1 files=()
  shift
  for file in "$@"; do files+=("$side/$file"); done
  echo "read_slang -DFORMAL --top $top ${files[*]}"
  echo "hierarchy -top $top"
  echo "proc"
  echo "flatten"
  echo "memory_map"
  echo "expose -evert t:fakeram* t:ICG*"
  echo "opt_clean"
  echo "rename $top $side"
  echo "design -stash $side"
}

{
  read_side golden "$@"
  read_side mutant "$@"
  echo "design -copy-from golden -as golden golden"
  echo "design -copy-from mutant -as mutant mutant"
  echo "equiv_make -blacklist blacklist.txt golden mutant equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple"
  echo "equiv_induct"
  echo "equiv_status -assert"
} > "$out/proof.ys"

cd "$out"
start=$(date +%s)
status=0
timeout "${WALL:-1200}" yosys -q -l proof.log proof.ys > run.txt 2>&1 || status=$?
echo "$(basename "$patch_file" .patch): equivalence passes exit $status after $(( $(date +%s) - start )) s"
grep -E 'are proven and|Unproven' proof.log | head -4 || true
if [ "$status" = 0 ] && ! grep -q ' 0 are unproven' proof.log; then
  echo "$(basename "$patch_file" .patch): no count of unproven pairs in the log"; exit 1
fi
[ "$status" = 0 ] || exit 1
