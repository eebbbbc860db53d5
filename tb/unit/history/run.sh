#!/bin/sh
# Unit tests of the history: both bank forms under Icarus and Verilator,
# then every break case, which must fail. Usage: run.sh [quick|ci]
# ci runs the Verilator builds and their passing cases only.
# The build directory can be moved with HISTORY_UNIT_OUT.
set -u
cd "$(dirname "$0")/../../.."
out=${HISTORY_UNIT_OUT:-build/history/unit}
mkdir -p "$out"

unit="rtl/retx_pkg.sv rtl/history/history_pkg.sv rtl/history/feed_logger.sv rtl/history/history_index.sv
      rtl/history/history_store.sv rtl/history/history_unit.sv"
asic="lib/asic/sram_2p.sv lib/asic/sram_1rw.sv rtl/history/history_banks_asic.sv"
fpga="lib/fpga/sram_2p.sv lib/fpga/reset_sync.sv lib/fpga/cdc_sync.sv rtl/common/cdc_fifo.sv
      lib/fpga/sram_data_part.sv lib/fpga/sram_nobl_ctrl.sv lib/fpga/history_banks_fpga.sv lib/fpga/sim/io_registers.v
      lib/fpga/sim/verilator/BB.v lib/fpga/sim/DELAYG.v lib/fpga/sim/ODDRX1F.v tb/unit/history/nobl_sram_model.sv"
bench="-Itb/unit/history tb/unit/history/tb_history.sv"

failures=0

build() {
  if [ "${1:-}" = ci ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_history -j 2 \
      -Mdir "$out/vl_asic" -o tb $unit $asic $bench >"$out/vl_asic.log" 2>&1 || return 1
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_history -j 2 -DFPGA_BANKS \
      -Mdir "$out/vl_fpga" -o tb $unit $fpga $bench >"$out/vl_fpga.log" 2>&1 || return 1
    return 0
  fi
  iverilog -g2012 -o "$out/ivl_asic" $unit $asic $bench 2>"$out/ivl_asic.log" || return 1
  iverilog -g2012 -DFPGA_BANKS -o "$out/ivl_fpga" $unit $fpga $bench 2>"$out/ivl_fpga.log" || return 1
  printf 'module wrong_capture;\n  defparam tb_history.u_banks.CAPTURE_CYCLES = 4;\nendmodule\n' >"$out/wrong_capture.v"
  iverilog -g2012 -DFPGA_BANKS -o "$out/ivl_capture3" $unit $fpga $bench "$out/wrong_capture.v" \
    2>"$out/ivl_capture3.log" || return 1
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_history -j 2 \
    -Mdir "$out/vl_asic" -o tb $unit $asic $bench >"$out/vl_asic.log" 2>&1 || return 1
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_history -j 2 -DFPGA_BANKS \
    -Mdir "$out/vl_fpga" -o tb $unit $fpga $bench >"$out/vl_fpga.log" 2>&1 || return 1
}

# run simulator form test [plusargs], expect PASS or FAIL
run() {
  expect=$1; simulator=$2; form=$3; test=$4; shift 4
  log="$out/$simulator-$form-$test$(echo "$*" | tr -c 'a-z0-9-' '_').log"
  if [ "$simulator" = ivl ]; then
    timeout 3600 vvp -n "$out/ivl_$form" +test="$test" "$@" >"$log" 2>&1
  else
    timeout 1200 "$out/vl_$form/tb" +test="$test" "$@" >"$log" 2>&1
  fi
  result=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
  case "$result" in
    "$expect"*) echo "ok    $simulator $form $test $* ($result)" ;;
    *) echo "WRONG $simulator $form $test $* expected $expect, got '${result:-no result}'"; failures=$((failures + 1)) ;;
  esac
}

if ! build "${1:-}"; then
  echo "build failed, see $out"
  exit 1
fi

tests="align gap duplicate length fcs window saturate ecc ecc-written reset clear check wrap seq-wrap lookups stream"
simulators="vl ivl"
[ "${1:-}" = ci ] && simulators=vl
for simulator in $simulators; do
  for test in $tests; do
    if [ "$simulator" = ivl ] && [ "$test" = wrap ] && [ "${1:-}" = quick ]; then
      echo "skip  ivl asic wrap (quick)"
      continue
    fi
    run PASS $simulator asic $test
  done
  for test in align saturate ecc ecc-written reset sram-reset sram-merge; do
    run PASS $simulator fpga $test
  done
done

# a whole history of logging behind the sram model, too slow for Icarus
echo "skip  ivl fpga sram-expiry (Verilator only)"
run PASS vl fpga sram-expiry
# resets in a row over the whole maddr range, chip form
run PASS vl asic sram-repeat +cycles=12000000

if [ "${1:-}" = ci ]; then
  echo "$failures unexpected results"
  [ "$failures" -eq 0 ]
  exit
fi

# break cases, each must make its check fail
run FAIL vl asic align +break=align
run FAIL vl asic align +break=align-lookup
run FAIL vl asic gap +break=gap
run FAIL vl asic gap +break=gap-far
run FAIL vl asic duplicate +break=duplicate
run FAIL vl asic length +break=length
run FAIL vl asic fcs +break=fcs
run FAIL vl asic window +break=window
run FAIL vl asic window +break=window-saturated
run FAIL vl asic wrap +break=partial
run FAIL vl asic wrap +break=wrap-window
run FAIL vl asic wrap +break=guard
run FAIL vl asic wrap +break=wrap-next-bytes
run FAIL vl asic clear +break=clear-time
run FAIL vl asic clear +break=clear-stale
run FAIL vl asic check +break=check
run FAIL vl asic check +break=check-reused
run FAIL vl asic check +break=check-unwritten
run FAIL vl asic saturate +break=read-data
run FAIL vl asic saturate +break=round-robin
run FAIL vl asic saturate +break=logger-first
run FAIL vl asic saturate +break=age
run FAIL vl asic saturate +break=pointer-stuck
run FAIL vl asic lookups +break=lookup-priority
run FAIL vl asic lookups +break=lookup-pointer
run FAIL vl asic ecc +break=ecc
run FAIL vl fpga ecc-written +break=ecc-written
run FAIL vl asic reset +break=reset
run FAIL vl asic reset +break=first-lookup
run FAIL vl fpga sram-reset +break=sram-reset
run FAIL vl fpga sram-reset +break=sram-first
run FAIL vl fpga sram-reset +break=sram-rewind
run FAIL vl fpga sram-merge +break=merge
run FAIL vl fpga sram-expiry +break=expiry
run FAIL vl fpga align +sram_phase=500
run FAIL ivl capture3 align
run FAIL vl asic no-such-test

echo "$failures unexpected results"
[ "$failures" -eq 0 ]
