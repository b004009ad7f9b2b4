#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

A level's targets file names what is held: the shard's a macro row, the top's
([shards]) its shard rows, spine and channels. Both get utilization, pin sides,
keep-outs, tap distance, scan chains, routing layers and the SLVT share. Every
check prints PASS or FAIL; any FAIL, a missing section or an unread file ends
with exit 1.
"""

import argparse
import bisect
import collections
import fnmatch
import re
import sys
import tomllib

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLIPPED = {"FN", "FS", "MY", "MX"}
# OpenDB's orientation names against DEF's
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FE", "MYR90": "FW"}
REPEATERS = ("BUF", "HB")
EDGE_SLACK_UM = 0.5


class Fail(Exception):
    pass


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise Fail(f"DEF has no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Fail("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale, orient))
    if not rows:
        raise Fail("DEF has no rows")
    design["rows"] = rows

    components = {}
    for entry in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise Fail(f"unread component: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name] = (master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        else:
            components[name] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for entry in statements(text, "PINS"):
        name = re.match(r"- (\S+)", entry).group(1)
        net = re.search(r"\+ NET (\S+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry
        pins[name] = {
            "net": net.group(1) if net else None,
            "layers": [layer[0] for layer in layers],
            "shapes": [(layer[0], [int(v) / scale for v in layer[1:]]) for layer in layers],
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "special": special,
        }
    design["pins"] = pins

    blockages = []
    for entry in statements(text, "BLOCKAGES"):
        if not entry.startswith("- PLACEMENT"):
            continue
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        blockages.append(("+ SOFT" in entry, [int(v) / scale for v in box.groups()]))
    design["blockages"] = blockages

    nets = {}
    for entry in statements(text, "NETS"):
        name = re.match(r"- (\S+)", entry).group(1)
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+", 1)[0])
        if re.search(r"\+ (ROUTED|FIXED|COVER)", entry):
            nets[name + "#wires"] = re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+)", entry)
    design["nets"] = nets

    special_layers = set()
    for entry in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d+)", entry))
    design["special_layers"] = special_layers
    return design


def read_lefs(paths):
    macros = {}
    current = None
    pin = None
    obstruction = None
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": None, "class": None, "pin_x": [], "directions": {}, "obstructions": {}}
                    macros[words[1]] = current
                    obstruction = None
                elif current is None:
                    continue
                elif words[0] == "CLASS" and current["class"] is None:
                    current["class"] = words[1]
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    current["directions"][pin] = words[1].rstrip(";")
                elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "OBS":
                    obstruction = "open"
                elif words[0] == "LAYER" and obstruction is not None and pin is None:
                    obstruction = words[1]
                    current["obstructions"].setdefault(obstruction, [])
                elif words[0] == "RECT" and pin:
                    current["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "RECT" and obstruction not in (None, "open"):
                    current["obstructions"][obstruction].append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 1 and obstruction is not None:
                    obstruction = None
    return macros


def read_settings(path):
    settings = {}
    with open(path, encoding="utf-8") as handle:
        text = handle.read().replace("\\\n", " ")
    for match in re.finditer(r"^export\s+(\w+)\s*\??=\s*(.*)$", text, re.M):
        settings[match.group(1)] = match.group(2).strip()
    return settings


def layer_index(name):
    if name not in LAYER_ORDER:
        raise Fail(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


class Checker:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def box_of(component, lef):
    master, x, y, orient = component
    width, height = lef[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--floorplan", required=True, help="floorplan.mk written by the size script")
    parser.add_argument("--targets", required=True)
    options = parser.parse_args()

    checker = Checker()
    try:
        with open(options.targets, "rb") as handle:
            targets = tomllib.load(handle)
        design = read_def(options.def_file)
        lef = read_lefs(options.lefs)
        settings = read_settings(options.config)
        floorplan = read_settings(options.floorplan)
        if "shards" in targets:
            run_top(checker, design, lef, settings, floorplan, targets)
        else:
            run(checker, design, lef, settings, floorplan, targets)
    except (Fail, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL check could not run: {error!r}")
        sys.exit(1)
    print(f"{'FAIL' if checker.failed else 'PASS'} floorplan and scan targets: {checker.failed} checks failed")
    sys.exit(1 if checker.failed else 0)


# Checks that both levels share


def split_components(design, lef):
    components = design["components"]
    for name, (master, x, _, _) in components.items():
        if master not in lef:
            raise Fail(f"no LEF for {master} ({name})")
        if x is None:
            raise Fail(f"{name} is not placed")
    macros = {name: entry for name, entry in components.items() if lef[entry[0]]["class"] == "BLOCK"}
    cells = {name: entry for name, entry in components.items() if name not in macros}
    return macros, cells


class Netlist:
    """Connectivity of the DEF's regular nets, by component pin and port."""

    def __init__(self, design, cells):
        self.cells = cells
        self.pins_of = collections.defaultdict(dict)
        self.loads = collections.defaultdict(list)
        for net, terms in design["nets"].items():
            if net.endswith("#wires"):
                continue
            for component, pin in terms:
                if component == "PIN":
                    continue
                self.pins_of[component][pin] = net
                self.loads[net].append((component, pin))
        self.port_net = {pin: entry["net"] for pin, entry in design["pins"].items()}
        self.net_ports = collections.defaultdict(set)
        for pin, net in self.port_net.items():
            self.net_ports[net].add(pin)

    def is_repeater(self, component, inverting):
        master = self.cells.get(component, ("",))[0]
        return master.startswith(REPEATERS) or (inverting and master.startswith("INV"))

    def reach(self, net, inverting=False):
        """Nets reached from net through buffers (and inverters, where asked)."""
        seen = [net]
        index = 0
        while index < len(seen):
            for component, pin in self.loads[seen[index]]:
                if pin == "A" and self.is_repeater(component, inverting):
                    out = self.pins_of[component].get("Y")
                    if out and out not in seen:
                        seen.append(out)
            index += 1
        return seen

    def reach_true(self, net):
        """Nets that carry net's own value, through buffers and pairs of inverters."""
        seen = {(net, 0)}
        front = [(net, 0)]
        while front:
            current, inverted = front.pop()
            for component, pin in self.loads[current]:
                if pin == "A" and self.is_repeater(component, True):
                    out = self.pins_of[component].get("Y")
                    flip = inverted ^ self.cells[component][0].startswith("INV")
                    if out and (out, flip) not in seen:
                        seen.add((out, flip))
                        front.append((out, flip))
        return {name for name, inverted in seen if not inverted}

    def source_port(self, net, lef):
        """Input port behind a net, back through buffers, inverters and clock gates."""
        for _ in range(64):
            ports = self.net_ports.get(net)
            if ports:
                return sorted(ports)[0]
            driver = None
            for component, pin in self.loads[net]:
                master = self.cells.get(component, ("",))[0]
                if lef.get(master, {}).get("directions", {}).get(pin) == "OUTPUT":
                    driver = (component, master)
            if driver is None:
                return None
            component, master = driver
            if master.startswith("ICG"):
                net = self.pins_of[component].get("CLK")
            elif master.startswith(REPEATERS + ("INV",)):
                net = self.pins_of[component].get("A")
            else:
                return None
            if net is None:
                return None
        return None


