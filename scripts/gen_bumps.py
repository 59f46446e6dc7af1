#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_bumps.py : bump map and grid feed points from the floorplan
# ---------------------------------------------------------------------------

import argparse
import csv
import re
import sys

# ---------------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------------
NETS = ("VDD", "VDD_DEC", "VSS")


# Die box, tile places and the straps of each supply net on one layer, in um.
def read_def(path, layer):
    units = 1000.0
    die = None
    tiles = []
    straps = {net: [] for net in NETS}
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", text)]
                die = [v / units for v in numbers[:4]]
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("SPECIALNETS"):
                section = "specialnets"
            elif text.startswith("END "):
                section = None
            elif section == "components":
                statement += " " + text
                if text.endswith(";"):
                    match = re.search(r"- (\S+) dunlin_tile .*?\( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match:
                        tiles.append((match.group(1), float(match.group(2)) / units,
                                      float(match.group(3)) / units, match.group(4)))
                    statement = ""
            elif section == "specialnets":
                if text.startswith("- "):
                    net = text.split()[1]
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", text)
                if match and net in straps and match.group(1) == layer:
                    width = float(match.group(2)) / units
                    x1 = float(match.group(3)) / units
                    y1 = float(match.group(4)) / units
                    x2 = x1 if match.group(5) == "*" else float(match.group(5)) / units
                    y2 = y1 if match.group(6) == "*" else float(match.group(6)) / units
                    straps[net].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width))
    if die is None:
        sys.exit(f"gen_bumps: {path} has no DIEAREA")
    return die, tiles, straps


