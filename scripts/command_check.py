#!/usr/bin/env python3
"""Fail where a layout script calls a command that the router knows and OpenROAD lacks.

Usage: command_check.py ROUTER_LOG OPENROAD_LOG FILE...

Each log holds the line that scripts/commands.tcl prints in that tool. Every word of each file, comments left out, that
names a command of the router's own (known to the router, unknown to OpenROAD) is reported with its file and line.
"""
import re
import sys


def commands(path):
    with open(path) as log:
        lines = [line for line in log if line.startswith("commands: ")]
    if len(lines) != 1:
        sys.exit(f"FAIL command-check: no command list in {path}")
    names = set(lines[0].split()[1:])
    if len(names) < 100:
        sys.exit(f"FAIL command-check: only {len(names)} commands in {path}")
    return names


def main():
    if len(sys.argv) < 4:
        sys.exit("FAIL command-check: usage: command_check.py ROUTER_LOG OPENROAD_LOG FILE...")
    router, openroad = commands(sys.argv[1]), commands(sys.argv[2])
    # the router's own commands; Tcl's own procedures that a bare OpenROAD has not loaded yet are not among them
    own = {name for name in router - openroad if not name.startswith(("tcl", "auto_", "redirect_", "parray"))}
    found = []
    for path in sys.argv[3:]:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                code = line.split("#", 1)[0]
                for word in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", code):
                    if word in own:
                        found.append(f"{path}:{number}: {word}")
    print(f"command-check: {len(sys.argv) - 3} files, {len(own)} commands of the router's own")
    for entry in found:
        print("  " + entry)
    if found:
        print(f"FAIL command-check: {len(found)} calls of the router's own commands outside tools/")
        return 1
    print("PASS command-check: the files call no command of the router's own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
