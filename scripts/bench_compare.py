"""Compare two folders of bench logs line by line, with run times left out.

usage: bench_compare.py REFERENCE LOGS
"""
import re
import sys
from pathlib import Path

# fields that carry the run's own time, replaced before lines are compared
RUN_TIME = [
    (re.compile(r"walltime [0-9.]+ s"), "walltime - s"),
    (re.compile(r"speed [0-9.]+ [a-z]+/s"), "speed -"),
    (re.compile(r"cpu [0-9.]+ s"), "cpu - s"),
]

# the simulator's note of the $finish call names the checkout and a line of the bench's source, not its output
FINISH = re.compile(r"^- \S+:[0-9]+: Verilog \$finish$")


def bench_logs(folder):
    # a sign-off bench folder holds its build logs beside the runs' logs
    runs = sorted(folder.glob("run.*.log"))
    return runs if runs else sorted(folder.glob("*.log"))


def normal(line):
    if FINISH.match(line):
        return "- Verilog $finish"
    for pattern, text in RUN_TIME:
        line = pattern.sub(text, line)
    return line


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    reference, logs = Path(sys.argv[1]), Path(sys.argv[2])
    for folder in (reference, logs):
        if not folder.is_dir():
            sys.exit(f"FAIL bench-compare: no folder {folder}")

    expected = {path.name: path for path in bench_logs(reference)}
    seen = {path.name: path for path in bench_logs(logs)}
    if not expected:
        sys.exit(f"FAIL bench-compare: no bench log in {reference}")
    failed = False
    for name in sorted(set(expected) ^ set(seen)):
        print(f"{name}: only in {reference if name in expected else logs}")
        failed = True

    lines = 0
    masked = 0
    for name in sorted(set(expected) & set(seen)):
        old = expected[name].read_text(errors="replace").splitlines()
        new = seen[name].read_text(errors="replace").splitlines()
        differences = []
        for number in range(max(len(old), len(new))):
            before = normal(old[number]) if number < len(old) else None
            after = normal(new[number]) if number < len(new) else None
            if number < len(old) and before != old[number]:
                masked += 1
            if before != after:
                differences.append((number + 1, before, after))
        lines += len(old)
        if differences:
            failed = True
            count = f"{len(differences)} lines differ" if len(differences) > 1 else "1 line differs"
            print(f"{name}: {count} ({len(old)} lines against {len(new)})")
            for number, before, after in differences[:5]:
                print(f"  line {number}")
                print(f"    - {'(none)' if before is None else before}")
                print(f"    + {'(none)' if after is None else after}")
        else:
            print(f"{name}: {len(old)} lines equal")

    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} bench-compare: {len(expected)} logs, {lines} lines of {reference} against {logs}, "
          f"{masked} lines with run-time fields left out")
    sys.exit(1 if failed else 0)


main()
