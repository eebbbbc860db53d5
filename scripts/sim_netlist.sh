#!/bin/bash
# Simulate the synthesized FPGA netlist with tb_top and check one scenario.
# usage: scripts/sim_netlist.sh [--sim verilator|icarus] [--netlist FILE] [--json FILE] [--scenario FILE] [--timeout SECONDS] [--compile-timeout SECONDS] [--build DIR] [+plusarg ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
sim=verilator
netlist=build/fpga/retx_netlist.v
json=
scenario=tests/cases/smoke.scn
timeout=14400
compile_timeout=7200
build=build/netlist
plusargs=()

fail() {
  echo "sim_netlist: FAIL: $*" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --sim) sim=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --json) json=$2; shift 2 ;;
    --scenario) scenario=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    --compile-timeout) compile_timeout=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) sed -n '3s/^# //p' "$0" >&2; exit 2 ;;
  esac
done

library=/usr/local/share/yosys/ecp5
case "$sim" in
  verilator) tools="verilator make python3" ;;
  icarus) tools="iverilog vvp make python3" ;;
  *) fail "unknown simulator $sim" ;;
esac
for tool in $tools; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$library/cells_sim.v" ] || fail "no $library/cells_sim.v"
[ -s "$netlist" ] || fail "no netlist $netlist (fpga/flow.sh synth writes retx_netlist.v)"
[ -f "$scenario" ] || fail "no scenario $scenario"
grep -q '^module retx_fpga_top' "$netlist" || fail "$netlist has no module retx_fpga_top"

json=${json:-$(dirname "$netlist")/retx_fpga.json}
[ -s "$json" ] || fail "no synthesis JSON $json (its attributes mark the output I/O registers)"

netlist=$(realpath "$netlist")
json=$(realpath "$json")
name=$(basename "$scenario" .scn)
mkdir -p "$build" || fail "cannot create $build"
build=$(realpath "$build")

# the block RAM model against synthesis of the design's own memory
tb/unit/dp16kd/run.sh "$build/dp16kd" > "$build/dp16kd.log" 2>&1 ||
  { cat "$build/dp16kd.log"; fail "the DP16KD model disagrees with sram_2p, see $build/dp16kd.log"; }

# reference model and event directory
make -s -C ref BUILD="$build/ref" all > "$build/ref.log" 2>&1 || fail "reference model build failed, see $build/ref.log"
rm -rf "$build/$name/ev"
mkdir -p "$build/$name"
"$build/ref/retx_ref" gen "$scenario" "$build/$name/ev" > "$build/$name/gen.log" 2>&1 ||
  fail "scenario generation failed, see $build/$name/gen.log"

# output I/O registers
# Synthesis maps the OFS1P3DX and OFS1P3BX cells of the RTL to TRELLIS_FF, which switches at the clock edge,
# while the RTL run gives them the assumed clock-to-pad delay of io_registers.v and the SRAM clock pin keeps
# its ODDRX1F delay in both. The netlist copy therefore takes the output registers that synthesis marked
# (ioff_dir "output") back to those cells, so that the SRAM sees the same pin timing in both runs.
python3 - "$json" "$netlist" "$build/retx_netlist_io.v" > "$build/io_registers.txt" <<'PYTHON' ||
import json
import re
import sys

json_path, netlist_path, out_path = sys.argv[1:]
top = json.load(open(json_path))['modules']['retx_fpga_top']
marked = {name: cell for name, cell in top['cells'].items()
          if cell.get('attributes', {}).get('ioff_dir') == 'output'}
if not marked:
    sys.exit('no output I/O registers marked in ' + json_path)
expected = {'CEMUX': 'CE', 'LSRMUX': 'LSR', 'CLKMUX': 'CLK', 'SRMODE': 'ASYNC'}
for name, cell in marked.items():
    parameters = {key: str(value).strip('"') for key, value in cell['parameters'].items()}
    if cell['type'] != 'TRELLIS_FF' or any(parameters.get(key) != value for key, value in expected.items()):
        sys.exit(f'output I/O register {name} is a {cell["type"]} with {parameters}, which has no model')

instance = re.compile(r'^  TRELLIS_FF #\((.*?)\n  \) \\?(\S+) +\((.*?)\n  \);$', re.S | re.M)
replaced = set()


