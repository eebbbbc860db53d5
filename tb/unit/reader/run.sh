#!/usr/bin/env bash
# Lints the reader units and the trace capture, runs their testbenches in Icarus
# and Verilator, and shows that every check fails on a deliberately broken input.
# Usage: tb/unit/reader/run.sh [build directory]
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/reader/unit}
mkdir -p "$out"
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

pkg=rtl/retx_pkg.sv
cells="lib/asic/sram_2p.sv"
reader="$pkg $cells rtl/reader/range_reader.sv"
crossbar="$pkg rtl/reader/tx_crossbar.sv"
trace="$cells lib/asic/clock_gate.sv rtl/host/trace_capture.sv"

# lint
# The package's unused parameters are reported against the package itself and
# are left out, together with Verilator's closing count. Every other warning fails.
lint() {
  local top=$1
  shift
  verilator --lint-only -Wall --top-module "$top" "$@" > "$out/lint_$top.log" 2>&1
  if grep -E '^%(Warning|Error)' "$out/lint_$top.log" | grep -v -e "$pkg" -e 'Exiting due to' | grep -q .; then
    fail "verilator lint of $top"
    grep -E '^%(Warning|Error)' "$out/lint_$top.log" | grep -v -e "$pkg" -e 'Exiting due to'
  fi
  if grep -q '^%Error' "$out/lint_$top.log" && ! grep -q '^%Warning' "$out/lint_$top.log"; then
    fail "verilator lint of $top stopped"
  fi
  if ! yosys -q -p "read_slang $* --top $top; hierarchy -check -top $top" > "$out/slang_$top.log" 2>&1; then
    fail "yosys read_slang of $top"
    tail -5 "$out/slang_$top.log"
  fi
  if ! iverilog -g2012 -o "$out/lint_$top.vvp" "$@" > "$out/iverilog_$top.log" 2>&1; then
    fail "iverilog of $top"
    tail -5 "$out/iverilog_$top.log"
  fi
}

lint range_reader $reader
lint tx_crossbar $crossbar
lint trace_capture $trace

# testbench builds
build_icarus() {
  local name=$1
  shift
  iverilog -g2012 -o "$out/$name.vvp" "$@" > "$out/build_icarus_$name.log" 2>&1 || fail "icarus build of $name"
}

build_verilator() {
  local name=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module "$name" \
    -Mdir "$out/obj_$name" "$@" > "$out/build_verilator_$name.log" 2>&1 || fail "verilator build of $name"
}

build_icarus range_reader_tb $reader tb/unit/reader/range_reader_tb.sv
build_icarus tx_crossbar_tb $crossbar tb/unit/reader/tx_crossbar_tb.sv
build_icarus trace_capture_tb $trace tb/unit/reader/trace_capture_tb.sv
build_verilator range_reader_tb $reader tb/unit/reader/range_reader_tb.sv
build_verilator tx_crossbar_tb $crossbar tb/unit/reader/tx_crossbar_tb.sv
build_verilator trace_capture_tb $trace tb/unit/reader/trace_capture_tb.sv

# a run passes only with exit status 0 and a PASS line
run_pass() {
  local log=$1
  shift
  if "$@" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "pass $(basename "$log" .log)"
  else
    fail "$(basename "$log" .log)"
    grep -m5 ERROR "$log"
  fi
}

# a broken run must stop with an error from the named check
run_break() {
  local log=$1 check=$2
  shift 2
  if "$@" > "$log" 2>&1; then
    fail "$(basename "$log" .log) passed on a broken input"
  elif grep -q "^ERROR $check:" "$log"; then
    echo "caught $(basename "$log" .log) by $check"
  else
    fail "$(basename "$log" .log) did not fail in check $check"
    grep -m3 ERROR "$log"
  fi
}

icarus() {
  vvp -n "$out/$1.vvp" "${@:2}"
}

verilated() {
  "$out/obj_$1/V$1" "${@:2}"
}

for seed in 1 2; do
  run_pass "$out/icarus_reader_$seed.log" icarus range_reader_tb +seed=$seed +jobs=300
