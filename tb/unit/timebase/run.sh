#!/usr/bin/env bash
# Decodes every Gray value of the time base's TX copy, then a copy with the top
# group's parity left out, which must fail.
# Usage: tb/unit/timebase/run.sh [build directory]
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/unit/timebase}
mkdir -p "$out"
failures=0

sed 's/        if (group > bit_index\/4)$/        if (group > bit_index\/4 \&\& group != GROUPS - 1)/' rtl/timebase.sv \
  > "$out/timebase_planted.sv"
cmp -s "$out/timebase_planted.sv" rtl/timebase.sv && { echo "FAIL fault pattern not found in rtl/timebase.sv"; exit 1; }

run() {
  local name=$1 source=$2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_timebase \
    -Mdir "$out/obj_$name" rtl/retx_pkg.sv "$source" tb/unit/timebase/tb_timebase.sv \
    > "$out/build_$name.log" 2>&1 || { echo "FAIL verilator build of $name (log in $out/build_$name.log)"; return 2; }
  timeout 600 "$out/obj_$name/Vtb_timebase" > "$out/$name.log" 2>&1
  grep '^\(PASS\|FAIL\) tb_timebase' "$out/$name.log" || { echo "FAIL no verdict for $name"; return 2; }
  grep -q '^PASS tb_timebase' "$out/$name.log"
}

run design rtl/timebase.sv || failures=$((failures + 1))

run planted "$out/timebase_planted.sv"
case $? in
  0) echo "FAIL the planted fault passed"; failures=$((failures + 1)) ;;
  1) echo "planted fault caught" ;;
  *) failures=$((failures + 1)) ;;
esac

[ "$failures" -eq 0 ] && echo "timebase: pass" || { echo "timebase: $failures failures"; exit 1; }
