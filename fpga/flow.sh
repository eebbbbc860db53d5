#!/bin/bash
# usage: fpga/flow.sh STAGE [BUILD_DIR]
#   lpf    regenerate the constraints and compare them with fpga/retx.lpf
#   synth  yosys synthesis of fpga/files_fpga.f (FILES overrides it) to retx.json and retx_netlist.v
#   pack   nextpnr-ecp5 packing only
#   pnr    placement and routing on the committed seed (SEED overrides it)
#   bit    ecppack of the routed design
#   all    every stage in order
set -euo pipefail
script=$(realpath "$0")
cd "$(dirname "$script")/.."
stage=${1:-}
build=${2:-build/fpga}
case "$stage" in
  lpf|synth|pack|pnr|bit|all) ;;
  *) sed -n '2,9s/^# \{0,1\}//p' "$script" >&2; exit 2 ;;
esac
mkdir -p "$build"

device=(--85k --package CABGA756 --speed 8)

if [ "$stage" = lpf ] || [ "$stage" = all ]; then
  python3 fpga/make_lpf.py --output "$build/retx.lpf"
  diff -u fpga/retx.lpf "$build/retx.lpf"
fi

if [ "$stage" = synth ] || [ "$stage" = all ]; then
  files=${FILES:-fpga/files_fpga.f}
  yosys -q -l "$build/synth.log" -p "
    read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh
    read_slang --top retx_fpga_top /usr/local/share/yosys/ecp5/cells_bb.v -f $files
    synth_ecp5 -nowidelut -top retx_fpga_top -json $build/retx.json
    write_verilog -noattr $build/retx_netlist.v"
fi

if [ "$stage" = pack ] || [ "$stage" = all ]; then
  nextpnr-ecp5 "${device[@]}" --lpf fpga/retx.lpf --json "$build/retx.json" \
    --pack-only --log "$build/pack.log"
fi

if [ "$stage" = pnr ] || [ "$stage" = all ]; then
  seed=${SEED:-$(cat fpga/seed)}
  nextpnr-ecp5 "${device[@]}" --lpf fpga/retx.lpf --json "$build/retx.json" \
    --placer static --router router1 --threads 2 --seed "$seed" --pre-place fpga/floorplan.py \
    --report "$build/report_seed$seed.json" \
    --textcfg "$build/retx.config" --log "$build/pnr_seed$seed.log"
fi

if [ "$stage" = bit ] || [ "$stage" = all ]; then
  ecppack --compress "$build/retx.config" "$build/retx.bit"
fi
