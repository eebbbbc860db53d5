#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${PLATFORM_BUILD:-$root/build/platform}/unit
mkdir -p "$out"
cd "$root"

status=0

# bench FORM [ORIGINAL COPY]: one run of a bench, with a source replaced
bench() {
  local bench=$1 form=$2 original=${3:-} copy=${4:-}
  local name files log
  name=$(basename "$bench" .sv)_$form${copy:+_$(basename "$copy" .sv)}
  files=$(sed -n 's|^// files: ||p' "$bench")
  [ "$form" = fpga ] && files="${files//lib\/asic\//lib\/fpga\/} lib/fpga/sim/DCCA.v"
  [ -n "$original" ] && files=${files//$original/$copy}
  log=$out/$name.log
  iverilog -g2012 -s "$(basename "$bench" .sv)" -o "$out/$name.vvp" $files "$bench" > "$log" 2>&1 &&
    timeout 300 vvp -n "$out/$name.vvp" >> "$log" 2>&1
  grep -q '^PASS$' "$log" && ! grep -q '^ERROR' "$log"
}

# bench_verilator BENCH [ORIGINAL COPY]: the same run built by Verilator
bench_verilator() {
  local bench=$1 original=${2:-} copy=${3:-}
  local top name files log
  top=$(basename "$bench" .sv)
  name=${top}_verilator${copy:+_$(basename "$copy" .sv)}
  files=$(sed -n 's|^// files: ||p' "$bench")
  [ -n "$original" ] && files=${files//$original/$copy}
  log=$out/$name.log
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
    -Mdir "$out/$name" lib/fpga/sim/models.vlt $files "$bench" > "$log" 2>&1 &&
    timeout 300 "$out/$name/V$top" >> "$log" 2>&1
  grep -q '^PASS$' "$log" && ! grep -q '^ERROR' "$log"
}

# every form and simulator of a bench
bench_forms() {
  local bench=$1 forms failed=0
  forms=$(sed -n 's|^// forms: ||p' "$bench")
  for form in ${forms:-asic}; do
    bench "$bench" "$form" "${2:-}" "${3:-}" || failed=1
  done
  if grep -q '^// simulators: .*verilator' "$bench"; then
    bench_verilator "$bench" "${2:-}" "${3:-}" || failed=1
  fi
  return $failed
}

# cdc_fifo over both storage forms and three clock ratios
fifo_suite() {
  local tag=$1 source=$2 failed=0 name
  for ram in 0 1; do
    for clocks in "3650 6550" "6550 3650" "4000 4017"; do
      set -- $clocks
      name=cdc_fifo_${tag}_ram${ram}_$1_$2
      iverilog -g2012 -P cdc_fifo_tb.RAM=$ram -s cdc_fifo_tb -o "$out/$name.vvp" \
        lib/asic/*.sv "$source" tb/unit/platform/cdc_fifo_tb.sv > "$out/$name.log" 2>&1 &&
        timeout 300 vvp -n "$out/$name.vvp" +whalf=$1 +rhalf=$2 >> "$out/$name.log" 2>&1
      grep -q '^PASS$' "$out/$name.log" && ! grep -q '^ERROR' "$out/$name.log" || failed=1
    done
  done
  return $failed
}

# clock_gate_tb on both forms, in Icarus and in Verilator from four random initial states [ORIGINAL COPY]
# Every run must pass its own checks and log exactly what the chip form logs in Icarus. With a source
# replaced, the suite stops at the first run that fails.
gate_suite() {
  local original=${1:-} copy=${2:-} failed=0
  local bench=tb/unit/platform/clock_gate_tb.sv tag=${2:+_$(basename "${2:-}" .sv)} files name run
  local reference=$out/clock_gate_tb_asic_icarus.trace

  # judge NAME: the run's own checks and its log against the reference
  judge() {
    if grep -q '^PASS$' "$out/$1.log" && ! grep -q '^ERROR' "$out/$1.log" &&
       [ -s "$reference" ] && cmp -s "$reference" "$out/$1.trace"; then
      return 0
    fi
    echo "$1: FAIL" >> "$out/$1.log"
    return 1
  }

  for form in asic fpga; do
    files=$(sed -n 's|^// files: ||p' "$bench")
    [ "$form" = fpga ] && files="${files//lib\/asic\//lib\/fpga\/} lib/fpga/sim/DCCA.v"
    [ -n "$original" ] && files=${files//$original/$copy}
    name=clock_gate_tb_${form}_icarus$tag
    rm -f "$out/$name.trace"
    iverilog -g2012 -s clock_gate_tb -o "$out/$name.vvp" $files "$bench" > "$out/$name.log" 2>&1 &&
      timeout 300 vvp -n "$out/$name.vvp" +form=$form +trace="$out/$name.trace" >> "$out/$name.log" 2>&1
    judge "$name" || { failed=1; [ -n "$copy" ] && return 1; }
    name=clock_gate_tb_${form}_verilator$tag
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module clock_gate_tb \
      -Mdir "$out/$name" lib/fpga/sim/models.vlt $files "$bench" > "$out/$name.log" 2>&1 || failed=1
    for seed in 1 2 3 4; do
      run=${name}_seed$seed
      rm -f "$out/$run.trace"
      timeout 300 "$out/$name/Vclock_gate_tb" +verilator+rand+reset+2 +verilator+seed+$seed +form=$form \
        +trace="$out/$run.trace" > "$out/$run.log" 2>&1
      judge "$run" || { failed=1; [ -n "$copy" ] && return 1; }
    done
  done
  return $failed
}

# design under test
if fifo_suite good rtl/common/cdc_fifo.sv; then
  echo "cdc_fifo_tb: pass"
else
  echo "cdc_fifo_tb: FAIL (logs in $out)"
  status=1
fi

if gate_suite; then
  echo "clock_gate_tb: pass"
else
  echo "clock_gate_tb: FAIL (logs in $out)"
  status=1
fi

for file in tb/unit/platform/*_tb.sv; do
  [ "$file" = tb/unit/platform/cdc_fifo_tb.sv ] && continue
  [ "$file" = tb/unit/platform/clock_gate_tb.sv ] && continue
  if bench_forms "$file"; then
    echo "$(basename "$file" .sv): pass"
  else
    echo "$(basename "$file" .sv): FAIL (logs in $out)"
    status=1
  fi
done

# planted faults: tag, source, bench, text, replacement
plant() {
  local tag=$1 source=$2 target=$3 from=$4 to=$5
  local copy=$out/fault_$tag.${source##*.}
  sed "s/$from/$to/" "$source" > "$copy"
  if cmp -s "$copy" "$source"; then
    echo "fault $tag: pattern not found"
    status=1
    return
  fi
  if [ "$target" = cdc_fifo_tb ]; then
    fifo_suite "$tag" "$copy" && { echo "fault $tag: NOT detected"; status=1; return; }
  elif [ "$target" = clock_gate_tb ]; then
    gate_suite "$source" "$copy" && { echo "fault $tag: NOT detected"; status=1; return; }
  else
    bench_forms "tb/unit/platform/$target.sv" "$source" "$copy" && { echo "fault $tag: NOT detected"; status=1; return; }
  fi
  echo "fault $tag: detected"
}

plant own_reset_only rtl/common/cdc_fifo.sv cdc_fifo_tb 'assign joint_arst_n = wrst_n \&\& rrst_n;' 'assign joint_arst_n = wrst_n;'
plant read_overrun rtl/common/cdc_fifo.sv cdc_fifo_tb '(!out_valid || r_ready)' '1'"'"'b1'
plant full_late rtl/common/cdc_fifo.sv cdc_fifo_tb 'assign w_ready     = w_rst_n \&\& !full;' 'assign w_ready     = w_rst_n;'
plant full_stale rtl/common/cdc_fifo.sv cdc_fifo_tb 'assign full_next = (write ? w_gray_ahead : w_gray) ==' 'assign full_next = w_gray =='
plant empty_stale rtl/common/cdc_fifo.sv cdc_fifo_tb 'empty <= r_gray_next ==' 'empty <= r_gray =='
plant usb_loss_early rtl/common/clock_reset.sv clock_reset_tb 'USB_LOSS_CYCLES    = 100' 'USB_LOSS_CYCLES    = 10'
plant sram_with_core rtl/common/clock_reset.sv clock_reset_tb '!pll_a_ready || held\[1\]' '!pll_a_ready || held[0]'
plant commit_lost rtl/host/reg_bank.sv host_unit_tb 'if (!writing || addr != ADDR_SESS_COMMIT || !commit_busy)' 'if (1'"'"'b1)'
plant pop_unphased rtl/host/usb_bridge.sv host_unit_tb 'assign cmd_pop = cmd_ready \&\& hk_enable;' 'assign cmd_pop = cmd_ready;'
plant write_count_late rtl/host/usb_bridge.sv host_unit_tb 'assign write_strobe = bus_state == BUS_WRITE;' 'assign write_strobe = bus_state == BUS_WRITE_CHECK;'
plant bank_keep rtl/host/counter_bank.sv host_unit_tb "{1'b0, count_now} - {1'b0, last_count}" "{1'b0, count_now}"
plant bank_no_clear rtl/host/counter_bank.sv host_unit_tb "clear_one ? '0 : stored" "stored"
plant bank_late_carry rtl/host/counter_bank.sv counter_bank_tb "late_held <= carry;" "late_held <= 1'b0;"
plant mac_index rtl/host/reg_bank.sv host_unit_tb "assign mac_port = 3'(addr\[7:3\] - 5'd4);" "assign mac_port = addr[5:3];"
plant fine_phase lib/fpga/sim/EHXPLLL.v pll_model_tb '(fphase - CLKOP_FPHASE) \/ 8.0' '(fphase - CLKOP_FPHASE) \/ 4.0'
plant delay_direction lib/fpga/sim/DELAYF.v delay_model_tb 'if (!DIRECTION \&\& steps < MAX_STEPS)' 'if (DIRECTION \&\& steps < MAX_STEPS)'
plant ddr_pairing lib/fpga/sim/IDDRX1F.v ddr_cells_tb 'Q1 <= fall_capture;' 'Q1 <= D;'
plant shift_ungated rtl/host/mdio_master.sv clock_gate_tb 'end else if (hk_enable \&\& shift_enable) begin' 'end else if (hk_enable) begin'
plant setup_ungated rtl/host/trace_capture.sv clock_gate_tb 'end else if (hk_enable \&\& setup_enable)' 'end else if (hk_enable)'
plant capture_shut_in_reset rtl/host/trace_capture.sv clock_gate_tb 'running || arm_pulse || !rst_n;' 'running || arm_pulse;'
plant latch_open_high lib/asic/clock_gate.sv clock_gate_tb 'if (!clk)' 'if (clk)'
plant gate_late lib/asic/clock_gate.sv clock_gate_tb 'assign gated_clk = clk \&\& enable_latched;' 'always @(clk or enable_latched) gated_clk <= clk \&\& enable_latched;'

exit $status