def rewrite(found):
    name = found.group(2)
    if name not in marked:
        return found.group(0)
    ports = dict(re.findall(r'\.(\w+)\((.*?)\),?\n', found.group(3) + '\n'))
    if set(ports) != {'CE', 'CLK', 'DI', 'LSR', 'Q'}:
        sys.exit(f'output I/O register {name} has ports {sorted(ports)}')
    replaced.add(name)
    if 'REGSET("SET")' in found.group(1):
        cell, reset = 'OFS1P3BX', 'PD'
    else:
        cell, reset = 'OFS1P3DX', 'CD'
    return (f'  {cell} \\{name} (.{reset}({ports["LSR"]}), .D({ports["DI"]}), .SP({ports["CE"]}), '
            f'.SCLK({ports["CLK"]}), .Q({ports["Q"]}));')


text = instance.sub(rewrite, open(netlist_path).read())
missing = sorted(set(marked) - replaced)
if missing:
    sys.exit(f'{len(missing)} output I/O registers not found in the netlist, first {missing[0]}')
open(out_path, 'w').write(text)
print(f'{len(replaced)} output I/O registers modelled with io_registers.v')
PYTHON
  fail "the output I/O registers could not be taken back to their cells"
cat "$build/io_registers.txt"

# models of the cells that the netlist instantiates and the yosys library leaves undefined
modules() {
  sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\\\{0,1\}\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$@" | sort -u
}
modules "$netlist" "$library"/cells_sim.v "$library"/*.vh > "$build/defined.txt"
sed -n 's/^  \\\{0,1\}\([A-Za-z_][A-Za-z0-9_$]*\) \(#(\|[^ ]\{1,\}  *(\).*/\1/p' "$netlist" | sort -u > "$build/instantiated.txt"
[ -s "$build/instantiated.txt" ] || fail "no cell instances found in $netlist"
models=()
for cell in $(comm -23 "$build/instantiated.txt" "$build/defined.txt"); do
  model=$(grep -l "^module $cell\b" lib/fpga/sim/*.v | head -1)
  [ -n "$model" ] || fail "no model of $cell, which the netlist instantiates"
  models+=("$root/$model")
done
echo "sim_netlist: $(wc -l < "$build/instantiated.txt") cell types, project models for: $(printf '%s\n' "${models[@]}" | xargs -r -n1 basename | sort -u | tr '\n' ' ')"

# cells_sim.v and common_sim.vh would each include these two files, so they are listed once here instead
# The installed DP16KD is a blackbox, and Verilator keeps the first of two modules of one name, so the
# project's block RAM and pad models go ahead of the library. The wrappers of cells_io.vh, which the
# netlist does not use, are left out. Icarus takes no second definition of a module, so it would run the
# netlist with block RAMs that never drive their outputs.
if [ "$sim" = verilator ]; then
  library_files=("$root/lib/fpga/sim/verilator/TRELLIS_IO.v" "$root/lib/fpga/sim/DP16KD.v"
    "$root/lib/fpga/sim/io_registers.v" "$library/cells_sim.v")
else
  fail "Icarus cannot replace the installed DP16KD blackbox, use --sim verilator"
fi
printf '%s\n' +define+NO_INCLUDES +define+TB_NETLIST "+incdir+$library" "${library_files[@]}" \
  "$build/retx_netlist_io.v" "${models[@]}" | awk '!seen[$0]++' > "$build/files.f"

# simulation, then the checker
# run.sh limits the simulation alone, and elaborating the netlist can take longer than simulating it
rm -rf "$build/$name/out"
timeout --kill-after=30 $((compile_timeout + timeout)) env TB_BUILD="$build/tb" tb/run.sh --sim "$sim" --form fpga \
  --files "$build/files.f" --timeout "$timeout" "${plusargs[@]}" "$build/$name/ev" "$build/$name/out"
run_status=$?
[ $run_status -eq 124 ] || [ $run_status -eq 137 ] && fail "time-out after $((compile_timeout + timeout)) s of compilation and simulation"

"$build/ref/retx_ref" check "$scenario" "$build/$name/ev" "$build/$name/out" > "$build/$name/check.txt" 2>&1
check_status=$?
grep -v '^PASS' "$build/$name/check.txt" | head -20
tail -1 "$build/$name/check.txt"

[ -f "$build/$name/out/tb.log" ] && grep -q '^ERROR' "$build/$name/out/tb.log" &&
  fail "testbench errors, see $build/$name/out/tb.log"
[ $run_status -eq 0 ] || fail "simulation did not finish cleanly (status $run_status), see $build/$name/out/sim.log"
[ $check_status -eq 0 ] || fail "checker failed, see $build/$name/check.txt"
echo "sim_netlist: PASS $name on $(basename "$netlist") under $sim"
