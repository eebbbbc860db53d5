#!/bin/bash
# Compares the DP16KD model with sram_2p in the block RAM modes that synthesis uses (9, 18 and 36 bits,
# and 18 bits with the output register).
# usage: tb/unit/dp16kd/run.sh [BUILD_DIR]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$(mkdir -p "${1:-$root/build/unit/dp16kd}" && cd "${1:-$root/build/unit/dp16kd}" && pwd)
cd "$root"
library=/usr/local/share/yosys/ecp5
for tool in yosys verilator; do
  command -v "$tool" > /dev/null || { echo "dp16kd: FAIL: $tool not found"; exit 1; }
done

# one netlist per memory shape, from the same source as the design
netlists=()
for shape in 1024x18 2048x9 512x36 1024x64 256x64 768x64r; do
  register=0
  case $shape in *r) register=1; shape=${shape%r} ;; esac
  words=${shape%x*}
  bits=${shape#*x}
  cat > "$out/rtl_$shape.sv" <<WRAPPER
module rtl_${words}_${bits} (
  input logic wclk, input logic we, input logic [\$clog2($words)-1:0] waddr, input logic [$bits-1:0] wdata,
  input logic rclk, input logic re, input logic [\$clog2($words)-1:0] raddr, output logic [$bits-1:0] rdata);
  sram_2p #(.WORDS($words), .BITS($bits), .OUTPUT_REGISTER($register)) u_memory (.*);
endmodule
WRAPPER
  yosys -q -l "$out/synth_$shape.log" -p "read_slang --top rtl_${words}_${bits} lib/fpga/sram_2p.sv $out/rtl_$shape.sv;
    synth_ecp5 -nowidelut -top rtl_${words}_${bits}; rename rtl_${words}_${bits} net_${words}_${bits};
    write_verilog -noattr $out/net_$shape.v" > /dev/null || { echo "dp16kd: FAIL: synthesis of $shape"; exit 1; }
  grep -q 'DP16KD' "$out/net_$shape.v" || { echo "dp16kd: FAIL: $shape has no DP16KD"; exit 1; }
  if [ $register = 1 ] && ! grep -q 'REGMODE_B("OUTREG")' "$out/net_$shape.v"; then
    echo "dp16kd: FAIL: $shape has no output register"
    exit 1
  fi
  netlists+=("$out/rtl_$shape.sv" "$out/net_$shape.v")
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial 0 --x-assign 0 -DNO_INCLUDES -I$library \
  --top-module dp16kd_tb -Mdir "$out/obj" -o dp16kd_tb -j 2 lib/fpga/sim/DP16KD.v "$library/cells_sim.v" \
  lib/fpga/sram_2p.sv "${netlists[@]}" tb/unit/dp16kd/dp16kd_tb.sv > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; echo "dp16kd: FAIL: build, see $out/build.log"; exit 1; }
timeout 600 "$out/obj/dp16kd_tb" > "$out/run.log" 2>&1
grep -v '^-' "$out/run.log" | tail -12
grep -q '^PASS dp16kd' "$out/run.log" && ! grep -q '^ERROR' "$out/run.log"
