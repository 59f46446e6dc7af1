#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# assertions_fired.py : failed assertions of a simulation log, in order
# ---------------------------------------------------------------------------
# poppy gives the time and scope of an error on the line after its message.
# The label is the last name of the scope, which keeps a generate loop's
# assertions under their own label.

import re
import sys

POPPY_ERROR = re.compile(r"^ERROR: ")
POPPY_WHERE = re.compile(r"^\s+Time: (\d+)\s+Scope: (\S+)")
VERILATOR_ERROR = re.compile(r"^\[(\d+)\] %Error: .*Assertion failed in (\S+?):? ")


def label(scope):
    return scope.rsplit(".", 1)[-1]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: assertions_fired.py LOG")

    lines = open(sys.argv[1], errors="replace").read().splitlines()
    fired = []
    unread = []

    # Errors and their scopes
    for number, line in enumerate(lines):
        match = VERILATOR_ERROR.match(line)
        if match:
            fired.append((int(match.group(1)), label(match.group(2))))
            continue
        if POPPY_ERROR.match(line):
            where = POPPY_WHERE.match(lines[number + 1]) if number + 1 < len(lines) else None
            if where:
                fired.append((int(where.group(1)), label(where.group(2))))
            else:
                unread.append(line)

    for time, name in fired:
        print(time, name)
    if unread:
        for line in unread:
            print("assertions_fired.py: no scope for:", line, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
