#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

Checks utilization, pin sides, macro order and orientation, keep-outs, tap
distance, scan chains, routing layers and the SLVT share. Every check prints
PASS or FAIL; any FAIL, a missing section or an unread file ends with exit 1.
"""

import argparse
import bisect
import collections
import re
import sys
import tomllib

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLIPPED = {"FN", "FS", "MY", "MX"}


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
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": None, "class": None, "pin_x": []}
                    macros[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and current["class"] is None:
                    current["class"] = words[1]
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "RECT" and pin:
                    current["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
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
        run(checker, design, lef, settings, floorplan, targets)
    except (Fail, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL check could not run: {error!r}")
        sys.exit(1)
    print(f"{'FAIL' if checker.failed else 'PASS'} floorplan and scan targets: {checker.failed} checks failed")
    sys.exit(1 if checker.failed else 0)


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
    macros = {name: entry for name, entry in components.items() if lef[entry[0]]["class"] == "BLOCK"}
    cells = {name: entry for name, entry in components.items() if name not in macros}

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
    wrong_edge = [name for name, pin in signal.items() if pin["at"] is None or abs(pin["at"][1] - die[3]) > 0.5]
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
        covered = any(box[0] <= channel[0] + 1e-3 and box[2] >= channel[2] - 1e-3 and box[1] <= channel[1] + 1e-3
                      and box[3] >= channel[3] - 1e-3 for box in hard)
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

    # Taps along both wells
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

    # Scan chains
    scan = targets["scan"]
    flop_map = settings["SCAN_FLOP_MAP"].split()
    twins = flop_map[1::2]
    scan_flops = {name for name, entry in cells.items() if any(entry[0].startswith(t) for t in twins)}
    left_plain = [name for name, entry in cells.items() if entry[0].startswith(("DFF",)) and not any(entry[0].startswith(t) for t in twins)]
    checker.report("every flop is a scan flop", not left_plain,
                   f"{len(scan_flops)} scan flops" + (f", plain: {left_plain[:3]}" if left_plain else ""))

    pins_of = collections.defaultdict(dict)
    loads = collections.defaultdict(list)
    for net, terms in design["nets"].items():
        if net.endswith("#wires"):
            continue
        for component, pin in terms:
            if component == "PIN":
                continue
            pins_of[component][pin] = net
            loads[net].append((component, pin))
    port_net = {pin: entry["net"] for pin, entry in design["pins"].items()}
    net_ports = collections.defaultdict(set)
    for pin, net in port_net.items():
        net_ports[net].add(pin)

    def is_buffer(component):
        master = cells.get(component, ("",))[0]
        return master.startswith("BUF")

    def reach(net):
        """Nets reached from net through buffers."""
        seen = [net]
        index = 0
        while index < len(seen):
            for component, pin in loads[seen[index]]:
                if pin == "A" and is_buffer(component):
                    out = pins_of[component].get("Y")
                    if out and out not in seen:
                        seen.append(out)
            index += 1
        return seen

    chains = settings["SCAN_CHAINS"].split()
    checker.report("chain count", len(chains) == scan["chains"], f"{len(chains)} in SCAN_CHAINS, target {scan['chains']}")
    on_chain = collections.Counter()
    lengths = []
    for chain in chains:
        _, scan_in, scan_out = chain.split(":")
        net = port_net.get(scan_in)
        length = 0
        ended = False
        problem = None
        while net and length <= len(scan_flops):
            tree = reach(net)
            if any(scan_out in net_ports[n] for n in tree):
                ended = True
                break
            nexts = [(component, pin) for n in tree for component, pin in loads[n] if pin == "SI" and component in scan_flops]
            if len(nexts) != 1:
                problem = f"{len(nexts)} scan inputs after {length} flops"
                break
            flop = nexts[0][0]
            on_chain[flop] += 1
            length += 1
            net = pins_of[flop].get("QN")
        lengths.append(length)
        checker.report(f"chain {scan_in} -> {scan_out}", ended and problem is None,
                       f"{length} flops" + (f", {problem}" if problem else "" if ended else ", does not reach its output"))
    missing = scan_flops - set(on_chain)
    twice = [flop for flop, count in on_chain.items() if count > 1]
    checker.report("every scan flop on one chain", not missing and not twice,
                   f"{len(on_chain)} of {len(scan_flops)}" + (f", twice: {twice[:3]}" if twice else ""))
    if lengths:
        checker.report("chains balanced", max(lengths) - min(lengths) <= scan["balance"], f"lengths {lengths}")
    enable_tree = set(reach(port_net.get(scan["enable"])))
    off_enable = [flop for flop in scan_flops if pins_of[flop].get("SE") not in enable_tree]
    checker.report("scan enable reaches every SE pin", not off_enable, f"{len(scan_flops) - len(off_enable)} of {len(scan_flops)}")

    # Routing layers
    routing = targets["routing"]
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    checker.report("routing layers", top == routing["max_layer"] and bottom == routing["min_layer"],
                   f"MIN_ROUTING_LAYER {bottom}, MAX_ROUTING_LAYER {top}")
    limit_index = layer_index(routing["max_layer"])
    high_pins = [name for name, pin in design["pins"].items() if any(layer_index(layer) > limit_index for layer in pin["layers"])]
    high_wires = sorted({layer for key, layers in design["nets"].items() if key.endswith("#wires") for layer in layers
                         if layer_index(layer) > limit_index} | {layer for layer in design["special_layers"] if layer_index(layer) > limit_index})
    checker.report("nothing above the top layer", not high_pins and not high_wires,
                   f"pins {high_pins[:3]}, wires on {high_wires}" if high_pins or high_wires else f"all on {routing['max_layer']} and below")

    # Threshold voltages
    flavours = collections.Counter()
    for entry in cells.values():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", entry[0])
        if match:
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total if total else 100.0
    checker.report("SLVT share", share <= targets["cells"]["slvt_max_pct"],
                   f"{share:.1f}% of {total} cells (LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']})")


if __name__ == "__main__":
    main()
