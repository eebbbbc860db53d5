#!/bin/sh
set -u
if [ $# -lt 4 ]; then
  echo "usage: check.sh BUILD NAME MODEL pass|ERROR_REGEX [CONSTANT=VALUE ...]" >&2
  exit 2
fi
build=$1 name=$2 model=$3 expect=$4
shift 4
mkdir -p "$build"

: > "$build/$name.sed"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^ *$constant *:" "$model" || { echo "FAIL $name: no constant $constant in $model"; exit 1; }
  printf 's/^\\( *%s *:\\).*;/\\1 %s;/\n' "$constant" "$value" >> "$build/$name.sed"
done
sed -f "$build/$name.sed" "$model" > "$build/$name.m" || { echo "FAIL $name: sed"; exit 1; }

rumur --quiet --deadlock-detection stuttering --output "$build/$name.c" "$build/$name.m" || { echo "FAIL $name: rumur"; exit 1; }
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "FAIL $name: gcc"; exit 1; }

start=$(date +%s)
timeout "${MODEL_TIMEOUT:-300}" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)

if [ $status -eq 124 ]; then
  echo "FAIL $name: no result within ${MODEL_TIMEOUT:-300} s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "pass $name: $states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: $(grep -m1 -A2 'error trace for the error' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
  exit 1
fi
if [ $status -ne 0 ] && grep -A2 'error trace for the error' "$build/$name.log" | grep -q -E -- "$expect"; then
  echo "pass $name: found \"$expect\" in $seconds s"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", exit status $status"
exit 1