def pin_centre(pin):
    _, shape = pin["shapes"][0]
    return (pin["at"][0] + (shape[0] + shape[2]) / 2, pin["at"][1] + (shape[1] + shape[3]) / 2)


def cell_centre(component, lef):
    box = box_of(component, lef)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def walk_chain(netlist, scan_flops, blocks, scan_in, scan_out):
    """Follows a chain from its scan input: flops by SI and QN, hardened blocks by scan_in[c] and scan_out[c]."""
    net = netlist.port_net.get(scan_in)
    flops = []
    stops = []
    limit = len(scan_flops) + len(blocks) * 16 + 1
    while net and len(flops) + len(stops) <= limit:
        tree = netlist.reach(net, inverting=True)
        if any(scan_out in netlist.net_ports[n] for n in tree):
            return flops, stops, None
        nexts = [(component, pin) for n in tree for component, pin in netlist.loads[n]
                 if (pin == "SI" and component in scan_flops) or (component in blocks and pin.startswith("scan_in["))]
        if len(nexts) != 1:
            return flops, stops, f"{len(nexts)} scan inputs after {len(flops)} flops"
        component, pin = nexts[0]
        if component in scan_flops:
            flops.append(component)
            net = netlist.pins_of[component].get("QN")
        else:
            stops.append(f"{component}/{pin}")
            net = netlist.pins_of[component].get(pin.replace("scan_in", "scan_out"))
    if net is None:
        return flops, stops, f"open scan output after {len(flops)} flops"
    return flops, stops, "does not reach its output"


