#!/usr/bin/env bash
# usage: tb/unit/header/run.sh [build directory]
# SEEDS="1 2 ..." picks the Verilator seeds and CYCLES their length.
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/header/unit}
mkdir -p "$out"
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

for tool in verilator iverilog vvp yosys timeout; do
  command -v "$tool" > /dev/null || fail "tool $tool not found"
done

pkg=rtl/retx_pkg.sv
cells=lib/asic/sram_2p.sv
unit=rtl/reader/header_writer.sv
bench=tb/unit/header/header_writer_tb.sv
for file in $pkg $cells $unit $bench; do
  [ -f "$file" ] || fail "file $file missing"
done
if [ "$failures" -ne 0 ]; then
  echo "$failures failures"
  exit 1
fi

# lint
# Warnings against the package's unused parameters are left out, every other one fails.
verilator --lint-only -Wall --top-module header_writer $pkg $cells $unit > "$out/lint.log" 2>&1
lint_status=$?
if grep -E '^%(Warning|Error)' "$out/lint.log" | grep -v -e "$pkg" -e 'Exiting due to' | grep -q .; then
  fail "verilator lint"
  grep -E '^%(Warning|Error)' "$out/lint.log" | grep -v -e "$pkg" -e 'Exiting due to'
elif [ "$lint_status" -ne 0 ] && ! grep -q '^%Warning' "$out/lint.log"; then
  fail "verilator lint stopped"
fi
if ! yosys -q -p "read_slang $pkg $cells $unit --top header_writer; hierarchy -check -top header_writer" \
     > "$out/slang.log" 2>&1; then
  fail "yosys read_slang"
  tail -5 "$out/slang.log"
fi

# testbench builds
build_icarus() {
  local vvp=$1
  shift
  iverilog -g2012 -s header_writer_tb -o "$vvp" "$@" > "$vvp.log" 2>&1 || fail "icarus build $(basename "$vvp")"
}

build_verilator() {
  local dir=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module header_writer_tb \
    -Mdir "$dir" "$@" > "$dir.log" 2>&1 || fail "verilator build $(basename "$dir")"
}

build_icarus "$out/icarus.vvp" $pkg $cells $unit $bench
build_verilator "$out/verilator" $pkg $cells $unit $bench

# a run passes only with exit status 0, a PASS line and no ERROR line
run_pass() {
  local log=$1
  shift
  if timeout 900 "$@" > "$log" 2>&1 && grep -q '^PASS' "$log" && ! grep -q '^ERROR' "$log"; then
    echo "pass $(basename "$log" .log): $(grep -m1 '^saturated' "$log")"
  else
    fail "$(basename "$log" .log)"
    grep -m5 '^ERROR' "$log"
  fi
}

# a broken run must stop with an error from the named check
run_break() {
  local log=$1 check=$2
  shift 2
  if timeout 900 "$@" > "$log" 2>&1; then
    fail "$(basename "$log" .log) passed on a broken input"
  elif grep -q "^ERROR $check:" "$log"; then
    echo "caught $(basename "$log" .log) by $check"
  else
    fail "$(basename "$log" .log) did not fail in check $check"
    grep -m3 '^ERROR' "$log"
  fi
}

cycles=${CYCLES:-400000}
run_pass "$out/icarus_1.log" vvp -n "$out/icarus.vvp" +seed=1 +cycles=25000
for seed in ${SEEDS:-1 2 3 4 5}; do
  run_pass "$out/verilator_$seed.log" "$out/verilator/Vheader_writer_tb" +seed=$seed +cycles=$cycles
done

# broken inputs
for pair in reset:reset_offer checksum:header_word server_ip:header_word server_udp:header_word job:header_word \
            target:target first:priority_flag twice:word_twice done:header_done take_hidden:header_done \
            latency:done_latency take:session_take invert:priority class:fairness throughput:throughput \
            stall:stall coverage:coverage queue:queue; do
  run_break "$out/break_${pair%%:*}.log" "${pair##*:}" "$out/verilator/Vheader_writer_tb" +break=${pair%%:*} \
    +cycles=100000
done
run_break "$out/break_unknown.log" unknown vvp -n "$out/icarus.vvp" +break=unknown +cycles=3000

# planted faults: name|pattern|replacement (sed with # as delimiter, every match replaced)
faults=(
  "checksum_term|3'd3:    checksum_term = entry.reply_ip\\[15:0\\];|3'd3:    checksum_term = entry.reply_ip[31:16];"
  "done_early|offer_in.last   = word_last;|offer_in.last   = word == 3'd7;"
  "urgent_ignored|assign class_candidates  = urgent_any ? urgent_candidates : candidates;|assign class_candidates  = candidates;"
  "ip_at_write|entry.server_ip|cfg.server_ip"
  "udp_at_load|if (head_next.word == 3'd4)|if (1'b0)"
  "fixed_order|assign after  = class_candidates \\& (~READERS'(1) << last);|assign after  = '0;"
  "done_kept|header_done <= (header_done \\& ~result_taken)|header_done <= header_done"
  "first_from_job|assign txw_first = 1'b1;|assign txw_first = entry.first;"
  "reset_pending|entry_valid <= 1'b0;\\n    else if (take)|entry_valid <= 1'b1;\\n    else if (take)"
  "pop_ignored|assign load_word  = entry_valid \\&\\& (!queue_count\\[1\\] .. pop);|assign load_word  = entry_valid \\&\\& !queue_count[1];"
  "second_select|assign txw_more_select = queue\\[1\\].select;|assign txw_more_select = queue[0].select;"
  "cut_written|result_valid \\& ~header_done \\& ~busy \\& ~cut;|result_valid \\& ~header_done \\& ~busy;"
  "cut_unmarked|(result_valid \\& cut \\& ~result_taken)|'0"
)

if [ "${#faults[@]}" -eq 0 ]; then
  fail "no planted faults"
fi
for row in "${faults[@]}"; do
  IFS='|' read -r name from to <<< "$row"
  dir=$out/fault_$name
  mkdir -p "$dir"
  cp $unit "$dir/header_writer.sv"
  sed -i -z "s#$from#$to#g" "$dir/header_writer.sv"
  if cmp -s $unit "$dir/header_writer.sv"; then
    fail "fault $name: pattern not found"
    continue
  fi
  build_verilator "$dir/obj" $pkg $cells "$dir/header_writer.sv" $bench
  if [ ! -x "$dir/obj/Vheader_writer_tb" ]; then
    continue
  fi
  if timeout 900 "$dir/obj/Vheader_writer_tb" +seed=1 +cycles=100000 > "$dir/run.log" 2>&1 \
     && grep -q '^PASS' "$dir/run.log"; then
    fail "fault $name not caught"
  elif grep -q '^ERROR' "$dir/run.log"; then
    echo "caught fault $name: $(grep -m1 '^ERROR' "$dir/run.log" | cut -c1-110)"
  else
    fail "fault $name: run stopped without a check failing"
    tail -3 "$dir/run.log"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "$failures failures"
  exit 1
fi
echo "all header writer unit checks passed"
