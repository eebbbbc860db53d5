#!/bin/bash
# Runs the session engine testbench in Verilator and Icarus, then plants each fault of the table
# below in a copy of the design and checks that its test fails.
# usage: run.sh [verilator] [icarus] [faults]   (default: all three)
# FAULTS="name ..." limits the fault step to the named rows, TESTS="name ..." the two runs to the named cases.
# JOBS sets the parallel Verilator build jobs and Icarus runs (default 4).
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/session/unit}
mkdir -p "$out"
cd "$root"

steps=${*:-verilator icarus faults}
status=0
for step in $steps; do
  case $step in
    verilator|icarus|faults) ;;
    *) echo "run.sh: unknown step '$step' (steps: verilator icarus faults; OUT sets the build directory)" >&2; exit 2 ;;
  esac
done

design=(rtl/retx_pkg.sv lib/asic/sram_2p.sv rtl/session/session_pkg.sv rtl/session/request_parser.sv
        rtl/session/session_table.sv rtl/session/session_scheduler.sv rtl/session/rate_reciprocal.sv
        rtl/session/timing_wheel.sv rtl/session/pacer.sv rtl/session/session_engine.sv)
bench=tb/unit/session/session_engine_tb.sv
tests=(single mixed first replace backtoback rxc txreset provision order firstpipe holds txgate txreplace txbuild rate
       orderreplace orderflight orderoverflow orderdiscard orderdrop ordertx orderrandom ordervoid ordercollide carry
       staleturn firstslot twoturns turnstress keptfirst firstcont keptdrop listcount keephanded moveport
       movedrop)
if [ -n "${TESTS:-}" ]; then
  read -ra tests <<< "$TESTS"
fi

build_verilator() {
  local dir=$1; shift
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb/unit/session \
    --top-module session_engine_tb -Mdir "$dir" -o tb "$@" "$bench" -j ${JOBS:-4} > "$dir.build.log" 2>&1
}

# a run passes only with its PASS line and no ERROR line
passed() {
  grep -q "^PASS $2\$" "$1" && ! grep -q '^ERROR' "$1"
}

if [[ " $steps " == *" verilator "* ]]; then
  if ! build_verilator "$out/verilator" "${design[@]}"; then
    echo "verilator: build FAILED (log in $out/verilator.build.log)"
    status=1
  else
    for name in "${tests[@]}"; do
      timeout 900 "$out/verilator/tb" +test=$name > "$out/verilator_$name.log" 2>&1
      if passed "$out/verilator_$name.log" $name; then
        echo "verilator $name: pass"
      else
        echo "verilator $name: FAIL (log in $out/verilator_$name.log)"
        status=1
      fi
    done
  fi
fi

# Icarus runs about a thousand cycles a second on this design, so the two longest cases run a
# shorter measurement window there (+short) and JOBS cases (default 4) run in parallel.
if [[ " $steps " == *" icarus "* ]]; then
  if ! iverilog -g2012 -Itb/unit/session -o "$out/icarus.vvp" -s session_engine_tb "${design[@]}" "$bench" \
       > "$out/icarus.build.log" 2>&1; then
    echo "icarus: build FAILED (log in $out/icarus.build.log)"
    status=1
  else
    pids=()
    for name in "${tests[@]}"; do
      while [ "$(jobs -rp | wc -l)" -ge "${JOBS:-4}" ]; do wait -n; done
      timeout 3600 vvp -n "$out/icarus.vvp" +test=$name +short > "$out/icarus_$name.log" 2>&1 &
      pids+=($!)
    done
    for pid in "${pids[@]}"; do wait "$pid"; done
    for name in "${tests[@]}"; do
      if passed "$out/icarus_$name.log" $name; then
        echo "icarus $name: pass"
      else
        echo "icarus $name: FAIL (log in $out/icarus_$name.log)"
        status=1
      fi
    done
  fi
fi

