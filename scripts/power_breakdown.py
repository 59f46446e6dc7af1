#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py : power by unit and group, register bank activity
# ---------------------------------------------------------------------------

import argparse
import collections
import functools
import json
import os
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SCAN_PINS = {"SI", "SE"}
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
CLOCK_CELL = re.compile(r"(BUF|INV|HB|ICG)")
GATE = re.compile(r"ICG")

GROUPS = ("clock tree", "flip-flops", "logic", "hold buffers", "repair buffers", "tile macros")

# Units by instance prefix
TILE_UNITS = (
    ("u_vertex_array.", "vertex array"),
    ("u_parent_table.", "parent table"),
    ("u_merge_arbiter.", "merge arbiter"),
    ("u_boundary_list.", "boundary list"),
    ("u_peeler.", "peeler"),
    ("u_link_port.", "link port"),
)
TOP_UNITS = (
    ("u_xbar.", "crossbar"),
    ("u_collector.", "collector"),
    ("u_ingress.", "ingress"),
    ("u_window_ctrl.", "window control"),
    ("u_apb_regs.", "APB"),
    ("u_boundary_", "tile boundaries"),
    ("u_sync_", "top level"),
)

# Buffer parts of the top, as in unit_cells.py
SPLITS = {
    "ingress": ("round buffer", "ingress rest", {"u_ingress.round_q"}, {"u_ingress.load_half_q"}),
    "collector": ("collector output buffer", "collector rest", {"u_collector.fifo_q"}, {"u_collector.fifo_rd_q"}),
}

TILE_ORDER = ("vertex array", "parent table", "merge arbiter", "boundary list", "peeler", "link port",
              "neighbour registers", "spare cells", "shared")
TOP_ORDER = ("crossbar", "collector output buffer", "collector rest", "round buffer", "ingress rest",
             "window control", "APB", "tile boundaries", "top level", "spare cells", "shared", "tiles")

# Register banks: name, pattern on the register's base name
TILE_BANKS = (
    ("weights", r"u_vertex_array\.g_edge\.weight"),
    ("growth counters", r"u_vertex_array\.g_edge\.remaining"),
    ("full and pending flags", r"u_vertex_array\.(full|pending|todo|newly_group|pending_group)"),
    ("vertex flags", r"u_vertex_array\.(defect|mark)"),
    ("vertex array control", r"u_vertex_array\."),
    ("parent table", r"u_parent_table\.parent"),
    ("root-find engine", r"u_parent_table\."),
    ("root size and lowest id", r"u_merge_arbiter\.(size|lowest)"),
    ("root parity and neutral", r"u_merge_arbiter\.(parity|neutral)"),
    ("merge arbiter control", r"u_merge_arbiter\."),
    ("boundary list tags", r"u_boundary_list\.tag"),
    ("boundary list flags", r"u_boundary_list\.(cluster_lowest|cluster_neutral|grow_flag|touched)$"),
    ("boundary list control", r"u_boundary_list\."),
    ("peeler levels and ranks", r"u_peeler\.(vertex_level|tree_rank)"),
    ("peeler corrected edges", r"u_peeler\.corrected"),
    ("peeler control", r"u_peeler\."),
    ("link port request buffer", r"u_link_port\.req_buffer"),
    ("link port output messages", r"u_link_port\.(msg_out_|rpt_data)"),
    ("link port input and command", r"u_link_port\.(req_in|rsp_in|notice_in|command)"),
    ("link port control", r"u_link_port\."),
    ("neighbour registers", r"(west_in|east_in|spine_in|nbr_[wex]_out)"),
    ("tile control", r"(reset_n|tile)$"),
)
TOP_BANKS = (
    ("crossbar input buffers", r"u_xbar\.(entry_q|held_q)"),
    ("crossbar arbitration", r"u_xbar\.(grant_q|mask_q)"),
    ("crossbar output stage", r"u_xbar\.(out_data_q|out_valid_q)"),
    ("crossbar notices", r"u_xbar\.ntc_"),
    ("crossbar credits and control", r"u_xbar\."),
    ("collector output buffer", r"u_collector\.fifo_q"),
    ("collector entries", r"u_collector\.entry_q"),
    ("collector control", r"u_collector\."),
    ("round buffer", r"u_ingress\.round_q"),
    ("ingress reference and input", r"u_ingress\.(reference_q|in_checks_q|in_index_q)"),
    ("ingress control", r"u_ingress\."),
    ("window load rounds", r"u_window_ctrl\.load_rounds_q"),
    ("window carry", r"u_window_ctrl\.carry_q"),
    ("window counters", r"u_window_ctrl\.(cycles_q|last_cycles_q|max_cycles_q|windows_q)"),
    ("window control", r"u_window_ctrl\."),
    ("APB registers", r"u_apb_regs\."),
    ("boundary command registers", r"u_boundary_\d\.cmd_"),
    ("boundary neighbour registers", r"u_boundary_\d\.(g_east|g_west|nbr_x_q)"),
    ("boundary control", r"u_boundary_\d\."),
    ("top control", r"u_sync_"),
)


