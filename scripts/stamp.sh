#!/bin/sh
# usage: stamp.sh STAMP FILE...
# rewrites STAMP only when the content of the files changes, so that make
# redoes a stage on changed content and not on changed dates
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
old=$(cat "$stamp" 2>/dev/null || true)
if [ "$new" != "$old" ]; then
  echo "$new" > "$stamp"
fi
