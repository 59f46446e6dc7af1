#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_manifest.py : hand-off folder and its manifest
# ---------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys

MODES = ("func", "shift", "array_off")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))

# The kit's extraction rules hold one process model, so the flow writes one SPEF a
# level and it serves every corner.
SPEF_CORNERS = "SS TT FF (one RC model)"


def fail(message):
    sys.exit(f"handoff: {message}")


# ---------------------------------------------------------------------------
# Items
# ---------------------------------------------------------------------------
# (destination, source, level, view, corner, mode, generator); a constraints file is
# written as a copy of the level's constraints in its mode, every other file is copied.
def items(args):
    table = []

    def add(destination, source, level, view, corner, mode, generator):
        table.append((destination, source, level, view, corner, mode, generator))

    tile = "dunlin_tile"
    add(f"{tile}/{tile}.gds", os.path.join(args.tile, f"{tile}.gds"), tile, "layout", "", None,
        "scripts/write_gds.py on final.def with the kit's cell layouts (make tile-gds)")
    add(f"{tile}/{tile}.lef", os.path.join(args.tile, f"{tile}.lef"), tile, "abstract", "", None,
        "flow/tile/abstract.tcl on final.odb (make tile-views)")
    for name, corner in CORNERS:
        add(f"{tile}/{tile}_{name}.lib", os.path.join(args.tile, f"{tile}_{name}.lib"), tile, "timing",
            corner, None, f"flow/tile/views.tcl at {corner} on final.odb and final.spef (make tile-views)")
    add(f"{tile}/{tile}.v", os.path.join(args.tile, f"{tile}.v"), tile, "netlist", "", None,
        "flow/tile/finish.tcl, final.v (make tile-finish)")
    add(f"{tile}/{tile}.spef", os.path.join(args.tile, f"{tile}.spef"), tile, "parasitics",
        SPEF_CORNERS, None, "flow/tile/finish.tcl, final.spef (make tile-finish)")
    for mode in MODES:
        add(f"{tile}/{tile}_{mode}.sdc", os.path.join(args.tile, f"{tile}.sdc"), tile, "constraints", "",
            mode, f"constraints/dunlin_tile.sdc with SIGNOFF_MODE {mode} (scripts/handoff_manifest.py)")

    top = "dunlin_ufd"
    add(f"{top}/{top}.gds", os.path.join(args.top, f"{top}.gds"), top, "layout", "", None,
        "scripts/write_gds.py on final.def with the cell and tile layouts (make top-gds)")
    add(f"{top}/{top}.lef", args.top_lef, top, "abstract", "", None,
        "flow/top/abstract.tcl on final.odb (make top-handoff)")
    # One timing view a mode and corner, each written in a session of its own.
    for mode in MODES:
        for name, corner in CORNERS:
            add(f"{top}/{top}_{mode}_{name}.lib", os.path.join(args.top, f"{top}_{mode}_{name}.lib"), top,
                "timing", corner, mode,
                f"flow/top/views.tcl at {corner} in mode {mode} on final.odb and final.spef (make top-handoff)")
    add(f"{top}/{top}.def", os.path.join(args.top, f"{top}.def"), top, "layout", "", None,
        "flow/top/finish.tcl, final.def (make top-finish)")
    add(f"{top}/{top}.v", os.path.join(args.top, f"{top}.v"), top, "netlist", "", None,
        "flow/top/finish.tcl, final.v (make top-finish)")
    add(f"{top}/{top}.spef", os.path.join(args.top, f"{top}.spef"), top, "parasitics", SPEF_CORNERS, None,
        "flow/top/finish.tcl, final.spef (make top-finish)")
    for mode in MODES:
        add(f"{top}/{top}_{mode}.sdc", os.path.join(args.top, f"{top}.sdc"), top, "constraints", "", mode,
            f"constraints/dunlin_ufd.sdc with SIGNOFF_MODE {mode} (scripts/handoff_manifest.py)")
    add(f"{top}/{top}.upf", os.path.join(args.top, f"{top}.upf"), top, "power intent", "", None,
        "flow/top/dunlin_ufd.upf, written by hand (make top-handoff)")
    add(f"{top}/{top}_bumps.csv", args.bump_map, top, "bump map", "", None,
        "scripts/gen_bumps.py on 5_pdn.def (build/top/bump_map.csv)")
    add(f"{top}/{top}_ir_rails.csv", os.path.join(args.ir, "rails.csv"), top, "IR drop per rail", "",
        None, "scripts/check_ir.py and scripts/ir_rails.tcl at 1.25 times the peak power (make checks-ir)")
    add(f"{top}/{top}_ir_rails.rpt", os.path.join(args.ir, "ir_rails.rpt"), top, "IR drop per rail", "",
        None, "scripts/check_ir.py, verdicts against the limits (make checks-ir)")
    return table