def check_taps(checker, cells, lef, targets):
    taps_by_row = collections.defaultdict(list)
    row_height = lef[next(entry[0] for entry in cells.values())]["size"][1]
    for entry in cells.values():
        if entry[0].startswith("TAPCELL"):
            width = lef[entry[0]]["size"][0]
            taps_by_row[round(entry[2] / row_height)].append(entry[1] + width / 2)
    for key in taps_by_row:
        taps_by_row[key].sort()

    def nearest(row_index, x):
        positions = taps_by_row.get(row_index, [])
        at = bisect.bisect_left(positions, x)
        return min((abs(candidate - x) for candidate in positions[max(0, at - 1):at + 1]), default=float("inf"))

    worst = 0.0
    worst_cell = None
    same_row = 0.0
    for name, entry in cells.items():
        if entry[0].startswith("TAPCELL"):
            continue
        width, height = lef[entry[0]]["size"]
        x = entry[1] + width / 2
        row_index = round(entry[2] / row_height)
        below = min(nearest(row_index, x), nearest(row_index - 1, x))
        above = min(nearest(row_index, x), nearest(row_index + 1, x))
        distance = max(below, above)
        same_row = max(same_row, nearest(row_index, x))
        if distance > worst:
            worst, worst_cell = distance, name
    tap_limit = targets["taps"]["distance_um"]
    checker.report("tap distance", worst <= tap_limit,
                   f"farthest {worst:.1f} um along a well ({worst_cell}), {same_row:.1f} um in its own row, limit {tap_limit}")


def check_routing(checker, design, settings, routing):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    checker.report("routing layers", top == routing["max_layer"] and bottom == routing["min_layer"],
                   f"MIN_ROUTING_LAYER {bottom}, MAX_ROUTING_LAYER {top}")
    limit_index = layer_index(routing["max_layer"])
    supply_layers = routing.get("supply_layers")
    signal_pins = {name: pin for name, pin in design["pins"].items() if not (supply_layers and pin["special"])}
    high_pins = [name for name, pin in signal_pins.items() if any(layer_index(layer) > limit_index for layer in pin["layers"])]
    wires = {layer for key, layers in design["nets"].items() if key.endswith("#wires") for layer in layers}
    if not supply_layers:
        wires |= design["special_layers"]
    high_wires = sorted(layer for layer in wires if layer_index(layer) > limit_index)
    checker.report("nothing above the top layer", not high_pins and not high_wires,
                   f"pins {high_pins[:3]}, wires on {high_wires}" if high_pins or high_wires else f"all on {routing['max_layer']} and below")
    if supply_layers:
        special = design["special_layers"]
        missing = [layer for layer in supply_layers if layer not in special]
        supply_top = max(layer_index(layer) for layer in supply_layers)
        above = sorted(layer for layer in special if layer_index(layer) > supply_top)
        checker.report("supply grid layers", not missing and not above,
                       f"straps on {sorted(special, key=layer_index)}, top layers {supply_layers}"
                       + (f", missing {missing}" if missing else "") + (f", above them {above}" if above else ""))


def check_slvt(checker, cells, targets):
    flavours = collections.Counter()
    for entry in cells.values():
        if entry[0].startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", entry[0])
        if match:
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total if total else 100.0
    checker.report("SLVT share", share <= targets["cells"]["slvt_max_pct"],
                   f"{share:.1f}% of {total} cells (LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']})")


def check_enable(checker, netlist, cells, scan_flops, enable):
    enable_tree = netlist.reach_true(netlist.port_net.get(enable))
    off_enable = [flop for flop in scan_flops if netlist.pins_of[flop].get("SE") not in enable_tree]
    checker.report("scan enable reaches every SE pin", not off_enable, f"{len(scan_flops) - len(off_enable)} of {len(scan_flops)}")
    gates = [name for name, entry in cells.items() if entry[0].startswith("ICG")]
    off_gates = [gate for gate in gates if netlist.pins_of[gate].get("SE") not in enable_tree]
    checker.report("scan enable reaches every clock gate", not off_gates,
                   f"{len(gates) - len(off_gates)} of {len(gates)}" + (f", not: {off_gates[:3]}" if off_gates else ""))
    return enable_tree


