#!/usr/bin/env bash
# level_src.sh DIR PATCH...
# Copies the released rtl/, model/ and tb/ into DIR and applies the given
# patches there in the order given, so the released sources are never touched.
set -euo pipefail
dir=$1
shift
rm -rf "$dir"
mkdir -p "$dir"
cp -r rtl model tb "$dir"/
rm -f "$dir"/tb/pending
for patch in "$@"; do
  patch -s -p1 -d "$dir" --no-backup-if-mismatch < "$patch"
done
if find "$dir" -name '*.rej' -o -name '*.orig' | grep .; then
  echo "level_src: rejected hunks in $dir" >&2
  exit 1
fi
exit 0