def read_tile_size(path):
    with open(path) as handle:
        match = re.search(r"MACRO dunlin_tile\b.*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S)
    if not match:
        sys.exit(f"gen_bumps: {path} has no outline of dunlin_tile")
    return float(match.group(1)), float(match.group(2))


def tile_boxes(tiles, size):
    return [(name, x, y, x + size[0], y + size[1]) for name, x, y, _ in tiles]


# ---------------------------------------------------------------------------
# Bump grid
# ---------------------------------------------------------------------------
# A grid of the given pitch centred on the die, every pad inside it.
def bump_sites(die, pitch, pad):
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int((width - pad) // pitch) + 1
    rows = int((height - pad) // pitch) + 1
    x0 = die[0] + (width - (columns - 1) * pitch) / 2
    y0 = die[1] + (height - (rows - 1) * pitch) / 2
    return [(row, column, x0 + column * pitch, y0 + row * pitch)
            for row in range(rows) for column in range(columns)]


# Bumps on the spine carry VDD; over the tile rows VDD_DEC and VSS alternate in a
# checkerboard, so that every tile has VDD_DEC bumps in both of its bump rows.
def assign_nets(sites, spine):
    bumps = []
    for row, column, x, y in sites:
        if spine[0] <= y <= spine[1]:
            net = "VDD"
        else:
            net = "VDD_DEC" if (row + column) % 2 == 0 else "VSS"
        bumps.append({"name": f"B{row}_{column}", "row": row, "column": column,
                      "x": x, "y": y, "net": net})
    return bumps


# Points on each strap of the bump's net that runs whole under its pad: on the strap's
# centre line at the pad's middle and a quarter of the pad above and below.
def feed_points(bump, straps, pad):
    half = pad / 2
    points = []
    for x1, y1, x2, y2, width in straps[bump["net"]]:
        vertical = (x2 - x1) < (y2 - y1)
        if not vertical:
            continue
        centre = (x1 + x2) / 2
        if abs(centre - bump["x"]) + width / 2 > half:
            continue
        for step in (-0.25, 0.0, 0.25):
            y = bump["y"] + step * pad
            if y1 <= y <= y2:
                points.append((centre, y))
    return points


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Bump map and grid feed points from the power-grid DEF")
    parser.add_argument("def_file", help="DEF of the power-grid stage")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=20.0, help="bump pad size in um")
    parser.add_argument("--tile-lef", required=True, help="LEF of the tile, for its outline")
    parser.add_argument("--layer", default="M9", help="layer that the pads land on")
    parser.add_argument("--map", required=True, help="bump map CSV to write")
    parser.add_argument("--feeds", required=True, help="feed point CSV to write")
    parser.add_argument("--sources", required=True, help="sign-off source table to write")
    args = parser.parse_args()

    die, tiles, straps = read_def(args.def_file, args.layer)
    tile_size = read_tile_size(args.tile_lef)
    if len(tiles) != 8:
        sys.exit(f"gen_bumps: {args.def_file} places {len(tiles)} tiles, expected 8")
    boxes = tile_boxes(tiles, tile_size)
    south = [box for box, tile in zip(boxes, tiles) if tile[3] == "N"]
    north = [box for box, tile in zip(boxes, tiles) if tile[3] == "FS"]
    if len(south) != 4 or len(north) != 4:
        sys.exit("gen_bumps: expected four tiles at R0 and four at MX")
    spine = (max(box[4] for box in south), min(box[2] for box in north))

    bumps = assign_nets(bump_sites(die, args.pitch, args.pad), spine)

    # Every tile needs a VDD_DEC bump in each of its bump rows.
    half = args.pad / 2
    for name, x1, y1, x2, y2 in boxes:
        over = [b for b in bumps if x1 < b["x"] + half and b["x"] - half < x2 and y1 <= b["y"] <= y2]
        for row in sorted({b["row"] for b in over}):
            if not any(b["net"] == "VDD_DEC" and b["row"] == row for b in over):
                sys.exit(f"gen_bumps: tile {name} has no VDD_DEC bump in bump row {row}")

    feeds = []
    for bump in bumps:
        points = feed_points(bump, straps, args.pad)
        if not points:
            sys.exit(f"gen_bumps: bump {bump['name']} ({bump['net']}) has no {args.layer} strap of its net under its pad")
        bump["straps"] = len({x for x, _ in points})
        feeds += [(bump["net"], args.layer, x, y, bump["name"]) for x, y in points]

    # Bump map
    with open(args.map, "w", newline="") as handle:
        handle.write("# Generated by scripts/gen_bumps.py (make top-bump-map) from the power-grid DEF; do not edit.\n")
        handle.write(f"# Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, tile {tile_size[0]:.3f} x {tile_size[1]:.3f} um, "
                     f"pitch {args.pitch:g} um, pad {args.pad:g} um; centres in um from the die origin.\n")
        handle.write("# straps: top-metal straps of the bump's net that run under its pad.\n")
        writer = csv.writer(handle)
        writer.writerow(["bump", "row", "column", "x_um", "y_um", "net", "pad_um", "straps"])
        for bump in bumps:
            writer.writerow([bump["name"], bump["row"], bump["column"], f"{bump['x']:.3f}",
                             f"{bump['y']:.3f}", bump["net"], f"{args.pad:g}", bump["straps"]])

    # Feed points
    with open(args.feeds, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "layer", "x_um", "y_um", "bump"])
        for net, layer, x, y, name in feeds:
            writer.writerow([net, layer, f"{x:.3f}", f"{y:.3f}", name])

    # Sign-off sources
    with open(args.sources, "w") as handle:
        handle.write("# Generated by scripts/gen_bumps.py (make top-bump-map) from the power-grid DEF; do not edit.\n")
        handle.write("# Feed points of each supply net on the top-metal straps under its bump pads.\n")
        handle.write("[power.sources]\n")
        for net in NETS:
            points = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for n, layer, x, y, _ in feeds if n == net)
            handle.write(f"{net} = [{points}]\n")

    counts = {net: sum(1 for b in bumps if b["net"] == net) for net in NETS}
    print("gen_bumps: " + ", ".join(f"{net} {counts[net]} bumps" for net in NETS)
          + f", {len(feeds)} feed points")


if __name__ == "__main__":
    main()
