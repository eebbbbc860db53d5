#!/bin/bash
# Line coverage of tb_top under Verilator over a list of scenarios, on the ASIC and FPGA forms.
# usage: scripts/coverage.sh [--forms "asic fpga"] [--build DIR] [--timeout SECONDS] [--require PERCENT] SCENARIO.scn ...
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
forms="asic fpga"
build=build/coverage
timeout=3600
require=""
scenarios=()

fail() {
  echo "coverage: FAIL: $*" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --forms) forms=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    --require) require=$2; shift 2 ;;
    -*) sed -n '3s/^# //p' "$0" >&2; exit 2 ;;
    *) scenarios+=("$1"); shift ;;
  esac
done

[ ${#scenarios[@]} -gt 0 ] || { sed -n '3s/^# //p' "$0" >&2; exit 2; }
for tool in verilator verilator_coverage make python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for scenario in "${scenarios[@]}"; do
  [ -f "$scenario" ] || fail "no scenario $scenario"
done
for form in $forms; do
  case "$form" in asic|fpga) ;; *) fail "unknown form $form" ;; esac
done
mkdir -p "$build" || fail "cannot create $build"
build=$(realpath "$build")
rm -rf "$build/data" "$build/annotated"
mkdir -p "$build/data"

# design lists, and every file under rtl/ must be in one of them
declare -A list=([asic]=fpga/files_asic.f [fpga]=fpga/files_fpga_sim.f)
for form in $forms; do
  [ -f "${list[$form]}" ] || fail "no source list ${list[$form]}"
done
for file in $(find rtl -name '*.sv' | sort); do
  cat fpga/files_asic.f fpga/files_fpga_sim.f | grep -qx "$file" || fail "$file is in neither source list"
done

make -s -C ref BUILD="$build/ref" all > "$build/ref.log" 2>&1 || fail "reference model build failed, see $build/ref.log"

testbench=(tb/tb_pkg.sv tb/tb_clock.sv tb/x_watch.sv tb/rgmii_phy.sv tb/rgmii_monitor.sv tb/ft_host.sv
           tb/zbt_sram.sv tb/mdio_phy.sv tb/cap_check.sv tb/domain_watch.sv tb/unit/history/tb_history_arbiter_check.sv
           tb/tb_top.sv)
runs=0
failed=()
for form in $forms; do
  # build with the options of tb/run.sh plus line coverage
  mapfile -t design < <(grep -v '^[[:space:]]*\(#\|$\)' "${list[$form]}")
  mapfile -t waivers < <(find "lib/$form" -name '*.vlt' | sort)
  defines=()
  [ "$form" = asic ] && defines=(-DTB_ASIC)
  binary=$build/$form/tb_top
  mkdir -p "$build/$form"
  echo "coverage: building $binary"
  verilator --binary --timing --coverage-line -O3 --x-assign unique --x-initial unique --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --top-module tb_top "${defines[@]}" -Irtl -Ilib/$form -Itop \
    -Mdir "$build/$form/obj" -o "$binary" -j "$(nproc)" tb/tb.vlt "${waivers[@]}" "${testbench[@]}" "${design[@]}" \
    > "$build/$form/build.log" 2>&1 || { tail -30 "$build/$form/build.log" >&2; fail "build of the $form form failed"; }

  for scenario in "${scenarios[@]}"; do
    name=$(basename "$scenario" .scn)
    run=$build/$form/$name
    rm -rf "$run"
    mkdir -p "$run/out"
    "$build/ref/retx_ref" gen "$scenario" "$run/ev" > "$run/gen.log" 2>&1 || fail "generation of $scenario failed, see $run/gen.log"
    start=$(date +%s)
    timeout --kill-after=10 "$timeout" "$binary" +verilator+rand+reset+2 +verilator+seed+1 \
      "+verilator+coverage+file+$build/data/$form-$name.dat" "+ev=$run/ev" "+out=$run/out" > "$run/out/sim.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    errors=$(grep -c '^ERROR' "$run/out/tb.log" 2>/dev/null)
    "$build/ref/retx_ref" check "$scenario" "$run/ev" "$run/out" > "$run/check.txt" 2>&1
    check_status=$?
    verdict=$(tail -1 "$run/check.txt")
    result=pass
    if [ -s "$build/data/$form-$name.dat" ] && grep -q '^tb_top: end at' "$run/out/sim.log"; then
      runs=$((runs + 1))
      echo "coverage: $form $name: ended in $seconds s, status $status, ${errors:-0} testbench errors, checker: $verdict"
    else
      rm -f "$build/data/$form-$name.dat"
      result=fail
      echo "coverage: $form $name: no coverage data (status $status after $seconds s), see $run/out/sim.log"
    fi
    # a run counts only when the simulation ended cleanly and the checker passed every group
    if [ $status -ne 0 ] || [ "${errors:-0}" != 0 ] || [ $check_status -ne 0 ]; then
      result=fail
      failed+=("$form $name")
    elif [ $result = fail ]; then
      failed+=("$form $name")
    fi
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$form" "$name" "$seconds" "${errors:-0}" "$verdict" "$result" \
      >> "$build/data/runs.tsv"
  done