done
for seed in 1 2 3 4 5 6; do
  run_pass "$out/verilator_reader_$seed.log" verilated range_reader_tb +seed=$seed +jobs=4000
done
run_pass "$out/verilator_reader_ideal.log" verilated range_reader_tb +ideal=1 +jobs=400
run_pass "$out/verilator_reader_slow_slots.log" verilated range_reader_tb +seed=7 +slot_ready=25 +jobs=1000
run_pass "$out/verilator_reader_speed.log" verilated range_reader_tb +ideal=1 +speed=1
grep '^speed' "$out/verilator_reader_speed.log"
run_pass "$out/icarus_reader_early.log" icarus range_reader_tb +early=1
grep '^early' "$out/icarus_reader_early.log"
run_pass "$out/icarus_crossbar.log" icarus tx_crossbar_tb
run_pass "$out/verilator_crossbar.log" verilated tx_crossbar_tb +seed=7
run_pass "$out/icarus_trace_phase.log" icarus trace_capture_tb
run_pass "$out/verilator_trace_divided.log" verilated trace_capture_tb +divided=1

# broken inputs
for pair in data:frame_bytes size:frame_length last:done_result session:done_identity slot:slot first:first \
            bank:bank retire:tag outstanding:outstanding stall:timeout nocover:coverage latency:latency \
            late:late_write reset:reset_ready budget:first cut:cut check:done_result withdraw:read_hold; do
  run_break "$out/break_reader_${pair%%:*}.log" "${pair##*:}" verilated range_reader_tb +break=${pair%%:*} +jobs=300
done

# Faults planted in copies of the reader. Each replaces one whole line, which
# must occur exactly once, and the copy must then fail in the named check.
plant() {
  local name=$1 check=$2 from=$3 to=$4
  shift 4
  local copy="$out/fault_$name"
  mkdir -p "$copy"
  if [ "$(grep -cxF -- "$from" rtl/reader/range_reader.sv)" != 1 ]; then
    fail "fault $name: its line is not in the reader exactly once"
    return
  fi
  FROM=$from TO=$to perl -pe 's/^\Q$ENV{FROM}\E$/$ENV{TO}/' rtl/reader/range_reader.sv > "$copy/range_reader.sv"
  if cmp -s rtl/reader/range_reader.sv "$copy/range_reader.sv"; then
    fail "fault $name was not planted"
    return
  fi
  if ! iverilog -g2012 -o "$copy/tb.vvp" $pkg $cells "$copy/range_reader.sv" tb/unit/reader/range_reader_tb.sv \
       > "$copy/build.log" 2>&1; then
    fail "icarus build of fault $name"
    return
  fi
  run_break "$out/fault_reader_$name.log" "$check" vvp -n "$copy/tb.vvp" +jobs=300 "$@"
}

plant header_write header_write '  assign frame_write  = |frame_word[WORD_W-1:3];' \
      '  assign frame_write  = frame_word >= WORD_W'"'"'(7);'
plant reason reason '              result_reason <= REASON_NONE;' ''
plant count count '    done.count      = result_count;' '    done.count      = 16'"'"'(record_count);'
plant bytes bytes '    done.bytes      = result_bytes;' "    done.bytes      = '0;"
plant tail tail '          if (frame_word == WORD_W'"'"'(7))' '          if (frame_word == WORD_W'"'"'(8))'
plant urgent urgent '    result_urgent <= job_q.first && !over_budget;' '    result_urgent <= job_q.first;'
plant cut_ignored cut '  assign cut_now = streaming && job_q.first && over_budget;' "  assign cut_now = 1'b0;"
plant cut_short bytes '          result_bytes  <= next_start - POS_W'"'"'(first_offset);' \
      '          result_bytes  <= record_start - POS_W'"'"'(first_offset);'
plant cut_counted counters \
      "      counter_steps[0] <= COUNTER_STEP_W'(finished && !result_status && !result_cut);" \
      "      counter_steps[0] <= COUNTER_STEP_W'(finished && !result_status);"