# planted faults: name~file~patterns~replacements~test that must fail~extra plusargs
# (several patterns of one file are separated by @@, sed uses # as its delimiter)
faults=(
  "early_handoff~rtl/session/pacer.sv~assign handoff_earliest = e5_base + TIME_W'(wait_us);~assign handoff_earliest = e5_base + TIME_W'(wait_us) - 1'b1;~single~"
  "port_ignores_earliest~~~~single~+ignore_earliest"
  "slow_refill~rtl/session/pacer.sv~refill_product  = rate_s3 \\* elapsed_s3;~refill_product  = (rate_s3 >> 1) * elapsed_s3;~single~"
  "due_ignored~rtl/session/pacer.sv~due_next             = covers(level_plus_allowance\\[31:8\\], due_bytes);@@guard_next           = covers(level_plus_allowance\\[31:8\\], need_s\\[5\\]);~due_next             = 1'b1;@@guard_next           = 1'b1;~mixed~"
  "first_behind~rtl/session/session_scheduler.sv~pick_first      = |first_candidates;~pick_first      = |first_candidates \\&\\& !(|cont_candidates);~first~"
  "stale_kept~rtl/session/session_engine.sv~result_stale   = result_slot_stale ||@@result.generation != flags_s6.generation \\&\\& !result_kept;~result_stale   = 1'b0 \\&\\& (result_slot_stale ||@@result.generation != flags_s6.generation \\&\\& !result_kept);~txbuild~"
  "no_cancel~rtl/session/session_engine.sv~cancel_next\\[drop_entry\\]     = 1'b1;~cancel_next[drop_entry]     = 1'b0;~replace~"
  "race_lost~rtl/session/session_engine.sv~event_state == SLOT_CANCEL)) begin~1'b0)) begin~replace~"
  "flag_bypass~rtl/session/session_table.sv~match_s5\\[0\\] = stage_valid\\[6\\] .*;~match_s5[0] = 1'b0;~backtoback~"
  "level_bypass~rtl/session/pacer.sv~level_match\\[distance - 1\\] <= valid.*;~level_match[distance - 1] <= 1'b0;~backtoback~"
  "time_bypass~rtl/session/pacer.sv~last_match\\[distance - 1\\] <= valid.*;~last_match[distance - 1] <= 1'b0;~backtoback~"
  "drop_ignored~rtl/session/session_engine.sv~if (port_named \\&\\& drop_mask\\[cfg_port\\[6\\] - 3'd1\\]) begin~if (1'b0) begin~rxc~"
  "no_rewind~rtl/session/session_engine.sv~recover_prior != SLOT_CANCEL) begin~1'b0) begin~txreset~"
  "size_bound~rtl/session/session_engine.sv~cfg.max_feed_payload + 11'd22~cfg.max_feed_payload + 11'd21~provision~"
  "budget_zero~rtl/session/session_engine.sv~job_next.budget     = s6.arg.first ? level_bytes_s6 : '0;~job_next.budget     = '0;~single~"
  "release_missing~rtl/session/session_engine.sv~hold_release\\[release_port\\]         <= 1'b1;~hold_release[release_port]         <= 1'b0;~holds~"
  "first_unpiped~rtl/session/session_engine.sv~slot_state\\[entry\\] == SLOT_READY \\&\\& !slot_handed\\[entry\\]);~slot_state[entry] == SLOT_READY || slot_state[entry] == SLOT_CANCEL);~firstpipe~"
  "handoff_in_recovery~rtl/session/session_engine.sv~txd_valid\\[port\\] = tx_up \\&\\& tx_serving \\&\\&~txd_valid[port] = tx_up \\&\\&~txgate~"
  "replaced_restored~rtl/session/session_engine.sv~if (recover_generation == flags_s6.generation \\&\\& !recover_stale~if (!recover_stale~txreplace~"
  "replaced_uncharged~rtl/session/session_engine.sv~uncharged = slot_prior\\[index\\] != SLOT_START \\&\\& slot_handed~uncharged = slot_prior[index] == SLOT_READY \\&\\& slot_handed~txreplace~"
  "entries_halved~rtl/session/request_parser.sv~used < 3'(ENTRIES)~used < 3'(ENTRIES) - 3'd2~rate~"
  "event_port~rtl/session/request_parser.sv~event_request.port       = grant_port + 3'd1;~event_request.port       = grant_port;~first~"
  "event_early~rtl/session/request_parser.sv~event_valid              = capture;~event_valid              = last_beat;~single~"
  "later_ignored~rtl/session/request_parser.sv~          port_later\\[port\\] = 1'b1;~          port_later[port] = 1'b0;~holds~"
  "stale_turn_kept~rtl/session/session_engine.sv~(slot_state\\[entry\\] == SLOT_BUILD \\&\\& !slot_stale\\[entry\\] ||~(slot_state[entry] == SLOT_BUILD ||~staleturn~"
  "cont_beside_first~rtl/session/session_engine.sv~(first_many\\[port\\] ? free_three : first_waiting\\[port\\] ? free_two : any_free);@@free_count > pipe_dispatches\\[port\\] + reserve;~any_free;@@free_count > pipe_dispatches[port];~firstslot~"
  "stale_build_kept~rtl/session/session_engine.sv~slot_generation\\[drop_entry\\] == flags_s6.generation) begin~1'b0) begin~txbuild~"
  "move_unlinked~rtl/session/session_scheduler.sv~if (work_valid \\&\\& work.remove \\&\\& !work_second) begin~if (work_valid \\&\\& work.remove \\&\\& !work_second \\&\\& !work.tail) begin~orderreplace~"
  "accept_unplaced~rtl/session/session_engine.sv~^            list_tail             = 1'b1;~            list_tail             = !flags_s6.in_flight;~orderflight~"
  "dispatch_kept~rtl/session/session_engine.sv~^              list_remove       = flags_s6.listed;~              list_remove       = 1'b0;~twoturns~"
  "one_turn~rtl/session/session_pkg.sv~FIRST_BUILDS  = 2;~FIRST_BUILDS  = 1;~twoturns~"
  "handoff_unordered~rtl/session/session_engine.sv~ \\&\\& !first_behind\\[port \\* SLOTS + int'(queue_slot\\[port \\* 4 + 2\\])\\];@@ \\&\\& !first_behind\\[port \\* SLOTS + int'(queue_slot\\[port \\* 4 + 3\\])\\];~;@@;~twoturns~"
  "relist_dropped~rtl/session/session_engine.sv~^          slot_relist_next\\[entry\\]         = 1'b1;~          slot_relist_next[entry]         = 1'b0;~turnstress~"
  "drop_kept~rtl/session/session_engine.sv~^            flags_next.listed     = 1'b0;~            flags_next.listed     = 1'b0; list_remove = 1'b0;~orderdrop~"
  "restore_tail~rtl/session/session_engine.sv~list_front        = 1'b1;~list_tail         = 1'b1;~ordertx~"
  "restore_by_index~rtl/session/session_engine.sv~          recover_younger\\[entry\\] = 1'b1;~          recover_younger[entry] = 1'b0;~ordertx~"
  "head_ready_kept~rtl/session/session_scheduler.sv~          head_ready\\[port\\] <= 1'b1;~          head_ready[port] <= head_ready[port];~orderoverflow~"
  "unlink_successor~rtl/session/session_scheduler.sv~        head_next\\[port\\] = work_after;~        head_next[port] = work_before;~orderrandom~"
  "void_ignored~rtl/session/session_engine.sv~!(s6.arg.first \\&\\& first_void\\[s6.arg.port\\])~1'b1~ordervoid~"
  "collision_ignored~rtl/session/session_scheduler.sv~next_collided <= next_we \\&\\& next_waddr == list_next_op.session;~next_collided <= 1'b0;~ordercollide~"
  "quiet_ignored~rtl/session/session_scheduler.sv~head_ready\\[port\\] \\&\\& list_quiet\\[port\\] \\&\\&~head_ready[port] \\&\\&~ordervoid~"
  "carry_result~rtl/session/session_engine.sv~next_delta_s6    = {1'b0, 16'(result.next_seq\\[15:0\\] - next_seq_s6\\[15:0\\])};~next_delta_s6    = 17'(result.next_seq[15:0] - next_seq_s6[15:0]);~carry~"
  "carry_result_signed~rtl/session/session_engine.sv~next_delta_s6    = {1'b0, 16'(result.next_seq\\[15:0\\] - next_seq_s6\\[15:0\\])};~next_delta_s6    = 17'(\$signed(16'(result.next_seq[15:0] - next_seq_s6[15:0])));~carry~"
  "carry_rewind~rtl/session/session_engine.sv~next_delta_s6         = -{1'b0, 16'(next_seq_s6\\[15:0\\] - slot_frame_low\\[s6.arg.entry\\])};~next_delta_s6         = -17'(next_seq_s6[15:0] - slot_frame_low[s6.arg.entry]);~carry~"
  "carry_rewind_signed~rtl/session/session_engine.sv~next_delta_s6         = -{1'b0, 16'(next_seq_s6\\[15:0\\] - slot_frame_low\\[s6.arg.entry\\])};~next_delta_s6         = -17'(\$signed(16'(next_seq_s6[15:0] - slot_frame_low[s6.arg.entry])));~carry~"
  "move_kept~rtl/session/session_engine.sv~s6.kind == OP_PROVISION \\&\\& provision_cfg.port == cfg_port\\[6\\];~s6.kind == OP_PROVISION;~moveport~"
  "kept_dropped~rtl/session/session_engine.sv~keep_first     = s6.kind == OP_ACCEPT || s6.kind == OP_PROVISION \\&\\& provision_cfg.port == cfg_port\\[6\\];~keep_first     = 1'b0;~keptfirst~"
  "kept_early~rtl/session/session_engine.sv~            keep_hit\\[drop_entry\\] = 1'b1;~            keep_hit[drop_entry] = 1'b1; flags_next.in_flight = 1'b0;~keptfirst~"
  "first_waits~rtl/session/session_scheduler.sv~cont_candidates\\[port\\]  = cont_open_q\\[port\\] \\&\\& any_cont\\[port\\];~cont_candidates[port]  = cont_open_q[port] \\&\\& any_cont[port] \\&\\& !first_flight[port];~firstcont~"
  "kept_ready_withdrawn~rtl/session/session_engine.sv~slot_state\\[drop_entry\\] == SLOT_READY)) begin~1'b0)) begin~keptfirst~"
  "list_count_pending~rtl/session/session_scheduler.sv~first_many\\[port\\]    = list_length\\[port\\] > (SESSION_W + 1)'(1);~first_many[port]    = list_length[port] > (SESSION_W + 1)'(1) || !list_quiet[port];~listcount~"
  "release_unseen~rtl/session/session_engine.sv~(job_reader_found || reader_release)~job_reader_found~firstcont~"
)

