#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${PLATFORM_BUILD:-$root/build/platform}/lint
mkdir -p "$out"
cd "$root"

# package parameters that a single module does not use are not findings
waiver=$out/package.vlt
printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*rtl/retx_pkg.sv"\n' > "$waiver"

status=0
asic=(lib/asic/cdc_sync.sv lib/asic/reset_sync.sv lib/asic/clock_div2.sv lib/asic/sram_2p.sv)
fpga=(lib/fpga/cdc_sync.sv lib/fpga/reset_sync.sv lib/fpga/clock_div2.sv lib/fpga/sram_2p.sv lib/fpga/sim/DCCA.v)
primitives=(lib/fpga/sim/models.vlt lib/fpga/sim/IDDRX1F.v lib/fpga/sim/ODDRX1F.v)
host=(rtl/common/cdc_fifo.sv rtl/host/usb_bridge.sv rtl/host/reg_bank.sv rtl/host/mdio_master.sv rtl/host/counter_bank.sv rtl/host/host_unit.sv)

# check TOP[:PARAMETER=VALUE] FILES...
check() {
  local top=${1%%:*} parameter=""
  [ "$1" != "$top" ] && parameter=${1#*:}
  shift
  local files=() models=() controls=()
  for file in "$@"; do
    case $file in
      *.vlt) controls+=("$file") ;;
      lib/fpga/sim/*) models+=("$file") ;;
      *) files+=("$file") ;;
    esac
  done
  local log=$out/$top.$RANDOM.log
  {
    verilator --lint-only -Wall --timing --top-module "$top" ${parameter:+-G$parameter} "$waiver" "${controls[@]}" "${models[@]}" "${files[@]}" 2>&1 |
      grep -v '^- V e r i l a t i o n\|^- Verilator:'
    iverilog -g2012 -s "$top" ${parameter:+-P$top.$parameter} -o "$out/$top.vvp" "${models[@]}" "${files[@]}" 2>&1
    yosys -q -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang --top $top ${parameter:+-G $parameter} ${files[*]}; hierarchy -top $top" 2>&1
  } > "$log"
  if [ -s "$log" ]; then
    echo "$top ($*): FAIL"
    sed 's/^/  /' "$log" | head -20
    status=1
  else
    echo "$top: clean"
  fi
}

for cell in sram_1rw sram_2p clock_gate clock_div2 cdc_sync reset_sync ddr_in ddr_out; do
  check "$cell" "lib/asic/$cell.sv"
done
for cell in sram_1rw sram_2p clock_gate clock_div2 cdc_sync reset_sync; do
  check "$cell" "lib/fpga/$cell.sv" lib/fpga/sim/DCCA.v
done
check reset_sync:TREE=1 lib/fpga/reset_sync.sv lib/fpga/sim/DCCA.v
check ddr_in lib/fpga/ddr_in.sv "${primitives[@]}"
check ddr_out lib/fpga/ddr_out.sv "${primitives[@]}"
check cdc_fifo "${asic[@]}" rtl/common/cdc_fifo.sv
check cdc_fifo "${fpga[@]}" rtl/common/cdc_fifo.sv
check cdc_fifo:RAM=1 "${asic[@]}" rtl/common/cdc_fifo.sv
check cdc_fifo:RAM=1 "${fpga[@]}" rtl/common/cdc_fifo.sv
check clock_reset "${asic[@]}" rtl/common/clock_reset.sv
check clock_reset "${fpga[@]}" rtl/common/clock_reset.sv
check host_unit rtl/retx_pkg.sv "${asic[@]}" lib/asic/clock_gate.sv "${host[@]}"
check host_unit rtl/retx_pkg.sv "${fpga[@]}" lib/fpga/clock_gate.sv "${host[@]}"
for model in EHXPLLL DELAYF DELAYG MULT18X18D IDDRX1F ODDRX1F; do
  if verilator --lint-only -Wall --timing --top-module "$model" lib/fpga/sim/models.vlt "lib/fpga/sim/$model.v" 2>&1 |
       grep -q '%'; then
    echo "$model model: FAIL"
    status=1
  elif ! iverilog -g2012 -s "$model" -o "$out/$model.vvp" "lib/fpga/sim/$model.v"; then
    echo "$model model: FAIL"
    status=1
  else
    echo "$model model: clean"
  fi
done
exit $status