def fail(message):
    sys.exit("power_breakdown: " + message)


def read_instances(path):
    if not os.path.isfile(path):
        fail("no instance table " + path)
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail("%s: unexpected header" % path)
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                fail("%s line %d is cut short" % (path, number))
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail("%s line %d not parsed: %r" % (path, number, line[:120]))
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(path + " holds no instance")
    return rows


def read_netlist(path):
    if not os.path.isfile(path):
        fail("no netlist " + path)
    text = open(path).read()
    body = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if body is None:
        fail(path + ": no module")
    top, statements = body.group(1), body.group(3)
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    for statement in statements.split(";"):
        stripped = statement.strip()
        if not stripped or re.match(r"(input|output|inout|wire)\b", stripped):
            continue
        match = instance.match(stripped)
        if match is None:
            fail("%s: statement not parsed: %r" % (path, stripped[:120]))
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            pins[pin] = [member.strip() for member in net.strip("{} ").split(",") if member.strip()]
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(path + " holds no cell")
    return top, cells


def read_activity(path):
    if not os.path.isfile(path):
        fail("no activity file " + path)
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    finished = False
    for number, line in enumerate(open(path), 1):
        if line.startswith("foreach {objects setter}"):
            finished = True
            break
        match = pattern.match(line.rstrip("\n"))
        if match is None:
            fail("%s line %d not parsed: %r" % (path, number, line[:120]))
        name = re.sub(r"\\([\[\]$])", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not finished or not activity:
        fail(path + " is cut short")
    return activity


def base_name(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


class Design:

    def __init__(self, top, cells):
        self.top = top
        self.cells = cells
        self.level = "tile" if top == "dunlin_tile" else "top"
        self.prefixes = TILE_UNITS if self.level == "tile" else TOP_UNITS
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            macro = "_ASAP7_" not in master
            for pin, nets in pins.items():
                for net in nets:
                    if macro:
                        self.loads[net].append((name, pin))
                    elif pin in OUTPUT_PINS:
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))
        self.clock_cells = self.trace_clocks()

    def is_macro(self, name):
        return "_ASAP7_" not in self.cells[name][0]

    def is_register(self, name):
        return REGISTER.match(self.cells[name][0]) is not None

    def trace_clocks(self):
        found = set()
        nets = [net for net in ("clk", "pclk") if net in self.loads]
        if not nets:
            fail("no clock net in the netlist")
        while nets:
            net = nets.pop()
            for name, pin in self.loads.get(net, []):
                if name in found or self.is_macro(name) or self.is_register(name):
                    continue
                master, pins = self.cells[name]
                if not CLOCK_CELL.match(master) or (GATE.match(master) and pin != "CLK"):
                    continue
                found.add(name)
                nets.extend(net for pin, members in pins.items() if pin in OUTPUT_PINS for net in members)
        return found

    def named_unit(self, name):
        for prefix, unit in self.prefixes:
            if name.startswith(prefix):
                return unit
        if name.startswith("spare_"):
            return "spare cells"
        if self.level == "tile" and re.match(r"(west_in|east_in|spine_in|nbr_[wex]_out|reset_n|tile)(\[|\$|$)", name):
            return "neighbour registers"
        if self.level == "top" and name in self.cells and self.is_macro(name):
            return "tiles"
        if self.level == "top" and re.match(r"u_tile_\d_\d+$", name):
            return "top level"
        return None

    @functools.lru_cache(None)
    def forward(self, name):
        found = set()
        for pin, nets in self.cells[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                loads = [load for load in self.loads.get(net, []) if load[1] not in SCAN_PINS]
                for load, _ in loads:
                    if self.is_macro(load):
                        found.add("tile port")
                    elif self.is_register(load):
                        found.add(base_name(load))
                    else:
                        found |= self.forward(load)
        return frozenset(found)

    @functools.lru_cache(None)
    def clock_sinks(self, name):
        found = set()
        for pin, nets in self.cells[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for load, _ in self.loads.get(net, []):
                    if load in self.clock_cells:
                        found |= self.clock_sinks(load)
                    elif self.is_register(load) or self.is_macro(load):
                        found.add(load)
        return frozenset(found)

    @functools.lru_cache(None)
    def backward(self, name):
        found = set()
        for pin, nets in self.cells[name][1].items():
            if pin in OUTPUT_PINS or pin in SCAN_PINS:
                continue
            for net in nets:
                source = self.driver.get(net)
                if source is None:
                    found.add("port")
                elif self.is_register(source):
                    found.add(base_name(source))
                else:
                    found |= self.backward(source)
        return frozenset(found)

    def units_of(self, bases):
        return {self.named_unit(base) or "top level" for base in bases if base not in ("port", "tile port")}

    def unit(self, name):
        unit = self.named_unit(name)
        if unit is None:
            if name not in self.cells:
                return None
            ahead = self.units_of(self.forward(name))
            behind = self.units_of(self.backward(name)) if not self.is_register(name) else set()
            if len(ahead) == 1:
                unit = ahead.pop()
            elif len(behind) == 1:
                unit = behind.pop()
            elif self.level == "tile" or ahead or behind:
                unit = "shared"
            else:
                unit = "top level"
        if unit in SPLITS:
            part, rest, bank, reader = SPLITS[unit]
            base = base_name(name)
            if name in self.cells and self.is_register(name):
                return part if base in bank else rest
            ahead, behind = self.forward(name), self.backward(name)
            if (ahead and ahead <= bank) or (behind and behind <= bank | reader):
                return part
            return rest
        return unit

    def group(self, name, master):
        if "_ASAP7_" not in master:
            return "tile macros"
        if name in self.clock_cells or GATE.match(master):
            return "clock tree"
        if REGISTER.match(master):
            return "flip-flops"
        if re.match(r"hold\d+$", name):
            return "hold buffers"
        if re.match(r"(rebuffer|load_slew|max_length)\d+$", name):
            return "repair buffers"
        return "logic"


def breakdown(design, rows, macro_mw):
    table = collections.defaultdict(float)
    cells = collections.Counter()
    missing = [name for name in design.cells if name not in rows]
    if missing:
        fail("%d netlist cells have no power row, the first %s" % (len(missing), missing[0]))
    for name, (master, values) in rows.items():
        if name not in design.cells:
            if PHYSICAL.match(master):
                if values[3] != 0.0:
                    fail("physical cell %s draws power" % name)
                continue
            fail("instance %s is not in the netlist" % name)
        unit = design.unit(name)
        if unit is None:
            fail("no unit for " + name)
        group = design.group(name, master)
        power = values[3] * 1e3
        if group == "tile macros":
            power = macro_mw
        cells[unit] += 1

        # A clock cell that feeds several units is shared out by its register sinks.
        if group == "clock tree" and unit == "shared":
            sinks = collections.Counter("tile boundaries" if design.is_macro(sink) else design.unit(sink)
                                        for sink in design.clock_sinks(name))
            if sinks:
                for sink_unit, count in sinks.items():
                    table[sink_unit, group] += power * count / sum(sinks.values())
                continue
        table[unit, group] += power
    return table, cells


def print_table(title, rows, columns, widths):
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(column).ljust(width) for column, width in zip(columns, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def report_power(design, table, cells, figures):
    order = TILE_ORDER if design.level == "tile" else TOP_ORDER
    groups = [group for group in GROUPS if any(table[unit, group] for unit in order)]
    rows = []
    for unit in order:
        if not cells[unit]:
            continue
        values = [table[unit, group] for group in groups]
        rows.append([unit, cells[unit]] + ["%.4f" % value for value in values] + ["%.4f" % sum(values)])
    totals = [sum(table[unit, group] for unit in order) for group in groups]
    if abs(sum(totals) - figures["power_mw"]) > 1e-3 * max(figures["power_mw"], 1.0):
        fail("instance sum %.4f mW differs from the report's %.4f mW" % (sum(totals), figures["power_mw"]))
    rows.append(["total", sum(cells.values())] + ["%.4f" % value for value in totals] + ["%.4f" % sum(totals)])
    print_table("Power by unit and group (mW)", rows, ["Unit", "Cells"] + list(groups) + ["Total"],
                [24, 6] + [max(len(group), 8) for group in groups] + [8])
    print("report power_mw %.4f, instance sum %.4f" % (figures["power_mw"], sum(totals)))
    print("report clock %.4f sequential %.4f combinational %.4f macro %.4f mW" % (
        figures["clock_power_mw"], figures["sequential_power_mw"], figures["combinational_power_mw"],
        figures["macro_power_mw"]))
    print()


def clock_shares(design, rows):
    shares = collections.defaultdict(float)
    for name in design.clock_cells:
        sinks = design.clock_sinks(name)
        for sink in sinks:
            shares[sink] += rows[name][1][3] * 1e3 / len(sinks)
    return shares


def report_banks(design, rows, activity, clock):
    if clock not in activity:
        fail("no activity on clock " + clock)
    cycles_per_second = activity[clock][0] / 2.0
    banks = TILE_BANKS if design.level == "tile" else TOP_BANKS
    shares = collections.defaultdict(list)
    registers = collections.defaultdict(list)
    power = collections.defaultdict(float)
    clock_power = clock_shares(design, rows)
    for name, (master, pins) in design.cells.items():
        if not design.is_register(name) or name.startswith("spare_"):
            continue
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        if len(outputs) != 1:
            fail("register %s has outputs %s" % (name, outputs))
        pin = name + "." + outputs[0]
        if pin not in activity:
            fail("no activity on " + pin)
        base = base_name(name)
        bank = next((bank for bank, pattern in banks if re.match(pattern, base)), None)
        if bank is None:
            fail("register %s is in no bank" % name)
        share = activity[pin][0] / cycles_per_second
        shares[bank].append(share)
        registers[base].append(share)
        power[bank] += rows[name][1][3] * 1e3 + clock_power[name]
    table = []
    for bank, _ in banks:
        values = shares.get(bank)
        if values:
            table.append([bank, len(values), "%.4f" % (100.0 * sum(values) / len(values)),
                          "%.4f" % (100.0 * max(values)), "%.3f" % min(100.0, 100.0 * sum(values)),
                          sum(1 for value in values if value == 0.0), "%.4f" % power[bank]])
    print_table("Register banks: output changes in % of clock cycles, power of flops and their clock share (mW)",
                table, ["Bank", "Bits", "Mean %", "Max %", "Sum %", "Never", "Power"], [30, 5, 8, 8, 8, 5, 8])
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a power-only sign-off run")
    parser.add_argument("--macro-mw", type=float, default=None, help="power of each tile at the top")
    parser.add_argument("--banks", action="store_true", help="also register bank activity")
    parser.add_argument("--registers", action="store_true", help="also each register's activity")
    arguments = parser.parse_args()

    report = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(report):
        fail("no report " + report)
    figures = json.load(open(report))["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail("%s has no %s" % (report, key))

    rows = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
    top, cells = read_netlist(os.path.join(arguments.run, "layout", "final.v"))
    design = Design(top, cells)
    macros = [name for name in cells if design.is_macro(name)]
    macro_mw = arguments.macro_mw
    if macros and macro_mw is None:
        macro_mw = figures["macro_power_mw"] / len(macros)
    print("%s: %s, %d instances, %d in the netlist, %d on clock nets" % (
        arguments.run, top, len(rows), len(cells), len(design.clock_cells)))
    print()
    table, counts = breakdown(design, rows, macro_mw or 0.0)
    report_power(design, table, counts, figures)

    if arguments.banks or arguments.registers:
        activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
        registers = report_banks(design, rows, activity, "clk")
        if arguments.registers:
            rows = [[base, len(values), "%.4f" % (100.0 * sum(values) / len(values)), "%.4f" % (100.0 * max(values))]
                    for base, values in sorted(registers.items())]
            print_table("Registers: output changes in % of clock cycles", rows,
                        ["Register", "Bits", "Mean %", "Max %"], [44, 5, 8, 8])


if __name__ == "__main__":
    main()
