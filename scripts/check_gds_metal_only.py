# ---------------------------------------------------------------------------
# check_gds_metal_only.py : metal-only change between two layouts
# ---------------------------------------------------------------------------

import argparse
import re
import sys
import time
from collections import Counter

import klayout.db as db

# Routing and cut layers by their names in the kit's layer map, with their
# pin and label purposes.
METAL_NAME = re.compile(r"^(M\d+|V\d+)(\.(PIN|LABEL))?$")
MAP_ENTRY = re.compile(r"'\s*([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)\s*'")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Pass only if two layouts differ in metal and via layers alone.")
    parser.add_argument("--base", required=True, help="layout before the change")
    parser.add_argument("--changed", required=True, help="layout after the change")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file, for its layer map")
    parser.add_argument("--report", required=True)
    parser.add_argument("--examples", type=int, default=5)
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def metal_layers(tech):
    with open(tech) as handle:
        text = handle.read()
    found = {}
    for name, layer, datatype in MAP_ENTRY.findall(text):
        if METAL_NAME.match(name):
            found[(int(layer), int(datatype))] = name
    names = set(found.values())
    for needed in ("M1", "V1"):
        if needed not in names:
            raise SystemExit(f"check_gds_metal_only: no layer {needed} in the layer map of {tech}")
    return found


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"check_gds_metal_only: {path} has no cell {top}")
    return layout, cell


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


# Layers that a cell's layout uses, itself and below.
def cell_layers(layout, cell, keys):
    used = set()
    for key, index in keys.items():
        if not cell.bbox_per_layer(index).empty():
            used.add(key)
    return used


# Every placement of these cells below the top, flattened, as cell name and
# transformation.
def placements(layout, top, names):
    found = Counter()
    iterator = top.begin_instances_rec()
    iterator.targets = [layout.cell(name).cell_index() for name in names if layout.cell(name) is not None]
    while not iterator.at_end():
        child = layout.cell(iterator.inst_cell().cell_index())
        trans = iterator.trans() * iterator.inst_trans()
        found[(child.name, str(trans))] += 1
        iterator.next()
    return found


# Texts of the top cell itself; the cells' own are compared with their layouts.
def texts(top, index):
    found = Counter()
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        found[(text.string, text.x, text.y)] += 1
    return found


def main():
    arguments = parse_arguments()
    started = time.time()
    metal = metal_layers(arguments.tech)
    base, base_top = read(arguments.base, arguments.top)
    changed, changed_top = read(arguments.changed, arguments.top)
    results = []

    def verdict(name, passed, detail):
        results.append(f"{'PASS' if passed else 'FAIL'} {name:<16} {detail}")

    verdict("units", base.dbu == changed.dbu, f"database units {base.dbu} and {changed.dbu} um")
    verdict("outline", base_top.bbox() == changed_top.bbox(), f"{base_top.bbox()} and {changed_top.bbox()}")

    # Layer by layer, flat
    base_keys = layer_keys(base)
    changed_keys = layer_keys(changed)
    layer_rows = []
    outside = []
    # Hierarchical regions: equal cells in equal places cancel without
    # flattening.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    for key in sorted(set(base_keys) | set(changed_keys)):
        before = db.Region()
        after = db.Region()
        if key in base_keys:
            before = db.Region(base_top.begin_shapes_rec(base_keys[key]), store)
        if key in changed_keys:
            after = db.Region(changed_top.begin_shapes_rec(changed_keys[key]), store)
        difference = before ^ after
        text_before = texts(base_top, base_keys[key]) if key in base_keys else Counter()
        text_after = texts(changed_top, changed_keys[key]) if key in changed_keys else Counter()
        text_changes = sum(((text_before - text_after) + (text_after - text_before)).values())
        name = metal.get(key, "")
        empty = difference.is_empty()
        area = 0.0 if empty else difference.area() * base.dbu * base.dbu
        shapes = 0 if empty else difference.count()
        layer_rows.append(f"  {key[0]:>3}/{key[1]:<3} {name or '-':<9} {'metal' if name else 'base':<5} "
                          f"{shapes:>7} shapes differ  {area:10.3f} um2  {text_changes} texts")
        if (not empty or text_changes) and not name:
            box = difference.bbox()
            where = f" near ({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f})" if not box.empty() else ""
            outside.append(f"{key[0]}/{key[1]}: {shapes} shapes, {text_changes} texts{where}")
    verdict("base_layers", not outside,
            f"{len(outside)} layers outside metal and via differ" + (f": {'; '.join(outside[:arguments.examples])}" if outside else ""))

    # Cells that draw a base layer stay where they were, and are the same
    # cells; placements of via cells may change with the routes.
    base_cells = {}
    for layout, top in ((base, base_top), (changed, changed_top)):
        keys = layer_keys(layout)
        for index in top.called_cells():
            cell = layout.cell(index)
            base_cells.setdefault(cell.name, set()).update(key for key in cell_layers(layout, cell, keys) if key not in metal)
    device = {name for name, layers in base_cells.items() if layers}
    before = placements(base, base_top, device)
    after = placements(changed, changed_top, device)
    gone = before - after
    new = after - before
    examples = [f"{name} at {trans} gone" for name, trans in list(gone)[:arguments.examples]] + \
               [f"{name} at {trans} new" for name, trans in list(new)[:arguments.examples]]
    verdict("cells", not gone and not new,
            f"{sum(before.values())} and {sum(after.values())} placements of {len(device)} cells with base layers, "
            f"{sum(gone.values())} gone, {sum(new.values())} new" + (f": {'; '.join(examples)}" if examples else ""))

    # The cells' own layouts
    redrawn = []
    base_keys = layer_keys(base)
    changed_keys = layer_keys(changed)
    for name in sorted(device):
        one = base.cell(name)
        two = changed.cell(name)
        if one is None or two is None:
            continue
        for key in sorted(set(base_keys) | set(changed_keys)):
            left = db.Region(one.begin_shapes_rec(base_keys[key])) if key in base_keys else db.Region()
            right = db.Region(two.begin_shapes_rec(changed_keys[key])) if key in changed_keys else db.Region()
            if not (left ^ right).is_empty():
                redrawn.append(f"{name} on {key[0]}/{key[1]}")
                break
    verdict("cell_layouts", not redrawn,
            f"{len(redrawn)} cells drawn differently" + (f": {'; '.join(redrawn[:arguments.examples])}" if redrawn else ""))

    failed = sum(1 for line in results if line.startswith("FAIL"))
    metal_names = sorted(set(metal.values()), key=lambda name: (name[0], int(re.sub(r"\D", "", name.split(".")[0]))))
    lines = [f"metal-only check of {arguments.changed} against {arguments.base}, top {arguments.top}",
             f"metal and via layers from {arguments.tech}: {' '.join(metal_names)}",
             *results,
             "layers:",
             *layer_rows,
             f"{'FAIL' if failed else 'PASS'} metal_only {failed} of {len(results)} items failed "
             f"in {time.time() - started:.1f} s"]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
