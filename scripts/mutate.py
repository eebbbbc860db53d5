#!/usr/bin/env python3
"""Plant faults in copies of the design and require the checks to catch them.

  mutate.py draw --seed N --rtl K --constraints M   add K + M rows to the table
        [--changed-since REV] [--files PATH...]   draw only from lines added since REV, in PATHs
        [--changed-in COMMIT...]                  or from lines that COMMITs added to their first parent
        [--check TARGET]                          name TARGET instead of the kind's usual check
  mutate.py run [--jobs J] [--only ID] [--check TARGET...] [--skip-check TARGET...]
                                                    run the rows, fail on a miss

Rows live in tests/mutations.tsv. Each row names a file, the exact text of the
line that carries the fault, the operator, and the make target whose failure
shows the fault was caught. A row follows its line by content, so a line that
moves keeps its fault; a line that is rewritten must have its row's text
rewritten to match. Draws only ever add rows.

A row counts as caught only when its copy builds and its check then fails. A
unit check runs once more on a copy without a fault, and its rows count only if
that run passes."""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutations.tsv")
HEADER = "id\tfile\toperator\tcheck\tline\n"


def op_eq_to_ne(line):
    return line.replace("==", "!=", 1) if "==" in line else None


def op_ne_to_eq(line):
    return line.replace("!=", "==", 1) if "!=" in line else None


def op_lt_to_le(line):
    match = re.search(r"(?<![<=!])<(?![<=])", line)
    if not match or "<=" in line[:match.start()]:
        return None
    return line[:match.start()] + "<=" + line[match.end():]


def op_and_to_or(line):
    return line.replace("&&", "||", 1) if "&&" in line else None


def op_invert_if(line):
    match = re.search(r"\bif\s*\((.*)\)", line)
    if not match:
        return None
    return line[:match.start()] + f"if (!({match.group(1)}))" + line[match.end():]


def op_const_plus_one(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line.split("//")[0])
    if not match or "[" in line[max(0, match.start() - 1):match.start()]:
        return None
    value = int(match.group(1))
    return line[:match.start()] + str(value + 1) + line[match.end():]


def op_stuck_zero(line):
    match = re.match(r"(\s*(?:assign\s+)?[\w\[\]\.]+\s*(?:<=|=(?!=))\s*)(.+);(.*)$", line)
    if not match or match.group(2).strip() in ("'0", "1'b0", "0"):
        return None
    return f"{match.group(1)}'0;{match.group(3)}"


def op_drop_line(line):
    return "" if line.strip() else None


def op_swap_iotype(line):
    for old, new in (("LVCMOS25", "LVCMOS33"), ("LVCMOS33", "LVCMOS25"), ("LVCMOS18", "LVCMOS25")):
        if old in line:
            return line.replace(old, new, 1)
    return None


RTL_OPERATORS = {
    "eq_to_ne": op_eq_to_ne, "ne_to_eq": op_ne_to_eq, "lt_to_le": op_lt_to_le,
    "and_to_or": op_and_to_or, "invert_if": op_invert_if,
    "const_plus_one": op_const_plus_one, "stuck_zero": op_stuck_zero,
}
CONSTRAINT_OPERATORS = {"drop_line": op_drop_line, "swap_iotype": op_swap_iotype}
OPERATORS = {**RTL_OPERATORS, **CONSTRAINT_OPERATORS}
CHECKS = {"rtl": "mutant-sim", "constraints": "mutant-pins"}
KNOWN_CHECKS = {"mutant-sim", "mutant-history", "mutant-pins", "mutant-port"}
# build step of a check, so that a copy that does not build is not counted as caught
BUILD_STEPS = {"mutant-sim": "{build}/sim/asic.built", "mutant-port": "mutant-port-build"}
UNIT_CHECKS = {"mutant-port"}


def read_table(table=TABLE):
    if not os.path.exists(table):
        return []
    rows = []
    with open(table) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] + "\n" != HEADER:
        sys.exit("mutate.py: table header is wrong")
    for number, text in enumerate(lines[1:], 2):
        fields = text.split("\t", 4)
        if len(fields) != 5:
            sys.exit(f"mutate.py: table line {number} is not five fields")
        rows.append(dict(zip(("id", "file", "operator", "check", "line"), fields)))
    return rows


