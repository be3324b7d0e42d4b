#!/bin/sh
# ============================================================================
# stamp.sh
# Rewrites a stage stamp when its inputs' content changes
# ============================================================================

# Usage: stamp.sh STAMP [NAME=VALUE ...] -- FILE ...
# The stamp holds one SHA-1 over the settings and the files' content. It is
# rewritten only when that hash differs, so make sees a new date on the stamp
# exactly when some input really changed.

set -eu

stamp=$1
shift

settings=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  settings="$settings$1
"
  shift
done
[ $# -gt 0 ] && shift

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done

hash=$( { printf '%s' "$settings"; [ $# -gt 0 ] && sha1sum "$@"; } | sha1sum | cut -d' ' -f1 )

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
  echo "stamp: $stamp changed"
fi
