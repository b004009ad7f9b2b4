#!/usr/bin/env python3
"""Tables of the cells that the layout flow added to one level, from its routed layout and reports."""

import argparse
import json
import os
import math
import re
import sys
from collections import defaultdict

KINDS = [
    ("hold", re.compile(r"^hold\d")),
    ("slew", re.compile(r"^(load_slew|wire|max_length)\d")),
    ("setup", re.compile(r"^(rebuffer|split)\d")),
    ("clock", re.compile(r"^(clkbuf_|clk_tap_|clk_trunk_|macro_clkbuf)|_delay_\d+$")),
    ("port", re.compile(r"^(input|output)\d|_port_buffer$")),
    ("remap", re.compile(r"^remap\d")),
]
KIND_TITLES = {
    "hold": "hold repair",
    "slew": "slew, capacitance and length repair",
    "setup": "setup rebuffer",
    "clock": "clock tree",
    "port": "port buffer (and scan port buffer)",
    "remap": "setup repair, logic remapped (not a buffer)",
    "tie": "tie cells of the floorplan's repair",
}
SLEW_NAMES = re.compile(r"^(load_slew|wire|max_length)")
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|PHY)")
REPORT_FIELDS = ["instance", "cell", "delay_min_ps", "delay_max_ps", "slack_min_ps", "slack_max_ps", "start", "end"]
LONG_NET_UM = 100.0
HOLD_BAR_PS = 0.0
# The router's timer and sign-off's part by up to 1.7 ps on the shard's data paths at SS (run 61's
# candidate_index[16] at +22.3 against +24.0 ps); another design, SDC or SPEF parts by far more.
SESSION_TOLERANCE_PS = 2.0


class Fail(Exception):
    pass


def fail(message):
    raise Fail(message)


def bare(name):
    return name.replace("\\", "")


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return None


# LEF: sizes, classes and pin directions
def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                fail(f"LEF {path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            macros[name] = {"area": float(size.group(1)) * float(size.group(2)),
                            "class": kind.group(1), "pins": pins}
    if not macros:
        fail("no macros in the LEFs")
    return macros


# DEF: components, ports, nets with their routed wire by layer
def def_sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"DEF {path}: no UNITS")
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            fail(f"DEF {path}: no {name} section")
        entries = [entry for entry in re.split(r"^\s*- ", match.group(2), flags=re.M) if entry.strip()]
        if len(entries) != int(match.group(1)):
            fail(f"DEF {path}: {name} holds {len(entries)} entries against {match.group(1)} declared")
        sections[name] = entries
    return int(units.group(1)), sections


def wire_lengths(route, scale):
    lengths = defaultdict(float)
    for segment in re.split(r"\bNEW\b", route):
        tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("RECT", "VIRTUAL"):
                # A patch adds no length, and a virtual jump starts a new wire.
                close = tokens.index(")", index)
                if token == "VIRTUAL":
                    add_length(lengths, layer, points, scale)
                    points = []
                index = close + 1
            elif token == "(":
                close = tokens.index(")", index)
                coordinates = tokens[index + 1:close]
                if len(coordinates) < 2:
                    fail(f"DEF route point {' '.join(tokens[index:close + 1])} cannot be parsed")
                previous = points[-1] if points else (None, None)
                x = previous[0] if coordinates[0] == "*" else int(coordinates[0])
                y = previous[1] if coordinates[1] == "*" else int(coordinates[1])
                if x is None or y is None:
                    fail(f"DEF route point {' '.join(tokens[index:close + 1])} has no point before it")
                points.append((x, y))
                index = close + 1
            else:
                index += 1
        add_length(lengths, layer, points, scale)
    return lengths


def add_length(lengths, layer, points, scale):
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / scale