plant first_budget first \
      '      rd_first <= job.first && !below(16'"'"'(job.budget), 16'"'"'(FRAME_HDR_BYTES + RESP_HDR_BYTES + WIRE_EXTRA));' \
      '      rd_first <= job.first;'
plant read_hold read_hold '    assign rd_valid[b]      = issue_allowed[b] || read_held[b];' \
      '    assign rd_valid[b]      = issue_allowed[b];'
plant queue_depth latency "  assign out_space = out_count != 2'd3;" "  assign out_space = !out_count[1];" +ideal=1 +jobs=400
plant next_seq done_stable '    if (done_now)' '    if (done_now || done_valid)'
plant hold done_stable '          if (done_ready) begin' '          if (1'"'"'b1) begin'
plant lead read_lead \
      '    assign issue_allowed[b] = streaming && (index < issue_limit) && (index < lead_limit)' \
      '    assign issue_allowed[b] = streaming && (index < issue_limit)'
plant count_lead read_lead \
      "  assign spare_words  = (least_words >= 10'(LEAD + 3)) || (rd_first && records_left != 8'd1) ? WORD_W'(LEAD)" \
      "  assign spare_words  = (least_words >= 10'(LEAD + 3)) || rd_first ? WORD_W'(LEAD)"
plant short_lead latency '  localparam int LEAD      = 16;' '  localparam int LEAD      = 4;' +ideal=1 +speed=1
plant drain done_stable \
      "  assign done_now = (state == S_FINISH) && (!check_needed || check_answered) && (out_count == 2'd0);" \
      "  assign done_now = (state == S_FINISH) && (!check_needed || check_answered);" +slot_ready=10

for pair in write:port_write mac:port_write valid:port_valid grant:grant fair:fairness priority:priority reset:reset_grant \
            silent:coverage conserve:conserving; do
  run_break "$out/break_crossbar_${pair%%:*}.log" "${pair##*:}" verilated tx_crossbar_tb +break=${pair%%:*}
done

# Faults planted in copies of the crossbar, in the same way.
plant_crossbar() {
  local name=$1 check=$2 from=$3 to=$4
  local copy="$out/fault_crossbar_$name"
  mkdir -p "$copy"
  if [ "$(grep -cxF -- "$from" rtl/reader/tx_crossbar.sv)" != 1 ]; then
    fail "crossbar fault $name: its line is not in the crossbar exactly once"
    return
  fi
  FROM=$from TO=$to perl -pe 's/^\Q$ENV{FROM}\E$/$ENV{TO}/' rtl/reader/tx_crossbar.sv > "$copy/tx_crossbar.sv"
  if cmp -s rtl/reader/tx_crossbar.sv "$copy/tx_crossbar.sv"; then
    fail "crossbar fault $name was not planted"
    return
  fi
  if ! iverilog -g2012 -o "$copy/tb.vvp" $pkg "$copy/tx_crossbar.sv" tb/unit/reader/tx_crossbar_tb.sv \
       > "$copy/build.log" 2>&1; then
    fail "icarus build of crossbar fault $name"
    return
  fi
  run_break "$out/fault_crossbar_$name.log" "$check" vvp -n "$copy/tb.vvp"
}

plant_crossbar second_ignored conserving \
      '      assign request[r] = alive && (txw_ready[r] ? txw_more[r] && txw_more_select[r][p]' \
      "      assign request[r] = alive && (txw_ready[r] ? 1'b0"
plant_crossbar grant_unmasked grant \
      '      assign request[r] = alive && (txw_ready[r] ? txw_more[r] && txw_more_select[r][p]' \
      "      assign request[r] = alive && (1'b0 ? txw_more[r] && txw_more_select[r][p]"
plant_crossbar capture_early port_write '        if (grant_pair[k])' '        if (pair[k])'
for pair in data:entry count:entries trigger:trigger_entry status:status stream:finish reset:reset_state; do
  run_break "$out/break_trace_${pair%%:*}.log" "${pair##*:}" verilated trace_capture_tb +break=${pair%%:*}
done

if [ "$failures" -ne 0 ]; then
  echo "$failures failures"
  exit 1
fi
echo "all reader unit checks passed"