done

[ $runs -gt 0 ] || fail "no run produced coverage data"

# merge, annotate and summarize
verilator_coverage --write "$build/merged.dat" "$build"/data/*.dat > "$build/merge.log" 2>&1 ||
  fail "verilator_coverage merge failed, see $build/merge.log"
verilator_coverage --write-info "$build/merged.info" "$build/merged.dat" >> "$build/merge.log" 2>&1 ||
  fail "verilator_coverage could not write $build/merged.info"

python3 - "$build" "$require" <<'EOF'
import collections
import os
import sys

build, require = sys.argv[1], sys.argv[2]
root = os.getcwd()

# lcov records: SF names the file, DA gives line and count, once per coverage point
lines = collections.defaultdict(dict)
current = None
with open(os.path.join(build, 'merged.info')) as info:
    for text in info:
        text = text.strip()
        if text.startswith('SF:'):
            current = os.path.relpath(os.path.realpath(text[3:]), root)
        elif text.startswith('DA:') and current:
            number, count = text[3:].split(',')[:2]
            hits = lines[current]
            hits[int(number)] = hits.get(int(number), 0) + int(count)

runs = [row.rstrip('\n').split('\t') for row in open(os.path.join(build, 'data', 'runs.tsv'))]
report = ['# Line coverage', '']
report.append('| form | scenario | seconds | testbench errors | checker | run |')
report.append('|---|---|---|---|---|---|')
report += ['| ' + ' | '.join(row) + ' |' for row in runs]
status = 0
figures = {}
# lib/fpga/sim holds device models, which are listed apart and not counted
trees = {
    'rtl': lambda name: name.startswith('rtl/'),
    'lib': lambda name: name.startswith('lib/') and not name.startswith('lib/fpga/sim/'),
    'lib/fpga/sim': lambda name: name.startswith('lib/fpga/sim/'),
}
for tree, member in trees.items():
    files = sorted(name for name in lines if member(name))
    elaborated = set(files)
    missing = []
    for folder, _, names in os.walk(tree):
        for name in names:
            path = os.path.join(folder, name)
            if path.endswith(('.sv', '.v')) and member(path) and path not in elaborated:
                missing.append(path)
    total = sum(len(lines[name]) for name in files)
    covered = sum(sum(1 for count in lines[name].values() if count > 0) for name in files)
    report += ['', f'## {tree}/', '']
    if total == 0:
        report.append(f'No coverage points in {tree}/.')
        if tree == 'rtl':
            status = 1
        continue
    figures[tree] = 100.0 * covered / total
    report.append(f'{covered} of {total} lines with coverage points were executed ({figures[tree]:.1f}%).')
    report += ['', '| file | lines | covered | percent | lines never executed |', '|---|---|---|---|---|']
    for name in files:
        hits = lines[name]
        never = sorted(number for number, count in hits.items() if count == 0)
        shown = ', '.join(str(number) for number in never[:12]) + (', ...' if len(never) > 12 else '')
        done = len(hits) - len(never)
        report.append(f'| {name} | {len(hits)} | {done} | {100.0 * done / len(hits):.1f} | {shown} |')
    if missing:
        report += ['', 'Files without coverage points, not counted above: ' + ', '.join(sorted(missing)) + '.']

    # annotated copy of each file, with the execution count of each line that has coverage points
    for name in files:
        hits = lines[name]
        target = os.path.join(build, 'annotated', name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(name, errors='replace') as source, open(target, 'w') as annotated:
            for number, text in enumerate(source, 1):
                if number not in hits:
                    mark = ' ' * 8
                elif hits[number] == 0:
                    mark = '%000000 '
                else:
                    mark = f' {min(hits[number], 999999):06d} '
                annotated.write(mark + text)

report += ['', 'Annotated copies of these files are under annotated/. Each line with coverage points shows its execution count, and a line marked % was never executed.']
with open(os.path.join(build, 'summary.md'), 'w') as summary:
    summary.write('\n'.join(report) + '\n')

for tree, figure in figures.items():
    if tree != 'lib/fpga/sim':
        print(f'coverage: {tree}/ {figure:.1f}% of lines')
print(f'coverage: summary in {os.path.join(build, "summary.md")}')
if 'rtl' not in figures:
    print('coverage: FAIL: no figure for rtl/', file=sys.stderr)
    sys.exit(1)
if require and figures['rtl'] < float(require):
    print(f'coverage: FAIL: rtl/ below {require}%', file=sys.stderr)
    sys.exit(1)
sys.exit(status)
EOF
figure_status=$?

# the figure stands only with every run passing
if [ ${#failed[@]} -gt 0 ]; then
  fail "${#failed[@]} runs failed the testbench or the checker: $(IFS=,; echo "${failed[*]}" | sed 's/,/, /g')"
fi
exit $figure_status
