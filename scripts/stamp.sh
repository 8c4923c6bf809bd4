#!/usr/bin/env bash
# stamp.sh STAMP FILE...
# Rewrites STAMP only when the names or contents of FILE... have changed, so
# that make redoes a stage on a change of content and not on a fresh checkout.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$( { for file in "$@"; do printf '%s\n' "$file"; sha256sum < "$file"; done; } | sha256sum | cut -d' ' -f1)
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
  printf '%s\n' "$digest" > "$stamp"
fi
