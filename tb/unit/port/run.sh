#!/usr/bin/env bash
# Lints the port units, runs their testbenches in Icarus and Verilator, and
# shows that every check fails on a deliberately broken input.
# Usage: tb/unit/port/run.sh [build directory]
#        tb/unit/port/run.sh DIRECTORY --bench [--build-only] [--excuse BENCH:CHECK]... BENCH...
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/port/unit}
mkdir -p "$out"
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

pkg=rtl/retx_pkg.sv
cells="lib/asic/cdc_sync.sv lib/asic/reset_sync.sv lib/asic/ddr_in.sv lib/asic/ddr_out.sv lib/asic/sram_2p.sv"
port="$pkg rtl/port/port_pkg.sv $cells rtl/common/cdc_fifo.sv rtl/port/rgmii_rx.sv rtl/port/port_rx.sv
      rtl/port/port_rx_core.sv rtl/port/port_tx.sv rtl/port/rgmii_port.sv"
cap="$pkg rtl/port/port_pkg.sv rtl/port/cap_link.sv rtl/port/egress_cap.sv"
check="tb/tb_pkg.sv tb/cap_check.sv"
source=tb/unit/port/rgmii_source.sv

# testbench sources
declare -A files
files[tb_port_rx]="$port $source tb/unit/port/tb_port_rx.sv"
files[tb_port_tx]="$port rtl/port/cap_link.sv rtl/port/egress_cap.sv $check $source tb/unit/port/tb_port_tx.sv"
files[tb_egress_cap]="$cap $check tb/unit/port/tb_egress_cap.sv"
benches="tb_port_rx tb_port_tx tb_egress_cap"

