#!/usr/bin/env bash
# make model: build and check both Murphi models
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-/var/cache/erythrite-rcc/model_build}
limit=300
threads=4

if ! command -v rumur >/dev/null; then
  apt-get install -y rumur >/dev/null
fi
mkdir -p "$build"

# run NAME MODEL [CONSTANT=VALUE ...] ["unreached=COVER" ...]
run() {
  local name=$1
  local source=$model_dir/$2
  shift 2
  local model=$build/$name.m
  local unreached=()
  cp "$source" "$model"

  # constant overrides give the second size of a model
  local setting
  for setting in "$@"; do
    local key=${setting%%=*}
    local value=${setting#*=}
    if [ "$key" = unreached ]; then
      unreached+=("$value")
      continue
    fi
    if [ "$(grep -c "^  $key: [0-9]*;$" "$model")" != 1 ]; then
      echo "$name: no constant $key in $2" >&2
      return 1
    fi
    sed -i "s/^  $key: [0-9]*;$/  $key: $value;/" "$model"
  done

  # a cover that this size cannot reach is taken out, because the checker
  # skips the liveness properties after a cover that was not hit
  local cover
  for cover in "${unreached[@]}"; do
    if [ "$(grep -cF "cover \"$cover\"" "$model")" != 1 ]; then
      echo "$name: no cover \"$cover\" in $2" >&2
      return 1
    fi
    awk -v text="cover \"$cover\"" '
      index($0, text) { skip = 1 }
      skip { if ($0 ~ /;[ \t]*$/) skip = 0; next }
      { print }
    ' "$model" >"$model.tmp"
    mv "$model.tmp" "$model"
  done

  rumur --threads "$threads" --deadlock-detection off --output "$build/$name.c" "$model"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  local start=$SECONDS
  local status=0
  timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local log=$build/$name.log
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1 || true)

  if [ "$status" = 124 ]; then
    echo "$name: FAIL, over $limit s (log $log)"
    return 1
  fi

  if [ "$status" != 0 ] || ! grep -q 'No error found' "$log"; then
    grep -E 'error trace for|Assertion failed|violated|not hit|read of undefined|out of range' \
      "$log" | head -20 || true
    echo "$name: FAIL, $states, $seconds s (log $log)"
    return 1
  fi
  echo "$name: pass, $states, $seconds s"
}

failed=0
run line_protocol line_protocol.m || failed=1
run bank_pipeline bank_pipeline.m \
  "unreached=open waits for a spill credit" \
  "unreached=install waits for the tag write register" || failed=1
run bank_pipeline_installs bank_pipeline.m TRANSFERS=4 LENGTH=1 || failed=1
exit $failed
