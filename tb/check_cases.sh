#!/bin/bash
# Run every event directory under tests/cases/tb and test its expect file.
# usage: tb/check_cases.sh [run.sh options]
# An expect line "LOG PATTERN" needs a line of LOG that matches the extended
# regular expression, "!LOG PATTERN" needs none.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
options=("$@")
label=$(echo "${options[*]:-default}" | tr -c 'a-zA-Z0-9\n' '_' | sed 's/^_*//')
passed=0
failed=0

for case_dir in "$root"/tests/cases/tb/*/; do
  name=$(basename "$case_dir")
  output=${TB_BUILD:-$root/build/tb}/cases/$label/$name
  plusargs=()
  [ -f "$case_dir/plusargs" ] && read -r -a plusargs < "$case_dir/plusargs"
  "$root/tb/run.sh" "${options[@]}" "${plusargs[@]}" "$case_dir" "$output" > /dev/null 2>&1

  verdict=pass
  if [ ! -s "$case_dir/expect" ]; then
    verdict="fail (no expect file)"
  fi
  while read -r log pattern; do
    [ -z "$log" ] && continue
    if [ "${log:0:1}" = "!" ]; then
      grep -Eq -- "$pattern" "$output/${log:1}" 2>/dev/null && verdict="fail ($log $pattern)"
    else
      grep -Eq -- "$pattern" "$output/$log" 2>/dev/null || verdict="fail ($log $pattern)"
    fi
  done < "$case_dir/expect"

  echo "$name: $verdict"
  if [ "$verdict" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
