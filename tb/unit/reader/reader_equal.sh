#!/usr/bin/env bash
# Runs range_reader and the range_reader of an earlier commit side by side
# under the reader unit testbench and fails on any cycle in which an output
# differs. A copy with a planted fault must fail the same comparison.
# Usage: tb/unit/reader/reader_equal.sh COMMIT [build directory] [jobs]
set -u
cd "$(dirname "$0")/../../.."
commit=${1:?commit of the reference range_reader}
out=${2:-build/reader/reader_equal}
jobs=${3:-40000}
mkdir -p "$out"
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

git show "$commit:rtl/reader/range_reader.sv" | sed 's/^module range_reader$/module range_reader_reference/' \
  > "$out/range_reader_reference.sv"
grep -q '^module range_reader_reference$' "$out/range_reader_reference.sv" || { echo "FAIL no range_reader at $commit"; exit 1; }

sed 's/^  range_reader #(.ID(ID)) dut (.\*);$/  range_reader_pair #(.ID(ID)) dut (.*);/' \
  tb/unit/reader/range_reader_tb.sv > "$out/range_reader_tb.sv"
grep -q '^  range_reader_pair #(.ID(ID)) dut (.\*);$' "$out/range_reader_tb.sv" || { echo "FAIL no reader instance in the testbench"; exit 1; }

# The planted carry stops short of bit 17, so that only the long carry at the
# boundary of +carry=1 shows it.
sed 's/^    carried_high <= job_q.next_seq\[63:8\] + 1'"'"'b1;$/    carried_high <= {job_q.next_seq[63:17], job_q.next_seq[16:8] + 1'"'"'b1};/' \
  rtl/reader/range_reader.sv > "$out/range_reader_planted.sv"
cmp -s "$out/range_reader_planted.sv" rtl/reader/range_reader.sv && fail "fault pattern not found in rtl/reader/range_reader.sv"

build() {
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module range_reader_tb \
    -Mdir "$out/obj_$1" rtl/retx_pkg.sv lib/asic/sram_2p.sv "$out/range_reader_reference.sv" "$2" \
    tb/unit/reader/range_reader_pair.sv "$out/range_reader_tb.sv" > "$out/build_$1.log" 2>&1 \
    || fail "verilator build of $1"
}

build design rtl/reader/range_reader.sv
build planted "$out/range_reader_planted.sv"

# A run passes with the testbench's PASS and no differing cycle.
equal_run() {
  local name=$1
  shift
  local log=$out/design_$name.log
  timeout 1800 "$out/obj_design/Vrange_reader_tb" "$@" > "$log" 2>&1
  grep -E '^(EQUAL|DIFFERENT) range_reader_pair' "$log" || echo "no comparison for $name"
  grep -q '^EQUAL range_reader_pair' "$log" && grep -q '^PASS' "$log" || fail "$name (log in $log)"
}

for seed in 1 2 3 4; do
  equal_run "seed_$seed" +seed=$seed +jobs=$jobs +carry=1
  grep '^data datagrams whose records carry' "$out/design_seed_$seed.log" | grep -qv ' 0$' \
    || fail "seed $seed: no datagram carried into bit 16"
done
equal_run slow_slots +seed=7 +slot_ready=25 +jobs=$((jobs / 4)) +carry=1
equal_run speed +ideal=1 +speed=1 +carry=1
equal_run early +early=1

log=$out/planted.log
timeout 1800 "$out/obj_planted/Vrange_reader_tb" +seed=1 +jobs=$jobs +carry=1 > "$log" 2>&1
if grep -q '^ERROR equal:' "$log"; then
  echo "planted fault: reported"
else
  fail "the planted fault was not reported (log in $log)"
fi

[ $failures -eq 0 ] || exit 1
echo "range_reader equals its text at $commit"
