#!/bin/sh
# Write the digest of the given files and words to STAMP, touching it only when the digest changes.
# Stages depend on these stamps, so a stage is redone when the content of its inputs changes, not their dates.
set -e
stamp=$1
shift
digest=$(for item in "$@"; do
  if [ -f "$item" ]; then sha256sum < "$item"; else printf '%s\n' "$item"; fi
done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  printf '%s\n' "$digest" > "$stamp"
fi
