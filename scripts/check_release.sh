#!/usr/bin/env bash
# usage: check_release.sh SUMS ROOT [FILE...]
# Compares files under ROOT with the checksums in SUMS, all of them or the FILEs
# named, and fails naming every file that is missing or differs.
set -euo pipefail
sums=$1
root=$2
shift 2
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
    echo "check_release: FAIL $file differs from release 1.0"
    failed=$((failed + 1))
  else
    echo "check_release: ok $file"
  fi
done <<< "$entries"
if [[ $failed -gt 0 ]]; then
  echo "check_release: $failed of $checked files differ from release 1.0"
  exit 1
fi
echo "check_release: all $checked files equal release 1.0"