def scan_flops_of(cells, settings):
    twins = settings["SCAN_FLOP_MAP"].split()[1::2]
    excluded = settings.get("SCAN_EXCLUDE", "").strip("{}").split()
    scan_flops = {name for name, entry in cells.items() if any(entry[0].startswith(t) for t in twins)}
    plain = [name for name, entry in cells.items() if entry[0].startswith("DFF") and not any(entry[0].startswith(t) for t in twins)]
    kept = [name for name in plain if any(re.search(pattern, name) for pattern in excluded)]
    left_plain = [name for name in plain if name not in kept]
    return scan_flops, left_plain, kept


# The shard: a macro row along the south edge, pins on the north edge


def run(checker, design, lef, settings, floorplan, targets):
    components = design["components"]
    for name, (master, x, _, _) in components.items():
        if master not in lef:
            raise Fail(f"no LEF for {master} ({name})")
        if x is None:
            checker.report("placement", False, f"{name} is not placed")
            return
    die = design["die"]
    core = [float(value) for value in floorplan["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros, cells = split_components(design, lef)

    # Utilization
    start = float(floorplan["CORE_UTILIZATION_TARGET"])
    low, high = targets["utilization"]["start_pct"]
    checker.report("utilization at start", low <= start <= high, f"{start:.1f}% (target {low} to {high})")
    area = sum(lef[entry[0]]["size"][0] * lef[entry[0]]["size"][1] for entry in components.values())
    placed = 100.0 * area / core_area
    limit = targets["utilization"]["placed_max_pct"]
    checker.report("utilization placed", placed <= limit, f"{placed:.1f}% of {core_area:.0f} um2 (at most {limit})")

    # Pins
    pin_targets = targets["pins"]
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    wrong_edge = [name for name, pin in signal.items() if pin["at"] is None or abs(pin["at"][1] - die[3]) > EDGE_SLACK_UM]
    checker.report("pins on the north edge", not wrong_edge and pin_targets["edge"] == "north",
                   f"{len(signal) - len(wrong_edge)} of {len(signal)}" + (f", off: {wrong_edge[:5]}" if wrong_edge else ""))
    wrong_layer = [name for name, pin in signal.items() if set(pin["layers"]) != {pin_targets["layer"]}]
    checker.report("pin layer", not wrong_layer, f"{pin_targets['layer']}" + (f", other: {wrong_layer[:5]}" if wrong_layer else ""))
    clock = signal.get(pin_targets["clock"])
    middle = (die[0] + die[2]) / 2
    off = abs(clock["at"][0] - middle) if clock else None
    checker.report("clock pin in the middle", clock is not None and off <= pin_targets["clock_centre_pct"] / 100 * (die[2] - die[0]),
                   f"{off:.2f} um from the middle" if clock else "no clock pin")
    supplies = {name: pin for name, pin in design["pins"].items() if pin["special"]}
    supply_ok = len(supplies) >= 2 and all(set(pin["layers"]) == {pin_targets["supply_layer"]} for pin in supplies.values())
    checker.report("supply pins", supply_ok, ", ".join(f"{name} on {sorted(set(pin['layers']))}" for name, pin in supplies.items()))

    # Macros
    macro_targets = targets["macros"]
    row = sorted(macros.items(), key=lambda item: item[1][1])
    masters = [entry[0] for _, entry in row]
    checker.report("macro order", masters == macro_targets["order"], " ".join(masters))
    flush = [name for name, entry in row if abs(entry[2] - core[1]) > 0.001]
    checker.report("macros flush with the south core edge", not flush, f"{len(row) - len(flush)} of {len(row)}")
    west_flush = bool(row) and abs(row[0][1][1] - core[0]) <= 0.001
    checker.report("row flush with the west core edge", west_flush, f"first macro at x {row[0][1][1]:.3f}" if row else "no macros")
    channel_low, channel_high = macro_targets["channel_um"]
    for index in range(0, len(row) - 1, 2):
        (west, west_entry), (east, east_entry) = row[index], row[index + 1]
        west_box, east_box = box_of(west_entry, lef), box_of(east_entry, lef)
        width_west = lef[west_entry[0]]["size"][0]
        width_east = lef[east_entry[0]]["size"][0]
        west_pins = sum(lef[west_entry[0]]["pin_x"]) / len(lef[west_entry[0]]["pin_x"])
        east_pins = sum(lef[east_entry[0]]["pin_x"]) / len(lef[east_entry[0]]["pin_x"])
        # A flipped macro's pins move to the other side.
        west_faces_east = (west_pins > width_west / 2) != (west_entry[3] in FLIPPED)
        east_faces_west = (east_pins < width_east / 2) != (east_entry[3] in FLIPPED)
        channel = east_box[0] - west_box[2]
        ok = west_faces_east and east_faces_west and channel_low <= channel <= channel_high
        checker.report(f"macro pair {west} | {east}", ok,
                       f"{west_entry[3]} and {east_entry[3]}, channel {channel:.2f} um, pins face it: {west_faces_east and east_faces_west}")
        if index + 2 < len(row):
            gap = box_of(row[index + 2][1], lef)[0] - east_box[2]
            checker.report(f"pairs back to back at {east}", -0.001 <= gap <= macro_targets["pair_gap_um"], f"gap {gap:.3f} um")

    # Keep-outs
    hard = [box for soft, box in design["blockages"] if not soft]
    soft = [box for is_soft, box in design["blockages"] if is_soft]
    row_top = max(box_of(entry, lef)[3] for _, entry in row)
    for index in range(0, len(row) - 1, 2):
        west_box, east_box = box_of(row[index][1], lef), box_of(row[index + 1][1], lef)
        channel = [west_box[2], core[1], east_box[0], row_top]
        covered = any(covers(box, channel) for box in hard)
        checker.report(f"channel {index // 2} hard blockage", covered, f"x {channel[0]:.2f} to {channel[2]:.2f}")
        if targets["keepouts"]["mouth_soft"]:
            mouth = any(box[0] <= channel[0] and box[2] >= channel[2] and abs(box[1] - row_top) <= 2.0 for box in soft)
            checker.report(f"channel {index // 2} mouth soft blockage", mouth, f"above y {row_top:.2f}")
    inside = []
    for name, entry in cells.items():
        box = box_of(entry, lef)
        if any(overlap(box, blockage) for blockage in hard):
            inside.append(name)
    checker.report("no cell in a hard blockage", not inside, f"{len(inside)} cells" + (f", such as {inside[:3]}" if inside else ""))
    narrow = [r for r in design["rows"] if r[2] - r[0] < targets["keepouts"]["row_min_width_um"] - 1e-6]
    checker.report("row pieces wide enough for taps", not narrow, f"{len(narrow)} pieces under {targets['keepouts']['row_min_width_um']} um")

    check_taps(checker, cells, lef, targets)

    # Scan chains
    scan = targets["scan"]
    netlist = Netlist(design, cells)
    scan_flops, left_plain, _ = scan_flops_of(cells, settings)
    checker.report("every flop is a scan flop", not left_plain,
                   f"{len(scan_flops)} scan flops" + (f", plain: {left_plain[:3]}" if left_plain else ""))
    chains = settings["SCAN_CHAINS"].split()
    checker.report("chain count", len(chains) == scan["chains"], f"{len(chains)} in SCAN_CHAINS, target {scan['chains']}")
    on_chain = collections.Counter()
    lengths = []
    for chain in chains:
        _, scan_in, scan_out = chain.split(":")
        flops, _, problem = walk_chain(netlist, scan_flops, {}, scan_in, scan_out)
        on_chain.update(flops)
        lengths.append(len(flops))
        checker.report(f"chain {scan_in} -> {scan_out}", problem is None,
                       f"{len(flops)} flops" + (f", {problem}" if problem else ""))
        if flops:
            first = distance(pin_centre(design["pins"][scan_in]), cell_centre(cells[flops[0]], lef))
            last = distance(cell_centre(cells[flops[-1]], lef), pin_centre(design["pins"][scan_out]))
            checker.report(f"chain {scan_in} -> {scan_out} ends at its pins", max(first, last) <= scan["end_um"],
                           f"first flop {first:.1f} um from {scan_in}, last {last:.1f} um from {scan_out} (at most {scan['end_um']})")
    missing = scan_flops - set(on_chain)
    twice = [flop for flop, count in on_chain.items() if count > 1]
    checker.report("every scan flop on one chain", not missing and not twice,
                   f"{len(on_chain)} of {len(scan_flops)}" + (f", twice: {twice[:3]}" if twice else ""))
    if lengths:
        checker.report("chains balanced", max(lengths) - min(lengths) <= scan["balance"], f"lengths {lengths}")
    check_enable(checker, netlist, cells, scan_flops, scan["enable"])

    check_routing(checker, design, settings, targets["routing"])
    check_slvt(checker, cells, targets)


# The top: two rows of shards about the spine, the top's cells in the spine and channels


def run_top(checker, design, lef, settings, floorplan, targets):
    die = design["die"]
    macros, cells = split_components(design, lef)
    shard_targets = targets["shards"]

    # Die
    width, height = die[2] - die[0], die[3] - die[1]
    plan_width, plan_height = targets["die"]["size_um"]
    tolerance = targets["die"]["tolerance_pct"] / 100
    checker.report("die size", abs(width - plan_width) <= tolerance * plan_width and abs(height - plan_height) <= tolerance * plan_height,
                   f"{width:.1f} x {height:.1f} um (plan {plan_width} x {plan_height}, within {targets['die']['tolerance_pct']}%)")
    core = [float(value) for value in floorplan["CORE_AREA"].split()]
    checker.report("core is the die", all(abs(a - b) < 1e-3 for a, b in zip(core, die)),
                   f"core {core}, die {die}; the shards stand flush with the die's edges")

    # Shards: rows, orientation, spine and channels
    rows = {"north": shard_targets["north"], "south": shard_targets["south"]}
    named = rows["north"] + rows["south"]
    others = sorted(name for name, entry in macros.items() if entry[0] != shard_targets["master"])
    found = sorted(name for name, entry in macros.items() if entry[0] == shard_targets["master"])
    checker.report("shard instances", found == sorted(named) and not others,
                   f"{len(found)} of {shard_targets['master']}" + (f", other blocks {others[:3]}" if others else "")
                   + ("" if found == sorted(named) else f", expected {named}"))
    if found != sorted(named):
        return
    boxes = {name: box_of(macros[name], lef) for name in named}
    for side in ("north", "south"):
        wanted = DEF_ORIENT[shard_targets[f"{side}_orientation"]]
        wrong = [f"{name} {macros[name][3]}" for name in rows[side] if macros[name][3] != wanted]
        checker.report(f"{side} row orientation", not wrong,
                       f"{shard_targets[f'{side}_orientation']} (DEF {wanted}) for {', '.join(rows[side])}" + (f", wrong: {wrong}" if wrong else ""))
        xs = [boxes[name][0] for name in rows[side]]
        edge = die[3] if side == "north" else die[1]
        flush = [name for name in rows[side] if abs((boxes[name][3] if side == "north" else boxes[name][1]) - edge) > 1e-3]
        checker.report(f"{side} row west to east, flush with the {side} edge", xs == sorted(xs) and not flush,
                       f"x {' '.join(f'{x:.3f}' for x in xs)}" + (f", off the edge: {flush}" if flush else ""))
        ends = abs(boxes[rows[side][0]][0] - die[0]) <= 1e-3 and abs(boxes[rows[side][-1]][2] - die[2]) <= 1e-3
        checker.report(f"{side} row spans the die", ends,
                       f"from {boxes[rows[side][0]][0]:.3f} to {boxes[rows[side][-1]][2]:.3f} um of {die[2]:.3f}")
        channels = [boxes[east][0] - boxes[west][2] for west, east in zip(rows[side], rows[side][1:])]
        low = min(channels)
        high = max(channels)
        checker.report(f"{side} row channels", 0 <= low and high <= shard_targets["channel_max_um"],
                       f"{' '.join(f'{c:.3f}' for c in channels)} um (0 to {shard_targets['channel_max_um']})")
    spine_low = max(boxes[name][3] for name in rows["south"])
    spine_high = min(boxes[name][1] for name in rows["north"])
    spines = [boxes[north][1] - boxes[south][3] for north, south in zip(rows["north"], rows["south"])]
    checker.report("spine height", 0 < min(spines) and max(spines) <= shard_targets["spine_max_um"],
                   f"{' '.join(f'{s:.3f}' for s in spines)} um between the rows (at most {shard_targets['spine_max_um']})")
    spine = [die[0], spine_low, die[2], spine_high]

    # Middle channels, where the delete port, the clock and the test ports come in
    middle = len(rows["north"]) // 2
    north_middle = [boxes[rows["north"][middle - 1]][2], spine_high, boxes[rows["north"][middle]][0], die[3]]
    south_middle = [boxes[rows["south"][middle - 1]][2], die[1], boxes[rows["south"][middle]][0], spine_low]

    # Utilization of the rows beside the shards
    row_height = lef[next(entry[0] for entry in cells.values())]["size"][1]
    row_area = sum((row[2] - row[0]) * row_height for row in design["rows"])
    cell_area = sum(lef[entry[0]]["size"][0] * lef[entry[0]]["size"][1] for entry in cells.values())
    placed = 100.0 * cell_area / row_area
    limit = targets["utilization"]["placed_max_pct"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    shard_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    checker.report("utilization placed", placed <= limit,
                   f"{placed:.1f}% of {row_area:.0f} um2 of rows (at most {limit}); cells and shards cover"
                   f" {100 * (cell_area + shard_area) / core_area:.1f}% of the core")

    # Pins
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    sides = targets["pins"]["sides"]
    side_of = {}
    for name in signal:
        matches = [side for side, entry in sides.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["ports"])]
        side_of[name] = matches
    unnamed = [name for name, matches in side_of.items() if len(matches) != 1]
    checker.report("every pin has one side", not unnamed, f"{len(signal) - len(unnamed)} of {len(signal)}"
                   + (f", none or several: {unnamed[:5]}" if unnamed else ""))
    spans = {"spine": spine, "middle channel north": north_middle, "middle channel south": south_middle}
    for side, entry in sides.items():
        ports = sorted(name for name, matches in side_of.items() if matches == [side])
        wrong_edge = []
        outside = []
        for name in ports:
            at = signal[name]["at"]
            if at is None:
                wrong_edge.append(name)
                continue
            distance = {"west": at[0] - die[0], "east": die[2] - at[0], "north": die[3] - at[1], "south": at[1] - die[1]}[side]
            if abs(distance) > EDGE_SLACK_UM:
                wrong_edge.append(name)
            span = spans[entry["within"] if entry["within"] == "spine" else f"{entry['within']} {side}"]
            along = at[1] if side in ("west", "east") else at[0]
            low, high = (span[1], span[3]) if side in ("west", "east") else (span[0], span[2])
            if not low <= along <= high:
                outside.append(name)
        checker.report(f"pins on the {side} edge", bool(ports) and not wrong_edge,
                       f"{len(ports) - len(wrong_edge)} of {len(ports)} ({', '.join(entry['ports'])})"
                       + (f", off: {wrong_edge[:5]}" if wrong_edge else ""))
        checker.report(f"{side} pins at the {entry['within']}", not outside,
                       f"{len(ports) - len(outside)} of {len(ports)}" + (f", outside: {outside[:5]}" if outside else ""))
        wrong_layer = [name for name in ports if set(signal[name]["layers"]) != {entry["layer"]}]
        checker.report(f"{side} pin layer", not wrong_layer, entry["layer"] + (f", other: {wrong_layer[:5]}" if wrong_layer else ""))
    supplies = {name: pin for name, pin in design["pins"].items() if pin["special"]}
    supply_layer = targets["pins"]["supply_layer"]
    supply_ok = len(supplies) >= 2 and all(supply_layer in pin["layers"] for pin in supplies.values())
    checker.report("supply pins", supply_ok,
                   ", ".join(f"{name} on {sorted(set(pin['layers']), key=layer_index)}" for name, pin in supplies.items())
                   + f"; {supply_layer} is where the parent feeds them")

    # Keep-outs
    halo_x, halo_y = targets["keepouts"]["halo_um"]
    halos = {name: [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y] for name, box in boxes.items()}
    rows_in = [row for row in design["rows"] for halo in halos.values()
               if overlap([row[0], row[1], row[2], row[1] + row_height], halo)]
    checker.report("no row within a shard's halo", not rows_in,
                   f"{len(rows_in)} row pieces, halo {halo_x} um beside and {halo_y} um above and below")
    inside = sorted(name for name, entry in cells.items() if any(overlap(box_of(entry, lef), halo) for halo in halos.values()))
    checker.report("no cell on a shard or its halo", not inside, f"{len(inside)} cells" + (f", such as {inside[:3]}" if inside else ""))
    soft = [box for is_soft, box in design["blockages"] if is_soft]
    strip = targets["keepouts"]["strip_um"]
    ingress = targets["keepouts"]["ingress_um"]
    strips = []
    for side in ("north", "south"):
        missing = []
        for name in rows[side]:
            box = boxes[name]
            if side == "north":
                wanted = [max(box[0], ingress), box[1] - halo_y - strip, box[2], box[1] - halo_y]
            else:
                wanted = [max(box[0], ingress), box[3] + halo_y, box[2], box[3] + halo_y + strip]
            strips.append(wanted)
            if not any(covers(blockage, wanted) for blockage in soft):
                missing.append(name)
        checker.report(f"pin-edge keep-outs of the {side} row", not missing,
                       f"{strip} um soft strips along the spine edges east of {ingress} um"
                       + (f", missing at {missing}" if missing else ""))
    in_strips = sorted(name for name, entry in cells.items() if not entry[0].startswith("TAPCELL")
                       and any(overlap(box_of(entry, lef), wanted) for wanted in strips))
    checker.report("pin-edge keep-outs clear", not in_strips,
                   f"{len(in_strips)} cells but taps in them" + (f", such as {in_strips[:3]}" if in_strips else ""))

    check_taps(checker, cells, lef, targets)

    # Scan chains
    scan = targets["scan"]
    netlist = Netlist(design, cells)
    scan_flops, left_plain, kept = scan_flops_of(cells, settings)
    checker.report("every flop is a scan flop", not left_plain,
                   f"{len(scan_flops)} scan flops, {len(kept)} synchronizer stages kept off the chains"
                   + (f", plain: {left_plain[:3]}" if left_plain else ""))
    chain_count = sum(1 for name in signal if re.fullmatch(r"scan_in\[\d+\]", name))
    checker.report("chain count", chain_count == scan["chains"], f"{chain_count} scan inputs, target {scan['chains']}")
    shard_chains = scan["shard_chains"]
    clocks = {int(chain): clock for chain, clock in scan["clocks"].items()}
    on_chain = collections.Counter()
    for chain in range(scan["chains"]):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        flops, stops, problem = walk_chain(netlist, scan_flops, macros, scan_in, scan_out)
        on_chain.update(flops)
        if chain < len(named):
            shard = f"u_shard_{chain}"
            expected = [f"{shard}/scan_in[{c}]" for c in range(shard_chains)]
            ok = problem is None and stops == expected and not flops
            detail = f"through {' '.join(stops) if stops else 'no shard'}, {len(flops)} top flops"
        else:
            clock = clocks.get(chain)
            wrong = [flop for flop in flops if netlist.source_port(netlist.pins_of[flop].get("CLK"), lef) != clock]
            ok = problem is None and not stops and flops and not wrong
            detail = f"{len(flops)} top flops on {clock}" + (f", other clocks: {wrong[:3]}" if wrong else "") \
                + (f", shards {stops}" if stops else "")
        checker.report(f"chain {scan_in} -> {scan_out}", ok, detail + (f", {problem}" if problem else ""))
    missing = scan_flops - set(on_chain)
    twice = [flop for flop, count in on_chain.items() if count > 1]
    checker.report("every scan flop on one chain", not missing and not twice,
                   f"{len(on_chain)} of {len(scan_flops)}" + (f", twice: {twice[:3]}" if twice else "")
                   + (f", on none: {sorted(missing)[:3]}" if missing else ""))
    enable_tree = check_enable(checker, netlist, cells, scan_flops, scan["enable"])
    shard_enable = [name for name in named if netlist.pins_of[name].get(scan["enable"]) not in enable_tree]
    checker.report("scan enable reaches every shard", not shard_enable,
                   f"{len(named) - len(shard_enable)} of {len(named)}" + (f", not: {shard_enable}" if shard_enable else ""))

    # Routing layers, and the shard's own layers closed to the top's wires
    routing = targets["routing"]
    check_routing(checker, design, settings, routing)
    master = lef[shard_targets["master"]]
    size = [0.0, 0.0, *master["size"]]
    over = layer_index(routing["over_shards"])
    open_layers = [layer for layer in LAYER_ORDER[:over]
                   if not any(covers(rect, size) for rect in master["obstructions"].get(layer, []))]
    checker.report("only the top layer crosses a shard", not open_layers,
                   f"the abstract blocks {LAYER_ORDER[0]} to {LAYER_ORDER[over - 1]} over the whole shard, leaving {routing['over_shards']}"
                   + (f", open: {open_layers}" if open_layers else ""))

    check_slvt(checker, cells, targets)


if __name__ == "__main__":
    main()
