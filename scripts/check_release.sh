#!/usr/bin/env bash
# usage: check_release.sh SUMS ROOT [FILE...]
# Compares files under ROOT with the checksums in SUMS, all of them or the FILEs
# named, and fails naming every file that is missing or differs. The release is
# named by the header line that release_checksums.sh writes.
set -euo pipefail
sums=$1
root=$2
shift 2
release=$(sed -n -E 's/^# taken from a clean build of (release [0-9.]+).*/\1/p' "$sums" | head -n 1)
[[ -n $release ]] || { echo "check_release: FAIL $sums names no release in its header"; exit 1; }
entries=$(grep -v -E '^(#|$)' "$sums")
if [[ $# -gt 0 ]]; then
  entries=$(for file in "$@"; do
    grep -E "^[0-9a-f]{64}  $file\$" <<< "$entries" || { echo "check_release: FAIL $file has no checksum in $sums" >&2; exit 1; }
  done)
fi
[[ -n $entries ]] || { echo "check_release: FAIL no checksums in $sums"; exit 1; }

failed=0
checked=0
while read -r digest file; do
  [[ $digest =~ ^[0-9a-f]{64}$ && -n $file ]] || { echo "check_release: FAIL unparsed line in $sums: $digest $file"; exit 1; }
  checked=$((checked + 1))
  if [[ ! -f $root/$file ]]; then
    echo "check_release: FAIL $file is missing"
    failed=$((failed + 1))
  elif [[ $(sha256sum < "$root/$file" | cut -d' ' -f1) != "$digest" ]]; then
    echo "check_release: FAIL $file differs from $release"
    failed=$((failed + 1))
  else
    echo "check_release: ok $file"
  fi
done <<< "$entries"
if [[ $failed -gt 0 ]]; then
  echo "check_release: $failed of $checked files differ from $release"
  exit 1
fi
echo "check_release: all $checked files equal $release"
