#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift
outputs=()
digest_input=$(mktemp)
trap 'rm -f "$digest_input"' EXIT

while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ "$1" = "-o" ]; then
    outputs+=("$2")
    shift 2
    continue
  fi
  if [ "$1" = "-s" ]; then
    printf 'text %s\n' "$2" >>"$digest_input"
    shift 2
    continue
  fi
  if [ ! -f "$1" ]; then
    echo "stamp: missing input $1" >&2
    exit 1
  fi
  printf 'file %s %s\n' "$1" "$(sha256sum <"$1" | cut -d' ' -f1)" >>"$digest_input"
  shift
done
shift

digest=$(sha256sum <"$digest_input" | cut -d' ' -f1)
current=1
for output in "${outputs[@]}"; do
  [ -f "$output" ] || current=0
done
if [ $current = 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stamp: $(basename "$stamp") is current"
  exit 0
fi

# A failed or interrupted stage leaves no stamp, so it runs again next time.
rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$digest" >"$stamp"
