#!/bin/sh
# Rewrite a stamp only when the contents of its inputs change: stamp.sh STAMP FILE...
set -e
stamp=$1
shift
for file in "$@"; do
  [ -f "$file" ] || { echo "stamp.sh: $file is missing" >&2; exit 1; }
done
hash=$(sha256sum "$@" | sha256sum | cut -c1-64)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
