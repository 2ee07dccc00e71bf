#!/bin/sh
# Write the sha256 of the given settings and files to STAMP, touching it only when the sum changes,
# so that make rebuilds a stage after a change of content and never after a fresh checkout alone.
set -e
stamp=$1
settings=$2
shift 2
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done
sum=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$sum" > "$stamp"
fi
