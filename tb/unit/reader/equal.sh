#!/usr/bin/env bash
# Drives tx_crossbar and the tx_crossbar of an earlier commit with the same
# random inputs and fails on any cycle in which an output differs. A copy with
# a planted fault must fail the same comparison.
# Usage: tb/unit/reader/equal.sh COMMIT [build directory] [cycles]
set -u
cd "$(dirname "$0")/../../.."
commit=${1:?commit of the reference tx_crossbar}
out=${2:-build/reader/equal}
cycles=${3:-500000}
mkdir -p "$out"
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

git show "$commit:rtl/reader/tx_crossbar.sv" | sed 's/^module tx_crossbar$/module tx_crossbar_reference/' \
  > "$out/tx_crossbar_reference.sv"
grep -q '^module tx_crossbar_reference$' "$out/tx_crossbar_reference.sv" || { echo "FAIL no tx_crossbar at $commit"; exit 1; }

sed 's/^          selected = (selected \& paired\[2\*k + 1\]) | (~selected \& paired\[2\*k\]);$/          selected = (selected \& paired[2*k + 1]) | paired[2*k];/' \
  rtl/reader/tx_crossbar.sv > "$out/tx_crossbar_planted.sv"
cmp -s "$out/tx_crossbar_planted.sv" rtl/reader/tx_crossbar.sv && fail "fault pattern not found in rtl/reader/tx_crossbar.sv"

build() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_crossbar_equal \
    -Mdir "$out/obj_$1" rtl/retx_pkg.sv "$out/tx_crossbar_reference.sv" "$2" \
    tb/unit/reader/tb_crossbar_equal.sv > "$out/build_$1.log" 2>&1 || fail "verilator build of $1"
}

build design rtl/reader/tx_crossbar.sv
build planted "$out/tx_crossbar_planted.sv"

for seed in 1 2 3 4; do
  log=$out/design_$seed.log
  timeout 900 "$out/obj_design/Vtb_crossbar_equal" +seed=$seed +cycles=$cycles > "$log" 2>&1
  grep '^\(PASS\|FAIL\) tb_crossbar_equal' "$log" || echo "no verdict for seed $seed"
  grep -q '^PASS tb_crossbar_equal' "$log" || fail "seed $seed (log in $log)"
done

log=$out/planted.log
timeout 900 "$out/obj_planted/Vtb_crossbar_equal" +seed=1 +cycles=$cycles > "$log" 2>&1
if grep -q '^FAIL tb_crossbar_equal' "$log"; then
  echo "planted fault: reported"
else
  fail "the planted fault was not reported (log in $log)"
fi

[ $failures -eq 0 ] || exit 1
echo "tx_crossbar equals its text at $commit"