# ---------------------------------------------------------------------------
# Sign-off reports
# ---------------------------------------------------------------------------
# Each level's verdict, and the sha256 of every file that its sign-off read.
def signoff_inputs(path):
    with open(path) as handle:
        report = json.load(handle)
    if "verdict" not in report or "inputs" not in report:
        fail(f"{path} has no verdict or no inputs")
    return report["verdict"], {digest: name for name, digest in report["inputs"].items()}


# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------
def copy_file(source, destination):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(destination, "wb") as writer:
        while True:
            block = reader.read(1 << 20)
            if not block:
                break
            digest.update(block)
            writer.write(block)
    return digest.hexdigest()


# The level's constraints pick their mode from SIGNOFF_MODE, so the copy sets it first.
def write_mode(source, destination, mode):
    with open(source) as handle:
        text = handle.read()
    if "SIGNOFF_MODE" not in text or mode not in text:
        fail(f"{source} does not select mode {mode} from SIGNOFF_MODE")
    name = os.path.basename(destination)
    rule = "-" * 75
    head = (f"# {rule}\n# {name} : {os.path.basename(source)} in mode {mode}\n# {rule}\n"
            f"set ::env(SIGNOFF_MODE) {mode}\n\n")
    with open(destination, "w") as handle:
        handle.write(head + text)
    with open(destination, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return head + (" with uncommitted changes" if changed else "")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views and write their manifest")
    parser.add_argument("--out", required=True, help="hand-off folder, new or empty")
    parser.add_argument("--tile", required=True, help="the tile's hand-off folder (make tile-handoff)")
    parser.add_argument("--top", required=True, help="the top's hand-off folder (make top-handoff)")
    parser.add_argument("--top-lef", required=True, help="abstract of the routed top")
    parser.add_argument("--bump-map", required=True, help="bump map of the top's grid")
    parser.add_argument("--ir", required=True, help="folder of the per-rail IR run (make checks-ir)")
    parser.add_argument("--tile-report", required=True, help="report.json of the tile's sign-off")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off")
    args = parser.parse_args()

    # Every input is there before anything is written.
    table = items(args)
    reports = (("dunlin_tile", args.tile_report), ("dunlin_ufd", args.top_report))
    sources = [source for _, source, *_ in table] + [path for _, path in reports]
    missing = [source for source in sources if not os.path.isfile(source)]
    for source in missing:
        print(f"handoff: missing input {source}", file=sys.stderr)
    if missing:
        fail(f"{len(missing)} of {len(sources)} inputs missing, nothing written")
    if os.path.isdir(args.out) and os.listdir(args.out):
        fail(f"{args.out} is not empty")

    verdicts = {}
    judged = {}
    for level, path in reports:
        verdicts[level], inputs = signoff_inputs(path)
        for digest, name in inputs.items():
            judged.setdefault(digest, f"{level} {name}")

    rows = []
    for destination, source, level, view, corner, mode, generator in table:
        target = os.path.join(args.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if view != "constraints":
            digest = copy_file(source, target)
            signed = judged.get(digest, "")
        else:
            digest = write_mode(source, target, mode)
            with open(source, "rb") as handle:
                signed = judged.get(hashlib.sha256(handle.read()).hexdigest(), "")
        rows.append([destination, digest, os.path.getsize(target), level, view, corner, mode or "",
                     signed, generator, source])

    manifest = os.path.join(args.out, "manifest.csv")
    with open(manifest, "w", newline="") as handle:
        handle.write("# Generated by scripts/handoff_manifest.py (make handoff); do not edit.\n")
        handle.write(f"# Commit {commit()}.\n")
        for level, path in reports:
            handle.write(f"# Sign-off of {level}: {verdicts[level]} ({path}).\n")
        handle.write("# signed_off: the sign-off input with the same sha256 (for the constraints, that of "
                     "their source), empty where no sign-off read the file.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["file", "sha256", "bytes", "level", "view", "corner", "mode", "signed_off",
                         "generator", "source"])
        writer.writerows(rows)

    matched = sum(1 for row in rows if row[7])
    print(f"handoff: {len(rows)} files in {args.out}, {matched} of them read by the sign-off, "
          f"sign-off {verdicts['dunlin_tile']} tile, {verdicts['dunlin_ufd']} top")
    print(f"handoff: manifest {manifest}")


if __name__ == "__main__":
    main()
