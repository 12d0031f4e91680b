#!/bin/sh
# usage: model/run_models.sh [MODEL [CONSTANT=VALUE ...]]
# with no arguments both protocol models are checked; a model with changed
# constants is checked in a folder of its own, to reproduce a counterexample
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}/model
time_limit=300

for tool in rumur ${CC:-cc} timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_models.sh: $tool not found" >&2
    exit 1
  fi
done

check() {
  name=$1
  shift
  source=$root/model/murphi/$name.m
  if [ ! -f "$source" ]; then
    echo "run_models.sh: no model $source" >&2
    return 1
  fi

  folder=$build/$name
  if [ $# -gt 0 ]; then
    folder=$build/$name-variant
  fi
  mkdir -p "$folder" || return 1
  cp "$source" "$folder/$name.m" || return 1

  # constants are replaced by name, and a name that matches nothing fails
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: .*;" "$folder/$name.m"; then
      echo "run_models.sh: $name has no constant $constant" >&2
      return 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$folder/$name.m" || return 1
  done

  if ! rumur --threads 4 --output "$folder/$name.c" "$folder/$name.m" >"$folder/rumur.log" 2>&1; then
    cat "$folder/rumur.log" >&2
    echo "$name: FAIL, the checker could not be generated"
    return 1
  fi
  if ! ${CC:-cc} -O2 -mcx16 -o "$folder/$name" "$folder/$name.c" -lpthread; then
    echo "$name: FAIL, the checker did not compile"
    return 1
  fi

  status=0
  timeout "$time_limit" "$folder/$name" >"$folder/$name.log" 2>&1 || status=$?
  summary=$(grep 'rules fired in' "$folder/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, stopped after $time_limit s"
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$folder/$name.log"; then
    awk '/error trace for the error/ { found = 1; next }
         found && NF { print; exit }
         /liveness property|not hit/ { print; exit }' "$folder/$name.log" | sed 's/^[[:space:]]*/  /'
    echo "$name: FAIL ($summary), trace in $folder/$name.log"
    return 1
  fi
  echo "$name: PASS ($summary)"
}

if [ $# -gt 0 ]; then
  check "$@"
  exit $?
fi

failed=0
check load_sequence || failed=1
check probe_window || failed=1
exit $failed
