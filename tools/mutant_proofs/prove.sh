#!/usr/bin/env bash
# Equivalence from reset of one hand-made mutant with the RTL it was made from.
#   tools/mutant_proofs/prove.sh PATCH OUT TOP CLOCK RESET 'LIBS' FILES...
# PARAMETERS may hold -G NAME=VALUE words for the top. The golden is gatesyn's reference of FILES as they
# stand, the candidate gatesyn's netlist of the same files after PATCH, with registers kept. eqcheck runs
# in the real folder behind OUT with its inputs one folder below, since it refuses a path through a link
# and inputs in its working folder. The exit is eqcheck's: 0 for a proof, 1 for a difference, 2 undecided.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
patch_file=$(realpath "$1") out=$2 top=$3 clock=$4 reset=$5 libs=$6
shift 6

out=$(realpath -m "$out")
rm -rf "$out"
mkdir -p "$out/in" "$out/golden" "$out/mutant"

# sources, and the mutant's copy
for file in "$@"; do
  mkdir -p "$out/golden/$(dirname "$file")" "$out/mutant/$(dirname "$file")"
  cp "$file" "$out/golden/$file"
  cp "$file" "$out/mutant/$file"
done
patch -s -p1 -d "$out/mutant" < "$patch_file"

lib_args=()
lib_list=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
  lib_list+=("'$(realpath "$lib")'")
done
parameters=(${PARAMETERS:-})

# golden reference from the unmutated RTL
(cd "$out/golden" && gatesyn ref --top "$top" "${parameters[@]}" "${lib_args[@]}" -o "$out/in/golden.v" \
  --findings "$out/in/findings.txt" "$@") > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 5; }

# mutant netlist
(cd "$out/mutant" && gatesyn --top "$top" "${parameters[@]}" "${lib_args[@]}" --threads "${THREADS:-4}" \
  --same-polarity --registers keep --stages "$out/in/stages" -o "$out/in/mutant.v" "$@") > "$out/synth.log" 2>&1 \
  || { tail -20 "$out/synth.log"; exit 5; }
grep -h 'PROOF-001' "$out/synth.log" || { echo "$out/synth.log: no self-check line"; exit 5; }

# job
sed -e "s|@TOP@|$top|g" -e "s|@CLOCK@|$clock|g" -e "s|@RESET@|$reset|g" \
    -e "s|@RESET_CYCLES@|${RESET_CYCLES:-4}|g" -e "s|@WALL@|${WALL:-1200}|g" -e "s|@THREADS@|${THREADS:-4}|g" \
    -e "s|@LIBS@|$(IFS=,; echo "${lib_list[*]}")|" "$here/job.yaml.in" > "$out/job.yaml"

cd "$out"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
echo "$(basename "$patch_file" .patch): eqcheck exit $status after $(( $(date +%s) - start )) s"
grep -E 'Verdict|Found difference' run.txt | tail -2 | cut -c1-300
exit $status
