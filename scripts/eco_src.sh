#!/usr/bin/env bash
# eco_src.sh DIR
# Copies the released rtl/, model/ and tb/ into DIR and applies the patches of
# eco/ there in name order, so the released sources are never touched.
set -euo pipefail
dir=$1
rm -rf "$dir"
mkdir -p "$dir"
cp -r rtl model tb "$dir"/
rm -f "$dir"/tb/pending
for patch in eco/*.patch; do
  patch -s -p1 -d "$dir" --no-backup-if-mismatch < "$patch"
done
find "$dir" -name '*.rej' -o -name '*.orig' | grep . && { echo "eco_src: rejected hunks in $dir" >&2; exit 1; }
exit 0