def read_def(path):
    scale, sections = def_sections(path)
    components = {}
    places = {}
    for entry in sections["COMPONENTS"]:
        fields = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if len(fields) < 2 or not place:
            fail(f"DEF {path}: component entry '{entry.strip()[:60]}' cannot be parsed")
        components[bare(fields[0])] = fields[1]
        places[bare(fields[0])] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    ports = {}
    for entry in sections["PINS"]:
        name = bare(entry.split()[0])
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if not direction or not net or not place:
            fail(f"DEF {path}: pin {name} has no DIRECTION, NET or place")
        ports[name] = direction.group(1)
        places[("PIN", name)] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    nets = {}
    for entry in sections["NETS"]:
        head, _, route = entry.partition("+ ROUTED")
        name = bare(head.split()[0])
        head = head.split("+")[0]
        pins = [(bare(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        lengths = wire_lengths(route.split(" + ")[0].split(";")[0], scale) if route else {}
        nets[name] = {"pins": pins, "layers": dict(lengths), "length": sum(lengths.values())}
    return components, ports, nets, places


# Reports of the timing sessions
def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing report {path}: {error}")
    if not lines or not lines[0].startswith("buffer_report "):
        fail(f"report {path}: no buffer_report header")
    header = lines[0].split()
    if len(header) != 5 or header[1] != "mode" or header[3] != "corner":
        fail(f"report {path}: header '{lines[0]}' cannot be parsed")
    mode, corner = header[2], header[4]
    worst = None
    registers = None
    rows = {}
    state = "head"
    for number, line in enumerate(lines[1:], 2):
        if state == "head":
            if line.startswith("worst registers "):
                parts = line.split()
                if len(parts) != 6 or parts[2] != "setup" or parts[4] != "hold":
                    fail(f"report {path} line {number}: '{line}' cannot be parsed")
                registers = (number_or_none(parts[3], path, number), number_or_none(parts[5], path, number))
            elif line.startswith("worst "):
                parts = line.split()
                if len(parts) != 5 or parts[1] != "setup" or parts[3] != "hold":
                    fail(f"report {path} line {number}: '{line}' cannot be parsed")
                worst = (number_or_none(parts[2], path, number), number_or_none(parts[4], path, number))
            elif line == "section buffers":
                state = "fields"
            elif line.startswith("fields ") or line.startswith("end "):
                fail(f"report {path} line {number}: no section buffers ahead of '{line}'")
            else:
                fail(f"report {path} line {number}: '{line}' cannot be parsed")
        elif state == "fields":
            if line.split() != ["fields"] + REPORT_FIELDS:
                fail(f"report {path} line {number}: columns are not {' '.join(REPORT_FIELDS)}")
            state = "rows"
        elif state == "rows":
            if line.startswith("end buffers "):
                declared = line.split()[2]
                if not declared.isdigit() or int(declared) != len(rows):
                    fail(f"report {path}: {len(rows)} rows against {declared} at its end")
                state = "done"
                continue
            fields = line.split("\t")
            if len(fields) != len(REPORT_FIELDS):
                fail(f"report {path} line {number}: '{line}' cannot be parsed")
            values = [number_or_none(value, path, number) for value in fields[2:6]]
            rows[fields[0]] = dict(zip(REPORT_FIELDS[1:], [fields[1]] + values + fields[6:]))
        else:
            fail(f"report {path} line {number}: '{line}' after the end of the buffers section")
    if worst is None or registers is None:
        fail(f"report {path}: no worst line, or none for the registers")
    if state != "done":
        fail(f"report {path}: section buffers has no end (truncated)")
    return mode, corner, (worst, registers), rows


def signoff_register_slacks(path):
    """The sign-off's worst setup and hold slack at the data ends of registers and macros, in ps. The
    clock gates' enables (ENA) are left out, as in the sessions."""
    found = {"setup": None, "hold": None}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"sign-off timing facts {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 6 or fields[2] not in ("setup", "hold") \
                or fields[5].endswith("/ENA"):
            continue
        try:
            value = float(fields[4]) * 1e3
        except ValueError:
            fail(f"sign-off timing facts {path} line {number}: '{line}' cannot be parsed")
        side = fields[2]
        if found[side] is None or value < found[side]:
            found[side] = value
    if None in found.values():
        fail(f"sign-off timing facts {path}: no setup or hold slack")
    return found


def number_or_none(text, path, number):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"report {path} line {number}: '{text}' is not a number")
    if math.isnan(value):
        fail(f"report {path} line {number}: '{text}' is not a number")
    return value


def read_power(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing power table {path}: {error}")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != columns:
        fail(f"power table {path}: columns are not {' '.join(columns)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"power table {path} line {number}: '{line}' cannot be parsed")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"power table {path} line {number}: '{line}' cannot be parsed")
        power[bare(fields[0])] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                                  "leakage": values[2], "total": values[3]}
    return power


def synthesized_instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the synthesized netlist {path}: {error}")
    names = set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[^\s(]+)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "assign"):
            names.add(bare(match.group(2)))
    if not names:
        fail(f"no instances in the synthesized netlist {path}")
    return names


# Connectivity: the driver and loads of every net, and the nets of every instance
class Netlist:
    def __init__(self, components, ports, nets, macros):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for name, net in nets.items():
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    end = ("PIN", pin)
                    output = ports.get(pin) == "INPUT"
                else:
                    cell = components.get(inst)
                    if cell is None:
                        fail(f"net {name} reaches instance {inst}, which the DEF does not place")
                    if cell not in macros:
                        fail(f"cell {cell} of {inst} is in no LEF")
                    direction, use = macros[cell]["pins"].get(pin, ("INPUT", "SIGNAL"))
                    if use in ("POWER", "GROUND"):
                        continue
                    end = (inst, pin)
                    output = direction == "OUTPUT"
                    self.net_of[end] = name
                if output:
                    self.driver[name] = end
                else:
                    self.loads[name].append(end)

    def input_net(self, inst):
        return self.net_of.get((inst, "A"))

    def output_net(self, inst):
        return self.net_of.get((inst, "Y"))


def cell_class(netlist, inst):
    cell = netlist.components.get(inst)
    return netlist.macros[cell]["class"] if cell else None


# A buffer's tree: its start (the driver ahead of every flow buffer), and its ends (the loads
# past every flow buffer)
def tree_of(netlist, chain_members, inst):
    start_net = netlist.input_net(inst)
    seen = {inst}
    while True:
        if start_net is None:
            fail(f"buffer {inst} has no input net")
        driver = netlist.driver.get(start_net)
        if driver is None or driver[0] not in chain_members or driver[0] in seen:
            break
        seen.add(driver[0])
        start_net = netlist.input_net(driver[0])
    ends = []
    waiting = [netlist.output_net(inst)]
    visited = set()
    while waiting:
        net = waiting.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for load in netlist.loads.get(net, []):
            if load[0] in chain_members:
                waiting.append(netlist.output_net(load[0]))
            else:
                ends.append(load)
    return start_net, driver, ends


def place_of(netlist, end):
    return netlist.places[("PIN", end[1])] if end[0] == "PIN" else netlist.places[end[0]]


def span(netlist, start, ends):
    if start is None or not ends:
        return 0.0
    x0, y0 = place_of(netlist, start)
    return max(abs(x - x0) + abs(y - y0) for x, y in (place_of(netlist, end) for end in ends))


def pin_end(netlist, name, where):
    if name == "none":
        return None
    if "/" not in name:
        if name not in netlist.ports:
            fail(f"{where}: port {name} is not in the DEF")
        return ("PIN", name)
    inst, pin = name.rsplit("/", 1)
    if inst not in netlist.components:
        fail(f"{where}: instance {inst} is not in the DEF")
    return (inst, pin)


def classify(level, netlist, starts, ends, reach):
    def instance_name(end):
        return end[0] if end and end[0] != "PIN" else ""

    def port_name(end):
        return end[1] if end and end[0] == "PIN" else ""

    points = starts + ends
    cells = {end: netlist.components.get(end[0], "") for end in points if end[0] != "PIN"}
    for end in ends:
        if end[0] == "PIN" and end[1].startswith("scan_out"):
            return "scan shift links"
        if end[1] == "SI" and cells.get(end, "").startswith("SDF"):
            return "scan shift links"
        if level == "top" and end[1].startswith("scan_in") and cell_class(netlist, end[0]) == "BLOCK":
            return "scan shift links"
    if any(port_name(start) in ("scan_en", "test_mode") for start in starts):
        return "scan enable and test mode"
    for end in points:
        name = instance_name(end)
        if re.search(r"stage_[12]", name) or re.search(r"(^|\.)u_\w*sync\.", name):
            return "synchronizers"
    if level == "top":
        if any(re.match(r"(cmd|del)_", port_name(end)) for end in points):
            return "command and delete ports"
        if any(end[0] != "PIN" and cell_class(netlist, end[0]) == "BLOCK" for end in points):
            return "shard ports"
    else:
        if any(end[0] == "PIN" for end in points):
            return "shard ports"
        if any(end[0] != "PIN" and cell_class(netlist, end[0]) == "BLOCK" for end in ends):
            return "macro inputs"
    if reach > LONG_NET_UM:
        return f"long nets (over {LONG_NET_UM:.0f} um)"
    return "other register paths"


GROUP_ORDER = ["clock network", "command and delete ports", "shard ports", "macro inputs",
               "long nets (over 100 um)", "scan shift links", "scan enable and test mode",
               "synchronizers", "other register paths", "constants"]


def table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["shard", "top"], required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--reports", nargs="+", required=True)
    parser.add_argument("--slew-nets", help="slew net report of the global routing stage")
    parser.add_argument("--slew-lengths", help="global route lengths of those nets by layer")
    parser.add_argument("--slew-estimate", help="SPEF estimated from that global route")
    parser.add_argument("--rc", help="the platform's layer R and C script")
    parser.add_argument("--spef", help="routed SPEF for the slew nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="also write one line a hold chain to this file")
    parser.add_argument("--stages", nargs="+", required=True, help="the flow's cells at each stage, in order")
    arguments = parser.parse_args()
    try:
        text = triage(arguments)
    except Fail as error:
        print(f"FAIL buffer_triage {arguments.design}: {error}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"buffer_triage {arguments.design}: tables in {arguments.out}")
    return 0


def triage(arguments):
    macros = read_lefs(arguments.lefs)
    components, ports, nets, places = read_def(arguments.def_file)
    netlist = Netlist(components, ports, nets, macros)
    netlist.places = places
    synthesized = synthesized_instances(arguments.synth)
    power = read_power(arguments.power)
    try:
        figures = json.load(open(arguments.signoff_report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"sign-off report {arguments.signoff_report}: {error}")

    # Every placed instance has a power line and every power line a placed instance
    missing = sorted(set(components) - set(power))
    extra = sorted(set(power) - set(components))
    if missing or extra:
        fail(f"{len(missing)} placed instances without power (first {missing[:3]}), "
             f"{len(extra)} power lines without an instance (first {extra[:3]})")

    # Sessions: mode and corner each once
    sessions = {}
    for path in arguments.reports:
        mode, corner, worst, rows = read_report(path)
        if (mode, corner) in sessions:
            fail(f"report {path}: mode {mode} corner {corner} given twice")
        sessions[(mode, corner)] = (worst, rows, path)
    needed = [(mode, corner) for mode in ("func", "shift") for corner in ("FF", "SS")]
    for key in needed:
        if key not in sessions:
            fail(f"no report for mode {key[0]} at {key[1]}")

    # Flow-added instances: named by the flow, and neither synthesized nor physical-only
    added = {}
    unknown = []
    for inst, cell in components.items():
        kind = kind_of(inst)
        if kind:
            added[inst] = kind
        elif inst not in synthesized and not PHYSICAL.match(inst) and macros[cell]["class"] == "CORE":
            if cell.startswith("TIE"):
                added[inst] = "tie"
            else:
                unknown.append(inst)
    for key, (worst, rows, path) in sessions.items():
        timed = {inst for inst, kind in added.items() if kind != "tie"}
        only_report = sorted(set(rows) - timed)
        only_def = sorted(timed - set(rows))
        if only_report or only_def:
            fail(f"report {path}: {len(only_report)} buffers not in the DEF (first {only_report[:3]}), "
                 f"{len(only_def)} flow cells of the DEF not in it (first {only_def[:3]})")
        for inst, row in rows.items():
            if row["cell"] != components[inst]:
                fail(f"report {path}: {inst} is {row['cell']} against {components[inst]} in the DEF")
    removed = sorted(name for name in synthesized if name not in components)

    # Trees and groups
    buffers = {inst for inst, kind in added.items() if kind not in ("clock", "remap", "tie")}
    group = {}
    for inst, kind in added.items():
        if kind == "clock":
            group[inst] = "clock network"
            continue
        if kind == "remap":
            group[inst] = "other register paths"
            continue
        if kind == "tie":
            group[inst] = "constants"
            continue
        # The flow's buffers are traced to the driver and loads past them, and the worst paths
        # through each buffer add their start and end points, which may lie past logic.
        _, start, ends = tree_of(netlist, buffers, inst)
        starts = [start] if start else []
        path_ends = list(ends)
        for key, (worst, rows, path) in sessions.items():
            found = pin_end(netlist, rows[inst]["start"], path)
            if found:
                starts.append(found)
            found = pin_end(netlist, rows[inst]["end"], path)
            if found:
                path_ends.append(found)
        group[inst] = classify(arguments.level, netlist, starts, path_ends, span(netlist, start, ends))

    kinds = [kind for kind, _ in KINDS] + ["tie"]
    groups = [name for name in GROUP_ORDER if any(value == name for value in group.values())]
    for inst in added:
        if group[inst] not in GROUP_ORDER:
            fail(f"{inst} falls in no group")

    level_power = sum(entry["total"] for entry in power.values())
    if level_power <= 0:
        fail("the level's power sums to zero")
    area = {inst: macros[components[inst]]["area"] for inst in components}

    # Counts must agree: by kind, by group and over both
    by_kind = defaultdict(list)
    by_group = defaultdict(list)
    by_both = defaultdict(list)
    for inst, kind in added.items():
        by_kind[kind].append(inst)
        by_group[group[inst]].append(inst)
        by_both[(kind, group[inst])].append(inst)
    if sum(map(len, by_kind.values())) != sum(map(len, by_group.values())) \
            or sum(map(len, by_both.values())) != len(added):
        fail("the buffers by group do not sum to the buffers by kind")
    for kind in kinds:
        if sum(len(by_both[(kind, name)]) for name in groups) != len(by_kind[kind]):
            fail(f"kind {kind}: its groups do not sum to its count")

    def sums(names):
        return (len(names), sum(area[name] for name in names),
                sum(power[name]["total"] for name in names))

    out = []
    title = f"Flow-added cells of {arguments.design}"
    out += [title, "=" * len(title), ""]
    out.append("Generated by scripts/buffer_triage.py (make buffer-triage) from the level's routed DEF, "
               "synthesized netlist, LEF views, sign-off power table and report, and the timing reports "
               f"{', '.join(sorted(os.path.basename(path) for path in arguments.reports))}. Do not edit.\n")
    synthesized_placed = len(synthesized & set(components))
    synthesized_macros = sum(1 for name in synthesized & set(components)
                             if macros[components[name]]["class"] == "BLOCK")
    out.append(f"The routed layout places {len(components)} instances: {synthesized_placed} from synthesis "
               f"({len(synthesized) - synthesized_macros} cells and {synthesized_macros} macros in the netlist, "
               f"{len(removed)} of them gone), "
               f"{len(added)} added by the flow's repair, clock tree, tie and scan steps, "
               f"{sum(1 for name in components if PHYSICAL.match(name))} filler, tap and end cells, "
               f"and {len(unknown)} others{(' (' + ', '.join(unknown[:8]) + ')') if unknown else ''}. "
               f"Power is the total of the power table, {level_power * 1e3:.3f} mW.\n")

    # Timer against the sign-off figures. A session more than a ps away from them at the data ends of
    # registers and macros has read another design, SDC or SPEF, and nothing that it measured can be
    # used. Outputs and clock gate enables are left out of the comparison: the router's timer reads an
    # output's delay against the reference register, and a gate's enable, otherwise than sign-off's.
    rows = []
    for mode, corner in needed:
        (worst, registers), _, path = sessions[(mode, corner)]
        facts = os.path.join(os.path.dirname(arguments.signoff_report), "timing", mode, corner, "sta.tsv")
        reference = signoff_register_slacks(facts)
        for side, value in zip(("setup", "hold"), registers):
            if value is None or abs(value - reference[side]) > SESSION_TOLERANCE_PS:
                fail(f"report {path}: worst {side} at the registers {fmt_ps(value)} ps against "
                     f"{fmt_ps(reference[side])} ps in the sign-off report")
        rows.append([mode, corner, fmt_ps(registers[0]), fmt_ps(reference["setup"]), fmt_ps(registers[1]),
                     fmt_ps(reference["hold"]), fmt_ps(worst[0]),
                     fmt_ns_ps(figures.get(f"setup_slack_{mode}_{corner}_ns")), fmt_ps(worst[1]),
                     fmt_ns_ps(figures.get(f"hold_slack_{mode}_{corner}_ns"))])
    out += ["Timing sessions", "-" * 15, ""]
    out.append("Each session reads the routed DEF, the sign-off SPEF and effective SDC of its mode and "
               "corner. Its worst slacks at the data ends of registers and macros must lie within 2 ps of sign-off's, "
               "or the tables fail. The worst over every end, outputs and clock gate enables too, stands beside "
               "sign-off's: the two timers read those differently.\n")
    out.append(table(["mode", "corner", "setup, registers", "sign-off", "hold, registers", "sign-off",
                      "setup, all", "sign-off", "hold, all", "sign-off"], rows))

    # Step 1: kinds and groups
    out += ["Cells by kind", "-" * 13, ""]
    rows = []
    for kind in kinds:
        count, cell_area, cell_power = sums(by_kind[kind])
        rows.append([KIND_TITLES[kind], count, f"{cell_area:.1f}", f"{cell_power * 1e3:.4f}",
                     f"{100 * cell_power / level_power:.2f}"])
    total = sums(list(added))
    rows.append(["all", total[0], f"{total[1]:.1f}", f"{total[2] * 1e3:.4f}", f"{100 * total[2] / level_power:.2f}"])
    out.append(table(["kind", "cells", "area (um2)", "power (mW)", "share (%)"], rows))
    slew_names = defaultdict(int)
    for inst in by_kind["slew"]:
        slew_names[SLEW_NAMES.match(inst).group(1)] += 1
    out.append("Slew repair by name: " + ", ".join(f"{name} {count}" for name, count in sorted(slew_names.items()))
               + ".\n")

    out += ["Cells by kind and group", "-" * 23, ""]
    out.append("A buffer is traced back through the flow's buffers to the driver and forward to every "
               "load past them. The start and end points of the worst path through it in each session "
               "join these ends, and the buffer takes the first group that they meet, in this order: scan "
               "shift links (an end at a scan flop's SI pin, a scan_out port or a shard's scan_in "
               "pin), scan_en and test_mode, synchronizers (an end in a synchronizer), the command "
               "and delete ports, the shard ports (a shard pin at the top, a port of the level in the "
               "shard), macro inputs, long nets (a load over 100 um from the driver, in x plus y between "
               "the cells' origins) and the other register paths.\n")
    rows = []
    for kind in kinds:
        for name in groups:
            names = by_both[(kind, name)]
            if not names:
                continue
            count, cell_area, cell_power = sums(names)
            rows.append([kind, name, count, f"{cell_area:.1f}", f"{100 * cell_power / level_power:.3f}"])
    out.append(table(["kind", "group", "cells", "area (um2)", "power share (%)"], rows))

    # Step 2: hold chains
    hold_out, chain_lines, per_buffer = hold_tables(netlist, added, group, sessions, area, groups)
    out += hold_out
    out += stage_tables(arguments.stages, added, kinds, per_buffer, area)
    if arguments.chains:
        with open(arguments.chains, "w") as handle:
            handle.write("head\tgroup\tbuffers\tarea_um2\tdelay_ff_ps\thold_ff_ps\tsetup_ss_ps\tnot_needed_ps"
                         "\tarea_not_needed_um2\tbuffers_not_needed\tarea_of_those_um2\n")
            for line in chain_lines:
                handle.write("\t".join(str(field) for field in line) + "\n")

    slew_inputs = [arguments.slew_nets, arguments.slew_lengths, arguments.slew_estimate, arguments.rc, arguments.spef]
    if any(slew_inputs):
        if not all(slew_inputs):
            fail("the slew net comparison needs --slew-nets, --slew-lengths, --slew-estimate, --rc and --spef")
        out += slew_tables(arguments, nets)

    # Step 4: power
    out += power_tables(components, macros, added, power, level_power, figures)
    return "\n".join(out)


def fmt_ps(value):
    return "none" if value is None else f"{value:.1f}"


def fmt_ns_ps(value):
    return "none" if value is None else f"{value * 1e3:.1f}"


def lowest(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def hold_tables(netlist, added, group, sessions, area, groups):
    holds = sorted(inst for inst, kind in added.items() if kind == "hold")
    parent = {inst: inst for inst in holds}

    def root(inst):
        while parent[inst] != inst:
            parent[inst] = parent[parent[inst]]
            inst = parent[inst]
        return inst

    for inst in holds:
        driver = netlist.driver.get(netlist.input_net(inst))
        if driver and driver[0] in parent:
            parent[root(inst)] = root(driver[0])
    chains = defaultdict(list)
    for inst in holds:
        chains[root(inst)].append(inst)

    def value(inst, mode, corner, field):
        return sessions[(mode, corner)][1][inst][field]

    children = defaultdict(list)
    for inst in holds:
        driver = netlist.driver.get(netlist.input_net(inst))
        if driver and driver[0] in parent:
            children[driver[0]].append(inst)

    # A buffer on a net that one mode holds constant has no delay there, so the larger mode counts.
    def buffer_delay(inst):
        delays = [value(inst, mode, "FF", "delay_min_ps") for mode in ("func", "shift")]
        if all(delay is None for delay in delays):
            fail(f"hold buffer {inst} has no delay at FF")
        return max(delay for delay in delays if delay is not None)

    # Buffer by buffer from the load end: a buffer goes when the hold slack through it, less the
    # delay already taken out below it on its worst branch, still covers its own delay.
    def removable(inst, taken):
        below = 0.0
        for child in children[inst]:
            below = max(below, removable(child, taken))
        delay = buffer_delay(inst)
        slack = lowest(value(inst, mode, "FF", "slack_min_ps") for mode in ("func", "shift"))
        if slack is None or slack - HOLD_BAR_PS - below >= delay:
            taken.add(inst)
            return below + delay
        return below

    chain_lines = []
    per_buffer = {}
    rows = defaultdict(lambda: {"buffers": 0, "chains": 0, "area": 0.0, "hold": None, "setup": None,
                                "delay": 0.0, "spare": 0.0, "spare_area": 0.0, "untimed": 0,
                                "taken": 0, "taken_area": 0.0})
    for head, members in chains.items():
        # The chain's head carries every path through the chain.
        first = [inst for inst in members
                 if netlist.driver.get(netlist.input_net(inst), ("", ""))[0] not in parent]
        if len(first) != 1:
            fail(f"hold chain at {head} has {len(first)} first buffers")
        name = group[first[0]]
        delays = [buffer_delay(inst) for inst in members]
        delay = sum(delays)
        hold = lowest(value(inst, mode, "FF", "slack_min_ps") for inst in members for mode in ("func", "shift"))
        setup = lowest(value(inst, mode, "SS", "slack_max_ps") for inst in members for mode in ("func", "shift"))
        chain_area = sum(area[inst] for inst in members)
        if hold is None:
            spare = delay
        else:
            spare = min(max(hold - HOLD_BAR_PS, 0.0), delay)
        row = rows[name]
        row["buffers"] += len(members)
        row["chains"] += 1
        row["area"] += chain_area
        row["hold"] = lowest([row["hold"], hold])
        row["setup"] = lowest([row["setup"], setup])
        row["delay"] += delay
        row["spare"] += spare
        row["spare_area"] += chain_area * spare / delay if delay > 0 else chain_area
        row["untimed"] += hold is None
        taken = set()
        removable(first[0], taken)
        for inst in members:
            per_buffer[inst] = (spare / delay if delay > 0 else 1.0, inst in taken)
        row["taken"] += len(taken)
        row["taken_area"] += sum(area[inst] for inst in taken)
        chain_lines.append([first[0], name, len(members), f"{chain_area:.3f}", f"{delay:.2f}", fmt_ps(hold),
                            fmt_ps(setup), f"{spare:.2f}", f"{chain_area * spare / delay if delay > 0 else chain_area:.3f}",
                            len(taken), f"{sum(area[inst] for inst in taken):.3f}"])
    if sum(row["buffers"] for row in rows.values()) != len(holds):
        fail("the hold buffers by group do not sum to the hold buffers")

    out = ["Hold buffers against the routed timing", "-" * 38, ""]
    out.append("A chain is a run of hold buffers that drive one another. Its delay is the sum of the "
               "buffers' mean arc delays at FF (early, derated), without the wires between them. Its hold "
               "slack is the worst at FF through any of its buffers in the functional and shift modes, "
               "and its setup slack the worst at SS. The hold slack above the bar of 0 ps, up to the "
               "chain's delay, is delay that the routed timing does not need, and that share of the "
               "chain's area is counted as not needed (pro rata by delay). A chain with no timed path "
               "counts as not needed in full. The buffers not needed are counted one by one from the load "
               "end instead: a buffer goes when the hold slack through it, less the delay already taken "
               "out below it on its worst branch, still covers its own delay. A chain takes the group "
               "of its first buffer, so the counts can differ by a few from the table by kind and group.\n")
    body = []
    totals = defaultdict(float)
    for name in groups:
        if name not in rows:
            continue
        row = rows[name]
        body.append([name, row["buffers"], row["chains"], f"{row['area']:.1f}", fmt_ps(row["hold"]),
                     fmt_ps(row["setup"]), f"{row['delay']:.0f}", f"{row['spare']:.0f}",
                     f"{100 * row['spare'] / row['delay']:.1f}" if row["delay"] else "0.0",
                     f"{row['spare_area']:.1f}", row["taken"], f"{row['taken_area']:.1f}", row["untimed"]])
        for key in ("buffers", "chains", "area", "delay", "spare", "spare_area", "untimed", "taken", "taken_area"):
            totals[key] += row[key]
    body.append(["all", int(totals["buffers"]), int(totals["chains"]), f"{totals['area']:.1f}",
                 fmt_ps(lowest(row["hold"] for row in rows.values())),
                 fmt_ps(lowest(row["setup"] for row in rows.values())), f"{totals['delay']:.0f}",
                 f"{totals['spare']:.0f}",
                 f"{100 * totals['spare'] / totals['delay']:.1f}" if totals["delay"] else "0.0",
                 f"{totals['spare_area']:.1f}", int(totals["taken"]), f"{totals['taken_area']:.1f}",
                 int(totals["untimed"])])
    out.append(table(["group", "buffers", "chains", "area (um2)", "hold FF (ps)", "setup SS (ps)",
                      "delay FF (ps)", "not needed (ps)", "share (%)", "area not needed (um2)",
                      "buffers not needed", "their area (um2)", "untimed chains"], body))
    out.append(f"The release's target is a cut of at least half the area not needed: "
               f"{totals['spare_area'] / 2:.1f} um2 (pro rata) of the {totals['area']:.1f} um2 of hold buffers.\n")
    return out, chain_lines, per_buffer


def read_stage(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing report {path}: {error}")
    if not lines or not lines[0].startswith("stage_cells_report database "):
        fail(f"report {path}: no stage_cells_report header")
    if lines[1:3] != ["section cells", "fields instance master"]:
        fail(f"report {path}: no section cells with the columns instance master")
    cells = {}
    for number, line in enumerate(lines[3:], 4):
        if line.startswith("end cells "):
            if line.split()[2] != str(len(cells)) or number != len(lines):
                fail(f"report {path}: {len(cells)} cells against '{line}' at its end")
            return lines[0].split()[2].replace(".odb", ""), cells
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"report {path} line {number}: '{line}' cannot be parsed")
        cells[bare(fields[0])] = fields[1]
    fail(f"report {path}: section cells has no end (truncated)")


def stage_tables(paths, added, kinds, per_buffer, area):
    stages = [read_stage(path) for path in paths]
    final = {inst for inst, kind in added.items() if kind != "tie"}
    last_name, last = stages[-1]
    if set(last) != final:
        fail(f"stage {last_name}: {len(set(last) - final)} cells not in the DEF, {len(final - set(last))} "
             "flow cells of the DEF not in it")
    added_at = {}
    for name, cells in stages:
        for inst in cells:
            added_at.setdefault(inst, name)
    out = ["Cells by stage", "-" * 14, ""]
    out.append("Each stage's database is counted by the same names. A cell counts at every stage that holds "
               "it, and the last column gives the stage that first holds each cell of the final layout.\n")
    body = []
    for kind in kinds:
        if kind == "tie":
            continue
        counts = [sum(1 for inst in cells if kind_of(inst) == kind) for _, cells in stages]
        firsts = defaultdict(int)
        for inst in final:
            if added[inst] == kind:
                firsts[added_at[inst]] += 1
        body.append([kind] + counts + [", ".join(f"{name} {firsts[name]}" for name, _ in stages if firsts[name])])
    out.append(table(["kind"] + [name for name, _ in stages] + ["first held (final cells)"], body))

    out.append("Hold buffers of the final layout by the stage that first holds them, with the area that "
               "the routed timing does not need (pro rata and one by one, as above):\n")
    body = []
    for name, _ in stages:
        members = [inst for inst in per_buffer if added_at[inst] == name]
        if not members:
            continue
        body.append([name, len(members), f"{sum(area[inst] for inst in members):.1f}",
                     f"{sum(area[inst] * per_buffer[inst][0] for inst in members):.1f}",
                     sum(1 for inst in members if per_buffer[inst][1])])
    if sum(row[1] for row in body) != len(per_buffer):
        fail("the hold buffers by stage do not sum to the hold buffers")
    out.append(table(["stage", "hold buffers", "area (um2)", "area not needed (um2)", "buffers not needed"], body))
    return out


def read_slew_nets(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing report {path}: {error}")
    if not lines or not lines[0].startswith("slew_net_report database "):
        fail(f"report {path}: no slew_net_report header")
    if lines[1:3] != ["section nets", "fields net buffer pin"]:
        fail(f"report {path}: no section nets with the columns net buffer pin")
    names = {}
    for number, line in enumerate(lines[3:], 4):
        if line.startswith("end nets "):
            if line.split()[2] != str(len(names)) or number != len(lines):
                fail(f"report {path}: {len(names)} nets against '{line}' at its end")
            return names
        fields = line.split("\t")
        if len(fields) != 3 or fields[2] not in ("A", "Y"):
            fail(f"report {path} line {number}: '{line}' cannot be parsed")
        names.setdefault(fields[0], []).append(fields[1])
    fail(f"report {path}: section nets has no end (truncated)")


def read_lengths(path, wanted):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing length report {path}: {error}")
    if not lines:
        fail(f"length report {path} is empty")
    header = lines[0].split()
    layers = [column[:-3] for column in header if column.endswith("_wl") and column != "total_wl"]
    if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"] or not layers:
        fail(f"length report {path}: columns '{lines[0]}' are not known")
    lengths = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(header) or fields[0] != "grt:":
            fail(f"length report {path} line {number}: '{line}' cannot be parsed")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"length report {path} line {number}: '{line}' cannot be parsed")
        lengths[bare(fields[1])] = {"length": values[0], "pins": int(values[1]), "vias": int(values[2]),
                                    "layers": {layer: value for layer, value in zip(layers, values[3:]) if value}}
    missing = sorted(set(wanted) - set(lengths))
    if missing:
        fail(f"length report {path}: {len(missing)} slew nets without a length (first {missing[:3]})")
    return lengths


def read_spef(path, wanted):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read SPEF {path}: {error}")
    units = {}
    names = {}
    values = {}
    resistors = defaultdict(int)
    section = None
    current = None
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                parts = line.split()
                scale = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}.get(parts[2].upper())
                if scale is None:
                    fail(f"SPEF {path}: unit '{line.strip()}' is not known")
                units[parts[0]] = float(parts[1]) * scale
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                parts = line.split()
                name = bare(names.get(parts[1], parts[1]))
                current = name if name in wanted else None
                if current:
                    values[current] = [float(parts[2]), 0.0]
                section = "net"
            elif section == "map" and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
            elif current and line.startswith("*RES"):
                section = "res"
            elif current and line.startswith("*END"):
                current = None
            elif current and section == "res":
                parts = line.split()
                if len(parts) >= 4:
                    values[current][1] += float(parts[3])
                    resistors[parts[3]] += 1
    if set(units) != {"*C_UNIT", "*R_UNIT"}:
        fail(f"SPEF {path}: no C_UNIT or R_UNIT")
    return ({name: (cap * units["*C_UNIT"] * 1e15, res * units["*R_UNIT"]) for name, (cap, res) in values.items()},
            {float(value) * units["*R_UNIT"]: count for value, count in resistors.items()})


def read_layer_rc(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    layers = {}
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", text):
        layers[layer] = (float(resistance) * 1e3, float(capacitance))
    vias = {via: float(resistance) * 1e3
            for via, resistance in re.findall(r"set_layer_rc -via (\S+) -resistance (\S+)", text)}
    if not layers or not vias:
        fail(f"{path}: no set_layer_rc lines for layers and vias")
    return layers, vias


BANDS = [(0, 10), (10, 25), (25, 50), (50, 100), (100, 200), (200, None)]


def slew_tables(arguments, def_nets):
    buffers_of = read_slew_nets(arguments.slew_nets)
    lengths = read_lengths(arguments.slew_lengths, buffers_of)
    estimate, estimate_resistors = read_spef(arguments.slew_estimate, set(buffers_of))
    routed, _ = read_spef(arguments.spef, set(buffers_of))
    layer_rc, via_rc = read_layer_rc(arguments.rc)

    # The estimate's SPEF does not hold the units that its header gives. C is scaled by the power of
    # ten that brings it closest to length times the platform's layer values, and R by the power of
    # ten that turns its most common resistor into one of the platform's via resistances.
    by_length_c = sum(sum(value * layer_rc.get(layer, (0, 0))[1] for layer, value in lengths[net]["layers"].items())
                      for net in estimate)
    raw_c = sum(value[0] for value in estimate.values())
    if not estimate or raw_c <= 0 or by_length_c <= 0 or not estimate_resistors:
        fail("the estimated SPEF holds no R or C for the slew nets")
    scale_c = 10.0 ** round(math.log10(by_length_c / raw_c))
    if not 0.5 < raw_c * scale_c / by_length_c < 2.0:
        fail(f"the estimated C is {raw_c * scale_c / by_length_c:.2f} times length by the layer values after scaling")
    # With the extraction rules read by the estimates (release 2.2 on), the vias take the rules'
    # values, which lie within a few percent of the platform's, so the nearest one decides.
    common = max(estimate_resistors, key=estimate_resistors.get)
    scale_r = None
    best = None
    for resistance in via_rc.values():
        scale = 10.0 ** round(math.log10(resistance / common))
        error = abs(common * scale / resistance - 1.0)
        if error < 0.1 and (best is None or error < best):
            scale_r = scale
            best = error
    if scale_r is None:
        fail(f"the estimate's most common resistor, {common:g}, lies within 10% of no via resistance of the platform")
    estimate = {net: (value[0] * scale_c, value[1] * scale_r) for net, value in estimate.items()}

    compared = []
    absent = []
    changed = []
    for net in sorted(buffers_of):
        if net not in def_nets or net not in routed or net not in estimate:
            absent.append(net)
            continue
        routed_pins = sum(1 for inst, pin in def_nets[net]["pins"])
        if routed_pins != lengths[net]["pins"]:
            changed.append(net)
            continue
        compared.append(net)
    if not compared:
        fail("no slew net is in both the global route and the routed layout")

    out = ["Slew buffer nets, global route against routing", "-" * 46, ""]
    out.append(f"The nets are those of the slew repair's buffers ({len(buffers_of)} nets) as they stand in "
               f"the global routing stage's database, routed again as the flow's global routing set-up "
               f"has it. {len(compared)} are compared, {len(absent)} are not in the routed DEF or SPEF, "
               f"and {len(changed)} have another pin count there. Estimated R and C come from the SPEF "
               f"that the estimate wrote, whose header units do not hold: its C is scaled by {scale_c:g} "
               f"to fF, the power of ten nearest length times the platform's layer values, and its R by "
               f"{scale_r:g} to ohm, the one that makes its most common resistor a via of the platform. "
               f"Its wire resistors then fall far below length times the layer values, so the GR columns "
               f"of R are mostly vias. Routed R and C come from the sign-off SPEF at SS, lengths from the "
               f"DEF's wires, and the global route adds a gcell to each wire. R is the sum of a net's "
               f"resistors and C its total capacitance.\n")
    body = []
    totals = [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for low, high in BANDS:
        members = [net for net in compared
                   if lengths[net]["length"] >= low and (high is None or lengths[net]["length"] < high)]
        if not members:
            continue
        row = [len(members), sum(lengths[net]["length"] for net in members),
               sum(def_nets[net]["length"] for net in members),
               sum(estimate[net][0] for net in members), sum(routed[net][0] for net in members),
               sum(estimate[net][1] for net in members), sum(routed[net][1] for net in members)]
        totals = [total + value for total, value in zip(totals, row)]
        label = f"{low} to {high}" if high else f"over {low}"
        body.append([label] + format_band(row))
    body.append(["all"] + format_band(totals))
    out.append(table(["global route length (um)", "nets", "length GR (um)", "length routed (um)",
                      "routed / GR", "C GR (fF)", "C routed (fF)", "R GR (ohm)", "R routed (ohm)"], body))

    out.append("By layer: lengths summed over the compared nets, and R and C per um over the nets whose "
               "longest part lies on the layer.\n")
    body = []
    layers = sorted({layer for net in compared for layer in lengths[net]["layers"]}
                    | {layer for net in compared for layer in def_nets[net]["layers"]},
                    key=lambda name: (len(name), name))
    for layer in layers:
        estimated_length = sum(lengths[net]["layers"].get(layer, 0.0) for net in compared)
        routed_length = sum(def_nets[net]["layers"].get(layer, 0.0) for net in compared)
        estimated_nets = [net for net in compared if lengths[net]["layers"]
                          and max(lengths[net]["layers"], key=lengths[net]["layers"].get) == layer]
        routed_nets = [net for net in compared if def_nets[net]["layers"]
                       and max(def_nets[net]["layers"], key=def_nets[net]["layers"].get) == layer]
        body.append([layer, f"{estimated_length:.1f}", f"{routed_length:.1f}",
                     per_um(estimate, lengths, estimated_nets, 1), per_um(routed, def_nets, routed_nets, 1),
                     per_um(estimate, lengths, estimated_nets, 0, 1e3), per_um(routed, def_nets, routed_nets, 0, 1e3),
                     len(estimated_nets), len(routed_nets)])
    out.append(table(["layer", "length GR (um)", "length routed (um)", "R/um GR (ohm)", "R/um routed (ohm)",
                      "C/um GR (aF)", "C/um routed (aF)", "nets GR", "nets routed"], body))
    return out


def format_band(row):
    return [row[0], f"{row[1]:.0f}", f"{row[2]:.0f}", f"{row[2] / row[1]:.2f}" if row[1] else "none",
            f"{row[3]:.1f}", f"{row[4]:.1f}", f"{row[5]:.0f}", f"{row[6]:.0f}"]


def per_um(values, lengths, nets, index, scale=1.0):
    length = sum(lengths[net]["length"] for net in nets)
    if not length:
        return "none"
    return f"{scale * sum(values[net][index] for net in nets) / length:.2f}"


def power_tables(components, macros, added, power, level_power, figures):
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    leakage = defaultdict(float)
    for inst, entry in power.items():
        cell = components[inst]
        kind = added.get(inst)
        if macros[cell]["class"] == "BLOCK":
            name = "macros (their views' estimate)"
        elif PHYSICAL.match(inst) or re.match(r"(DECAP|FILLER|TAPCELL)", cell):
            name = "filler, tap and end cells"
        elif kind == "clock" or cell.startswith("ICG"):
            name = "clock network (tree buffers, clock gates)"
        elif kind:
            name = f"flow cells: {KIND_TITLES[kind]}"
        elif re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
            name = "registers"
        else:
            name = "combinational logic"
        row = groups[name]
        row[0] += 1
        row[1] += entry["internal"] + entry["switching"]
        row[2] += entry["leakage"]
        row[3] += entry["total"]
        vt = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if macros[cell]["class"] == "BLOCK":
            leakage["macros"] += entry["leakage"]
        elif vt:
            leakage[{"SL": "SLVT", "L": "LVT", "R": "RVT"}[vt.group(1)]] += entry["leakage"]
        elif entry["leakage"]:
            leakage["other"] += entry["leakage"]
    out = ["Power by group", "-" * 14, ""]
    out.append("From the sign-off power table at TT on the workload window. The macros' power is their "
               "views' estimate. ")
    table_macros = groups["macros (their views' estimate)"][3] * 1e3 if "macros (their views' estimate)" in groups else 0.0
    out.append(f"The sign-off report gives {figures.get('power_mw', 0):.3f} mW in all, with "
               f"{figures.get('macro_power_mw', 0):.3f} mW in macros, "
               f"{figures.get('macro_power_mw', 0) - table_macros:.3f} mW more than the table's macros, "
               "and every share below is of the table's total.\n")
    body = []
    for name in sorted(groups, key=lambda key: -groups[key][3]):
        count, dynamic, leak, total = groups[name]
        body.append([name, count, f"{dynamic * 1e3:.4f}", f"{leak * 1e3:.4f}", f"{total * 1e3:.4f}",
                     f"{100 * total / level_power:.2f}"])
    body.append(["all", sum(row[0] for row in groups.values()),
                 f"{sum(row[1] for row in groups.values()) * 1e3:.4f}",
                 f"{sum(row[2] for row in groups.values()) * 1e3:.4f}", f"{level_power * 1e3:.4f}", "100.00"])
    if sum(row[0] for row in groups.values()) != len(power):
        fail("the power groups do not sum to the power table")
    out.append(table(["group", "instances", "dynamic (mW)", "leakage (mW)", "total (mW)", "share (%)"], body))
    total_leakage = sum(leakage.values())
    body = [[name, f"{leakage[name] * 1e3:.4f}",
             f"{100 * leakage[name] / total_leakage:.1f}" if total_leakage else "0.0"]
            for name in ("LVT", "RVT", "SLVT", "macros", "other") if name in leakage]
    out.append("Leakage by threshold voltage:\n")
    out.append(table(["flavour", "leakage (mW)", "share (%)"], body))
    return out


if __name__ == "__main__":
    sys.exit(main())