def added_lines(revisions, paths):
    output = subprocess.run(["git", "diff", "--unified=0"] + revisions + ["--"] + paths, cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout
    added = set()
    path = None
    for text in output.splitlines():
        if text.startswith("+++ "):
            path = text[6:] if text.startswith("+++ b/") else None
        elif text.startswith("+") and path is not None:
            added.add((path, text[1:]))
    return added


def candidate_lines(paths, operators):
    candidates = []
    for path in paths:
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().splitlines()
        counts = {}
        for line in lines:
            counts[line] = counts.get(line, 0) + 1
        for line in lines:
            stripped = line.strip()
            if not stripped or stripped.startswith(("//", "#")) or counts[line] > 1:
                continue
            usable = [name for name, function in operators.items() if function(line) not in (None, line)]
            if usable:
                candidates.append((path, line, usable))
    return candidates


def tracked(pattern):
    output = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout
    return sorted(path for path in output.split() if re.fullmatch(pattern, path))


def draw(args):
    rows = read_table()
    generator = random.Random(args.seed)
    taken = {(row["file"], row["line"]) for row in rows}
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    added = []
    for kind, count, pattern, operators in (
            ("rtl", args.rtl, r"rtl/.+\.sv", RTL_OPERATORS),
            ("constraints", args.constraints, r"fpga/.+\.lpf", CONSTRAINT_OPERATORS)):
        paths = tracked(pattern)
        if args.files:
            paths = [path for path in paths if path in args.files]
        pool = [item for item in candidate_lines(paths, operators)
                if (item[0], item[1]) not in taken and "retx_pkg" not in item[0]]
        if args.changed_since:
            changed = added_lines([args.changed_since], paths)
            pool = [item for item in pool if (item[0], item[1]) in changed]
        if args.changed_in:
            changed = set()
            for commit in args.changed_in:
                changed |= added_lines([f"{commit}^1", commit], paths)
            pool = [item for item in pool if (item[0], item[1]) in changed]
        for path, line, usable in generator.sample(pool, min(count, len(pool))):
            added.append({"id": str(next_id), "file": path, "operator": generator.choice(usable),
                          "check": args.check or CHECKS[kind], "line": line})
            next_id += 1
    with open(TABLE, "a" if rows else "w") as handle:
        if not rows:
            handle.write(HEADER)
        for row in added:
            handle.write("\t".join(row[key] for key in ("id", "file", "operator", "check", "line")) + "\n")
    for row in added:
        print(f"added {row['id']} {row['file']} {row['operator']}: {row['line'].strip()}")


def copy_tree(work):
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for path in files:
        target = os.path.join(work, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(ROOT, path), target)


def run_check(work, build, check, log):
    with open(log, "w") as handle:
        step = BUILD_STEPS.get(check)
        if step is not None:
            built = subprocess.run(["make", "-C", work, f"BUILD={build}", step.format(build=build)],
                                   stdout=handle, stderr=subprocess.STDOUT)
            if built.returncode != 0:
                return "unbuilt"
        result = subprocess.run(["make", "-C", work, f"BUILD={build}", check],
                                stdout=handle, stderr=subprocess.STDOUT)
    return "failed" if result.returncode != 0 else "passed"


def reported(log):
    with open(log, errors="replace") as handle:
        return "; ".join(line.strip() for line in handle if line.startswith("reported by "))


def run_baseline(check, jobs_dir):
    work = os.path.join(jobs_dir, f"baseline-{check}")
    copy_tree(work)
    log = os.path.join(jobs_dir, f"baseline-{check}.log")
    return run_check(work, os.path.join(jobs_dir, f"build-baseline-{check}"), check, log), log


def run_row(row, jobs_dir):
    work = os.path.join(jobs_dir, f"mutant{row['id']}")
    copy_tree(work)
    path = os.path.join(work, row["file"])
    if not os.path.exists(path):
        return "error", f"file {row['file']} is gone"
    with open(path) as handle:
        lines = handle.read().split("\n")
    matches = [index for index, line in enumerate(lines) if line == row["line"]]
    if len(matches) != 1:
        return "error", f"line found {len(matches)} times in {row['file']}; update the row"
    mutated = OPERATORS[row["operator"]](row["line"])
    if mutated is None or mutated == row["line"]:
        return "error", f"operator {row['operator']} does not apply"
    lines[matches[0]] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    build = os.path.join(jobs_dir, f"build{row['id']}")
    log = os.path.join(jobs_dir, f"mutant{row['id']}.log")
    outcome = run_check(work, build, row["check"], log)
    if outcome == "unbuilt":
        return "error", f"the copy does not build, {log}"
    if outcome == "passed":
        return "missed", log
    found = reported(log) if row["check"] in UNIT_CHECKS else ""
    return "caught", f"{log}{'; ' + found if found else ''}"


def run(args):
    rows = read_table(args.table)
    if args.only:
        rows = [row for row in rows if row["id"] in args.only.split(",")]
    if args.check:
        rows = [row for row in rows if row["check"] in args.check]
    if args.skip_check:
        rows = [row for row in rows if row["check"] not in args.skip_check]
    for row in rows:
        if row["check"] not in KNOWN_CHECKS or row["operator"] not in OPERATORS:
            sys.exit(f"mutate.py: row {row['id']} names an unknown check or operator")
    if not args.only and not args.check:
        if len(rows) < 3:
            sys.exit("mutate.py: fewer than three rows to run")
        if not any(row["check"] == CHECKS["constraints"] for row in rows):
            sys.exit("mutate.py: no row in constraints or flow settings")
    if not rows:
        sys.exit("mutate.py: no rows to run")
    jobs_dir = tempfile.mkdtemp(prefix="mutants.", dir=args.workdir)
    from concurrent.futures import ThreadPoolExecutor
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        baselines = {check: pool.submit(run_baseline, check, jobs_dir)
                     for check in sorted({row["check"] for row in rows} & UNIT_CHECKS)}
        futures = [(row, pool.submit(run_row, row, jobs_dir)) for row in rows]
        results = [(row, future.result()) for row, future in futures]
        baselines = {check: future.result() for check, future in baselines.items()}
    failed = 0
    for check, (outcome, log) in baselines.items():
        print(f"baseline {check}: {outcome} ({log})")
    for row, (verdict, detail) in results:
        baseline = baselines.get(row["check"])
        if baseline is not None and baseline[0] != "passed":
            verdict, detail = "error", f"{row['check']} does not pass without a fault ({baseline[1]})"
        print(f"mutant {row['id']} {row['file']} {row['operator']}: {verdict} ({detail})")
        if verdict != "caught":
            failed += 1
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=0)
    draw_parser.add_argument("--constraints", type=int, default=0)
    draw_parser.add_argument("--changed-since", default=None)
    draw_parser.add_argument("--files", nargs="*", default=None)
    draw_parser.add_argument("--changed-in", nargs="+", default=None)
    draw_parser.add_argument("--check", choices=sorted(KNOWN_CHECKS), default=None)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--only")
    run_parser.add_argument("--check", nargs="+", default=None)
    run_parser.add_argument("--skip-check", nargs="+", default=None)
    run_parser.add_argument("--table", default=TABLE)
    run_parser.add_argument("--workdir", default=None)
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
