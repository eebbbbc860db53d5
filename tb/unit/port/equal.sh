#!/usr/bin/env bash
# Drives port_tx and the port_tx of an earlier commit with the same random
# inputs and fails on any cycle in which an output differs. A copy with a
# planted fault must fail the same comparison.
# Usage: tb/unit/port/equal.sh COMMIT [build directory] [cycles]
set -u
cd "$(dirname "$0")/../../.."
commit=${1:?commit of the reference port_tx}
out=${2:-build/port/equal}
cycles=${3:-500000}
mkdir -p "$out"
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

git show "$commit:rtl/port/port_tx.sv" | sed 's/^module port_tx$/module port_tx_reference/' > "$out/port_tx_reference.sv"
grep -q '^module port_tx_reference$' "$out/port_tx_reference.sv" || { echo "FAIL no port_tx at $commit"; exit 1; }

sed "s/(cancel_target \& slot_ready) == '0;/(cancel_target \& slot_sending) == '0;/" rtl/port/port_tx.sv \
  > "$out/port_tx_planted.sv"
cmp -s "$out/port_tx_planted.sv" rtl/port/port_tx.sv && fail "fault pattern not found in rtl/port/port_tx.sv"

build() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_port_tx_equal \
    -Mdir "$out/obj_$1" rtl/retx_pkg.sv rtl/port/port_pkg.sv "$out/port_tx_reference.sv" "$2" \
    tb/unit/port/tb_port_tx_equal.sv > "$out/build_$1.log" 2>&1 || fail "verilator build of $1"
}

build design rtl/port/port_tx.sv
build planted "$out/port_tx_planted.sv"

for seed in 1 2 3 4; do
  log=$out/design_$seed.log
  timeout 900 "$out/obj_design/Vtb_port_tx_equal" +seed=$seed +cycles=$cycles > "$log" 2>&1
  grep '^\(PASS\|FAIL\) tb_port_tx_equal' "$log" || echo "no verdict for seed $seed"
  grep -q '^PASS tb_port_tx_equal' "$log" || fail "seed $seed (log in $log)"
done

log=$out/planted.log
timeout 900 "$out/obj_planted/Vtb_port_tx_equal" +seed=1 +cycles=$cycles > "$log" 2>&1
if grep -q '^FAIL tb_port_tx_equal' "$log"; then
  echo "planted fault: reported"
else
  fail "the planted fault was not reported (log in $log)"
fi

[ $failures -eq 0 ] || exit 1
echo "port_tx equals its text at $commit"
