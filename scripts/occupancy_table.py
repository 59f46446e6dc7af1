#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# occupancy_table.py : request buffer occupancy of every bench run
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

TILES = 8
DEPTH = 4

OCCUPANCY = re.compile(r"^OCCUPANCY tile (\d) requests (\d+) max (\d+) full_cycles (\d+) fills (\d+) "
                       r"longest_full (\d+) head_waits (\d+) link_waits (\d+)$")
HOLD = re.compile(r"^CREDIT_HOLD tile (\d) cycles (\d+)$")


def read_run(folder, run):
    name = run.replace("+", "").replace("=", "_")
    log = os.path.join(folder, name + ".log")
    status = os.path.join(folder, name + ".status")
    problems = []
    if not os.path.exists(log) or not os.path.exists(status):
        return None, ["no log or status"]
    with open(status) as handle:
        code, milliseconds = handle.read().split()
    lines = [line.rstrip() for line in open(log, errors="replace")]
    if code != "0":
        problems.append("simulator exit %s" % code)
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        problems.append("no BENCH PASS")
    problems += [line for line in lines if "request_monitor:" in line]
    tiles = {}
    holds = {}
    for line in lines:
        match = OCCUPANCY.match(line)
        if match:
            values = [int(value) for value in match.groups()]
            tiles[values[0]] = values[1:]
        match = HOLD.match(line)
        if match:
            holds[int(match.group(1))] = int(match.group(2))
    if sorted(tiles) != list(range(TILES)) or sorted(holds) != list(range(TILES)):
        problems.append("monitor lines missing")
    return {"tiles": tiles, "holds": holds, "seconds": int(milliseconds) / 1000.0}, problems


def main():
    parser = argparse.ArgumentParser(description="Tabulate the occupancy monitor's lines.")
    parser.add_argument("--runs", required=True, help="folder of the run logs")
    parser.add_argument("--run", action="append", required=True, help="a run's plusargs, in order")
    arguments = parser.parse_args()

    failed = False
    header = "%-22s %-23s %-23s %-7s %-7s %-7s %6s" % (
        "Run", "Max entries, tile 0-7", "Credit hold, tile 0-7", "Full", "Longest", "Waits", "Wall s")
    print(header)
    print("-" * len(header))
    overall = [0] * TILES
    for run in arguments.run:
        result, problems = read_run(arguments.runs, run)
        label = run.replace("+", "").replace(",", " ")
        if result is None or problems:
            print("%-22s FAIL: %s" % (label, "; ".join(problems)))
            failed = True
            if result is None or len(result["tiles"]) != TILES or len(result["holds"]) != TILES:
                continue
        tiles = result["tiles"]
        most = [tiles[t][1] for t in range(TILES)]
        overall = [max(a, b) for a, b in zip(overall, most)]
        print("%-22s %-23s %-23s %-7d %-7d %-7d %6.1f" % (
            label, " ".join(str(value) for value in most),
            " ".join(str(result["holds"][t]) for t in range(TILES)),
            sum(tiles[t][2] for t in range(TILES)), max(tiles[t][4] for t in range(TILES)),
            sum(tiles[t][5] for t in range(TILES)), result["seconds"]))
    print("-" * len(header))
    print("most entries held over all runs: %s of %d (tiles 0 to 7: %s)"
          % (max(overall), DEPTH, " ".join(str(value) for value in overall)))
    if failed:
        print("occupancy: FAIL")
        return 1
    print("occupancy: PASS, %d runs" % len(arguments.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