if [[ " $steps " == *" faults "* ]]; then
  for row in "${faults[@]}"; do
    IFS='~' read -r name file from to test extra <<< "$row"
    if [ -n "${FAULTS:-}" ] && [[ " $FAULTS " != *" $name "* ]]; then
      continue
    fi
    dir=$out/fault_$name
    mkdir -p "$dir"
    sources=()
    for source in "${design[@]}"; do
      if [ -n "$file" ] && [ "$source" = "$file" ]; then
        copy=$dir/$(basename "$source")
        cp "$source" "$copy"
        mapfile -t froms < <(printf '%s\n' "${from//@@/$'\n'}")
        mapfile -t tos < <(printf '%s\n' "${to//@@/$'\n'}")
        # every pattern of a row must change the copy, so a line that was rewritten is reported
        for index in "${!froms[@]}"; do
          cp "$copy" "$copy.before"
          sed -i "s#${froms[$index]}#${tos[$index]}#" "$copy"
          if cmp -s "$copy" "$copy.before"; then
            echo "fault $name: pattern $((index + 1)) not found in $file"
            status=1
            continue 3
          fi
        done
        rm -f "$copy.before"
        sources+=("$copy")
      else
        sources+=("$source")
      fi
    done
    if ! build_verilator "$dir/obj" "${sources[@]}"; then
      echo "fault $name: build FAILED (log in $dir/obj.build.log)"
      status=1
      continue
    fi
    timeout 900 "$dir/obj/tb" +test=$test $extra > "$dir/run.log" 2>&1
    if passed "$dir/run.log" $test; then
      echo "fault $name: NOT detected by $test"
      status=1
    else
      echo "fault $name: detected by $test ($(grep -m1 '^ERROR' "$dir/run.log" | cut -c1-100))"
    fi
  done
fi

exit $status
