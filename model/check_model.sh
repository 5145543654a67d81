#!/usr/bin/env bash
# Murphi model check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${MODEL_THREADS:-4}
time_limit=${MODEL_TIME_LIMIT:-300}

# Sort out what to check
if [ "${1:-}" = "--mutant" ]; then
  patch_file=$2
  model=$(basename "$(dirname "$patch_file")")
  name=$model.$(basename "$patch_file" .patch)
  expected=$(sed -n '1s/^Expected failure: //p' "$patch_file")
  if [ -z "$expected" ]; then
    echo "$name: the patch names no expected failure"
    exit 1
  fi
else
  model=$1
  name=$model
  expected=
fi

for tool in rumur cc patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "$name: $tool is not installed (apt-get install rumur gcc patch)"
    exit 1
  fi
done

work=$root/build/model/$name
mkdir -p "$work"

# Make the source, broken copy for a mutant
if [ -n "$expected" ]; then
  patch --quiet -o "$work/$name.m" "$root/model/$model.m" "$root/$patch_file"
else
  cp "$root/model/$model.m" "$work/$name.m"
fi

echo "$name: generating the verifier"
rumur --quiet --deadlock-detection off --threads "$threads" \
  --output "$work/$name.c" "$work/$name.m"

echo "$name: compiling"
cc -O2 -mcx16 -std=c11 -o "$work/$name" "$work/$name.c" -lpthread

echo "$name: checking (limit ${time_limit} s)"
set +e
timeout "$time_limit" "$work/$name" > "$work/$name.log" 2>&1
status=$?
set -e

summary=$(grep -m1 -E '^[[:space:]]*[0-9]+ states, ' "$work/$name.log" | sed -e 's/^[[:space:]]*//' -e 's/: [^ ]*[.]m:[0-9.-]*:/:/' || true)
failure=$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness .* failed|never hit' "$work/$name.log" | sed -e 's/^[[:space:]]*//' -e 's/: [^ ]*[.]m:[0-9.-]*:/:/' || true)

# Judge the run
if [ $status -eq 124 ]; then
  echo "$name: FAILED, ran past ${time_limit} s"
  exit 1
fi

if [ -z "$expected" ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
    echo "$name: passed, $summary"
    exit 0
  fi
  echo "$name: FAILED, ${failure:-exit status $status} (see $work/$name.log)"
  exit 1
fi

if [ $status -ne 0 ] && grep -qF "$expected" <<< "$failure"; then
  echo "$name: failed as expected, $failure"
  exit 0
fi
echo "$name: FAILED, the broken copy gave '${failure:-exit status $status}' instead of '$expected'"
exit 1
