#!/bin/sh
# Check one Murphi model: run.sh MODEL BREAK pass|fail [BUILD_DIR]
set -u

model=$1
variant=$2
expect=$3
build=${4:-build/model}
threads=${MODEL_THREADS:-4}
name=$(basename "$model" .m)_$variant

mkdir -p "$build"
command -v rumur >/dev/null || { echo "FAIL $name: rumur not found"; exit 1; }
command -v cc >/dev/null || { echo "FAIL $name: cc not found"; exit 1; }

sed "s/^  BREAK: 0;/  BREAK: $variant;/" "$model" > "$build/$name.m"
grep -q "^  BREAK: $variant;" "$build/$name.m" || { echo "FAIL $name: no BREAK constant"; exit 1; }

rumur --threads "$threads" --deadlock-detection off --colour off \
  -o "$build/$name.c" "$build/$name.m" || { echo "FAIL $name: rumur"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "FAIL $name: cc"; exit 1; }

start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E "^[[:space:]]*[0-9]+ states," "$build/$name.log" | tail -1 | awk '{print $1}')
error=$(grep -m1 -E "Assertion failed|invariant .* failed|liveness property .* violated" "$build/$name.log" | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "FAIL $name: over 300 s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: ${states} states, ${seconds} s"
    exit 0
  fi
  echo "FAIL $name: ${error:-no result} (log $build/$name.log)"
  exit 1
fi
if [ $status -ne 0 ] && [ -n "$error" ]; then
  echo "PASS $name: fails as expected, $error (${states} states, ${seconds} s)"
  exit 0
fi
echo "FAIL $name: expected a counterexample (log $build/$name.log)"
exit 1