# named benches alone, Verilator only
# This is the planted-fault table's check. A run passes with its PASS line, or
# with its FAIL line when every check that it reports is excused for its bench.
if [ "${2:-}" = --bench ]; then
  shift 2
  build_only=0
  excused="|"
  while [ $# -gt 0 ]; do
    case $1 in
      --build-only) build_only=1; shift ;;
      --excuse) excused+="$2|"; shift 2 ;;
      *) break ;;
    esac
  done
  [ $# -gt 0 ] || fail "no bench named"
  for bench in "$@"; do
    if [ -z "${files[$bench]:-}" ]; then
      fail "no bench $bench"
      continue
    fi
    if [ $build_only = 1 ]; then
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module "$bench" \
        -Mdir "$out/obj_$bench" ${files[$bench]} > "$out/build_verilator_$bench.log" 2>&1 ||
        fail "verilator build of $bench (log in $out/build_verilator_$bench.log)"
      continue
    fi
    log=$out/verilator_${bench}_alone.log
    timeout 900 "$out/obj_$bench/V$bench" > "$log" 2>&1
    status=$?
    unexcused=0
    if ! grep -q "^\(PASS\|FAIL\) $bench" "$log"; then
      echo "reported by $bench: no verdict, exit status $status"
      unexcused=1
    fi
    while read -r count check; do
      if [[ "$excused" == *"|$bench:$check|"* ]]; then
        echo "excused in $bench: [$check] $count"
      else
        echo "reported by $bench: [$check] $count"
        unexcused=1
      fi
    done < <(sed -n 's/^ERROR \[\([^]]*\)\].*/\1/p' "$log" | sort | uniq -c | sed 's/^ *//')
    if [ $unexcused = 1 ] || ! { grep -q "^PASS $bench" "$log" || grep -q '^ERROR' "$log"; }; then
      fail "$bench (log in $log)"
    else
      echo "$bench: pass"
    fi
  done
  [ $failures -eq 0 ] || exit 1
  exit 0
fi

# lint
# The package's unused parameters are reported against the package itself and
# are left out, and so is the repository's waiver of the crossing FIFO's up
# flag read as a level. Every other warning fails.
lint() {
  local tag=$1 top=$2 parameter=$3
  shift 3
  verilator --lint-only -Wall --top-module "$top" $parameter "$@" lint.vlt > "$out/lint_$tag.log" 2>&1
  if grep -E '^%(Warning|Error)' "$out/lint_$tag.log" | grep -v "$pkg" |
      grep -v '^%Error: Exiting due to [0-9]* warning' | grep -q .; then
    fail "verilator lint of $tag"
    grep -E '^%(Warning|Error)' "$out/lint_$tag.log" | grep -v "$pkg"
  fi
  local slang_parameter=${parameter/-G/-G }
  if ! yosys -q -p "read_slang $* --top $top $slang_parameter; hierarchy -check -top $top" \
      > "$out/slang_$tag.log" 2>&1; then
    fail "yosys read_slang of $tag"
    tail -5 "$out/slang_$tag.log"
  fi
  local icarus_parameter=${parameter/-GPORT=/-P$top.PORT=}
  if ! iverilog -g2012 -s "$top" $icarus_parameter -o "$out/lint_$tag.vvp" "$@" \
      > "$out/iverilog_$tag.log" 2>&1; then
    fail "iverilog of $tag"
    tail -5 "$out/iverilog_$tag.log"
  fi
}

lint rgmii_port0 rgmii_port -GPORT=0 $port
lint rgmii_port1 rgmii_port -GPORT=1 $port
lint rgmii_port5 rgmii_port -GPORT=5 $port
lint egress_cap egress_cap "" $cap
lint port_block port_block "" $port rtl/port/cap_link.sv rtl/port/egress_cap.sv tb/unit/port/port_block.sv

# testbench builds
for bench in $benches; do
  iverilog -g2012 -s "$bench" -o "$out/$bench.vvp" ${files[$bench]} \
    > "$out/build_icarus_$bench.log" 2>&1 || fail "icarus build of $bench"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module "$bench" \
    -Mdir "$out/obj_$bench" ${files[$bench]} > "$out/build_verilator_$bench.log" 2>&1 ||
    fail "verilator build of $bench"
done

# a run passes only with its PASS line and no ERROR line
run() {
  local simulator=$1 bench=$2 tag=$3
  shift 3
  local log=$out/${simulator}_${bench}_$tag.log
  if [ "$simulator" = icarus ]; then
    timeout 900 vvp -n "$out/$bench.vvp" "$@" > "$log" 2>&1
  else
    timeout 900 "$out/obj_$bench/V$bench" "$@" > "$log" 2>&1
  fi
  grep -q "^PASS $bench" "$log" && ! grep -q '^ERROR' "$log"
}

for bench in $benches; do
  for simulator in icarus verilator; do
    if run $simulator $bench good; then
      echo "$simulator $bench: pass"
    else
      fail "$simulator $bench (log in $out/${simulator}_${bench}_good.log)"
    fi
  done
done

# broken inputs, each with the checks that must report it
breaks=(
  "tb_port_rx payload feed"
  "tb_port_rx fcs counters"
  "tb_port_rx request request"
  "tb_port_rx hold hold"
  "tb_port_rx overflow overflow"
  "tb_port_rx rxc rxc"
  "tb_port_tx slot wire"
  "tb_port_tx time earliest"
  "tb_port_tx gap gap"
  "tb_port_tx race race"
  "tb_port_tx hold hold"
  "tb_port_tx release hold"
  "tb_port_tx reset reset,events"
  "tb_port_tx stall settle"
  "tb_port_tx understate window"
  "tb_port_tx double one start"
  "tb_egress_cap double one start"
  "tb_egress_cap understate window"
  "tb_egress_cap latency latency"
)

for entry in "${breaks[@]}"; do
  read -r bench tag checks <<< "$entry"
  if run verilator "$bench" "break_$tag" "+break=$tag"; then
    fail "$bench with break $tag passed"
    continue
  fi
  IFS=, read -ra wanted <<< "$checks"
  for check in "${wanted[@]}"; do
    if grep -q "^ERROR \[$check\]" "$out/verilator_${bench}_break_$tag.log"; then
      echo "$bench break $tag: [$check] reported"
    else
      fail "$bench break $tag did not report [$check]"
    fi
  done
done

# faults that no input can cause, each planted in a copy of one file
# A copy of the file with the fault stands in for the broken input. The text
# to replace is matched literally and must be found.
plant() {
  local tag=$1 file=$2 bench=$3 checks=$4
  local copy=$out/fault_$tag/$(basename "$file")
  mkdir -p "$out/fault_$tag"
  PATTERN=$5 REPLACEMENT=$6 perl -pe 's/\Q$ENV{PATTERN}\E/$ENV{REPLACEMENT}/' "$file" > "$copy"
  if cmp -s "$copy" "$file"; then
    fail "fault pattern of $tag not found in $file"
    return
  fi
  local sources=${files[$bench]//$file/$copy}
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module "$bench" \
      -Mdir "$out/fault_$tag/obj" $sources > "$out/fault_$tag/build.log" 2>&1; then
    fail "verilator build of fault $tag"
    return
  fi
  timeout 900 "$out/fault_$tag/obj/V$bench" > "$out/fault_$tag/run.log" 2>&1
  IFS=, read -ra wanted <<< "$checks"
  for check in "${wanted[@]}"; do
    if grep -q "^ERROR \[$check\]" "$out/fault_$tag/run.log"; then
      echo "$bench fault $tag: [$check] reported"
    else
      fail "$bench fault $tag did not report [$check]"
    fi
  done
}

plant cap_rogue rtl/port/egress_cap.sv tb_egress_cap grant \
  'choice = pick(req_cont, above_cont);' "choice = pick(req_cont | 5'b00001, above_cont);"
plant cap_reset rtl/port/egress_cap.sv tb_egress_cap reset,level \
  'level       <= RESET_LEVEL;' "level       <= '0;"
plant cap_charge rtl/port/egress_cap.sv tb_egress_cap level,rate \
  'pending || level_low ?' 'level_low ?'
plant cap_ceiling rtl/port/egress_cap.sv tb_egress_cap level,rate \
  "LEVEL_W'(3);" "LEVEL_W'(0);"
plant cap_priority rtl/port/egress_cap.sv tb_egress_cap priority \
  "if (req_first != '0) begin" "if (req_first != '0 && req_cont == '0) begin"
plant cap_echo rtl/port/egress_cap.sv tb_egress_cap echo \
  'one.slot  = choice_first ? slot_first[p] : slot_cont[p];' \
  'one.slot  = choice_first ? slot_cont[p] : slot_first[p];'
plant beat_unheld rtl/port/port_rx_core.sv tb_port_rx request \
  'end else if (req_valid && req_ready) begin' 'end else if (req_valid) begin'
plant beat_overwritten rtl/port/port_rx_core.sv tb_port_rx request \
  'entry_ready = !req_valid || req_last;' 'entry_ready = !req_valid || req_ready;'
plant slot_busy rtl/port/port_tx.sv tb_port_tx "core reset" \
  "(queued_slot & ~slot_empty) == '0;" "1'b1;"
plant granted_cancel rtl/port/port_tx.sv tb_port_tx race \
  'cancel_pending && offer_quiet &&' 'cancel_pending &&'
plant preamble_error rtl/port/rgmii_rx.sv tb_port_rx request,feed \
  'else if (state != FRAME && !rx_dv)' 'else if (state != FRAME)'
plant late_raise rtl/port/rgmii_rx.sv tb_port_rx lead \
  'take && select.check_push && address_match' 'take && select.count && address_match'
plant raise_stage rtl/port/port_rx.sv tb_port_rx lead \
  '.DEPTH_LOG2(2)) u_xfifo_raise (' ".DEPTH_LOG2(2), .RAM(1'b1)) u_xfifo_raise ("
plant no_withdraw rtl/port/port_rx_core.sv tb_port_rx stale \
  'assign withdraw  = crossing_reset && &beats_held;' "assign withdraw  = 1'b0;"
plant release_unshadowed rtl/port/rgmii_port.sv tb_port_rx release \
  " && raise_age == 5'(RELEASE_SHADOW);" ';'
plant release_unchecked rtl/port/rgmii_port.sv tb_port_rx release \
  '.w_valid (release_valid && !request_pending),' '.w_valid (release_valid),'
plant guard rtl/port/port_tx.sv tb_port_tx guard \
  'length_ok ? SLOT_READY : SLOT_REJECTED' 'SLOT_READY'
plant first_session rtl/port/port_tx.sv tb_port_tx hold \
  '(first_started && first_started_hold[e])' 'first_started'
plant first_every rtl/port/port_tx.sv tb_port_tx hold \
  '(first_started && first_started_hold[e])' '(first_started && hold_session[e] == slot_session[mac_slot])'
plant first_oldest rtl/port/port_tx.sv tb_port_tx hold \
  "start_oldest[e] = start_holds[e] && (hold_before[e] & start_holds) == '0;" 'start_oldest[e] = start_holds[e];'
plant first_order rtl/port/port_tx.sv tb_port_tx order \
  "first_waiting[s] && (first_behind[s] & first_waiting) == '0 && time_ok[s];" 'first_waiting[s] && time_ok[s];'
plant cont_order rtl/port/port_tx.sv tb_port_tx order \
  "cont_ready[s] = cont_eligible[s] && (cont_behind[s] & cont_eligible) == '0;" 'cont_ready[s] = cont_eligible[s];'
plant own_session rtl/port/port_tx.sv tb_port_tx hold \
  '!hold_fits[s * HOLDS + e] || hold_same[s * HOLDS + e]' '!hold_fits[s * HOLDS + e]'
plant failed_request rtl/port/port_tx.sv tb_port_tx hold \
  '(fail_now && !newest_overflow && hold_newest == 2'"'"'(e) && fail_match[e])' "1'b0"
plant overflow_fail rtl/port/port_tx.sv tb_port_tx hold \
  'fail_now && !newest_overflow && hold_newest' 'fail_now && hold_newest'
plant hold_wall rtl/port/port_tx.sv tb_port_tx hold \
  'hold_counting <= !(mac_first && mac_busy) && !(cap_negative && first_asking);' "hold_counting <= 1'b1;"
plant hold_cap_ignored rtl/port/port_tx.sv tb_port_tx hold \
  'hold_counting <= !(mac_first && mac_busy) && !(cap_negative && first_asking);' 'hold_counting <= !(mac_first && mac_busy);'
plant hold_not_behind rtl/port/port_tx.sv tb_port_tx hold \
  'hold_behind[e]  <= mac_busy;' "hold_behind[e]  <= 1'b0;"
plant hold_need rtl/port/port_tx.sv tb_port_tx hold \
  '{1'"'"'b0, hold_left[e]} > slot_hold_need[s]' "{1'b0, hold_left[e]} + 12'd200 > slot_hold_need[s]"

if [ $failures -ne 0 ]; then
  echo "$failures failures"
  exit 1
fi
echo "all port checks passed"
