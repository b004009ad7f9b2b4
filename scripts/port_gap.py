#!/usr/bin/env python3
"""Shard port slack alone against the worst of its instances in flat timing, term by term."""

import argparse
import math
import re
import sys
from pathlib import Path

TERMS = ("constant", "clock", "crpr", "margin", "pin", "data", "boundary")
FIELDS = ("slack", "sum") + TERMS + ("register", "reference", "clock_pin", "clock_pin_early", "clock_pin_late",
                                      "net_cap", "wire_cap", "start", "end")
PARTS = ("derate", "tree", "crpr", "margin", "pin", "data")


def parse_terms(words, where):
    block, port, direction, check = words[:4]
    if direction not in ("input", "output") or check not in ("setup", "hold"):
        raise ValueError(f"{where}: direction or check not understood")
    rest = words[4:]
    if len(rest) != 2 * len(FIELDS) or rest[0::2] != list(FIELDS):
        raise ValueError(f"{where}: fields not understood")
    entry = {"block": block, "port": port, "direction": direction, "check": check}
    for key, value in zip(rest[0::2], rest[1::2]):
        entry[key] = value if key in ("start", "end") else float(value)
    if abs(entry["sum"] - entry["slack"]) > 0.05:
        raise ValueError(f"{where}: terms add up to {entry['sum']}, not {entry['slack']}")
    return entry


def clock_parts(entry):
    """Splits the clock term into the clock pin's own early or late part and the shard's tree."""
    sign = 1 if entry["check"] == "setup" else -1
    if entry["direction"] == "output":
        sign = -sign
    middle = (entry["clock_pin_early"] + entry["clock_pin_late"]) / 2
    derate = sign * (entry["clock_pin"] - middle)
    tree = sign * ((entry["register"] - entry["clock_pin"]) - (entry["reference"] - middle))
    if abs(derate + tree - entry["clock"]) > 0.05:
        raise ValueError(f"clock parts of {entry['block']}/{entry['port']} {entry['check']} do not add up")
    return {"derate": derate, "tree": tree, "crpr": entry["crpr"], "margin": entry["margin"], "pin": entry["pin"],
            "data": entry["data"]}


def read_session(path, kind, problems, untimed=None):
    entries = []
    ended = False
    if not path.exists():
        problems.append(f"{path}: missing")
        return entries
    status = path.with_suffix(".status")
    if not status.exists() or status.read_text().strip() != "0":
        problems.append(f"{status}: the session did not end cleanly")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:2] == ["flat", "end"]:
            ended = True
        if words[:2] == ["flat", "fail"]:
            problems.append(f"{path}:{number}: the session failed: {' '.join(words[2:])}")
        if untimed is not None and words[:2] == ["flat", "untimed"] and len(words) >= 8:
            untimed.add((words[3], words[5], words[7]))
        if len(words) < 2 or words[:2] != ["flat", kind]:
            continue
        try:
            entries.append(parse_terms(words[2:], f"{path}:{number}"))
        except (ValueError, IndexError) as error:
            problems.append(f"{path}:{number}: line not understood ({error})")
    if not ended:
        problems.append(f"{path}: the report ends before the session did")
    if not entries:
        problems.append(f"{path}: no '{kind}' lines")
    return entries


SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}


def read_signoff(folder, mode, corner, problems):
    """The sign-off's own slack at each output port, from its timing facts, in ps."""
    path = folder / mode / SIGNOFF_CORNERS.get(corner, corner) / "sta.tsv"
    found = {}
    if not path.exists():
        problems.append(f"{path}: missing")
        return found
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 2 or fields[2] not in ("output setup", "output hold"):
            continue
        try:
            found[(fields[5], fields[2].split()[1])] = float(fields[4]) * 1000.0
        except (IndexError, ValueError):
            problems.append(f"{path}:{number}: line not understood")
    if not found:
        problems.append(f"{path}: no output slack")
    return found


def bus(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def compare(alone, flat):
    rows = []
    by_port = {}
    for entry in flat:
        by_port.setdefault((entry["port"], entry["check"]), []).append(entry)
    for entry in alone:
        key = (entry["port"], entry["check"])
        row = {"port": entry["port"], "direction": entry["direction"], "check": entry["check"],
               "alone": entry["slack"], "alone_end": entry["end"]}
        instances = by_port.get(key, [])
        if not instances:
            row.update({"flat": None})
            rows.append(row)
            continue
        worst = min(instances, key=lambda item: item["slack"])
        best = max(instances, key=lambda item: item["slack"])
        alone_parts = clock_parts(entry)
        flat_parts = clock_parts(worst)
        row.update({"flat": worst["slack"], "instance": worst["block"], "flat_best": best["slack"],
                    "gap": entry["slack"] - worst["slack"], "constant": entry["constant"] - worst["constant"],
                    "boundary": entry["boundary"], "parts": entry["slack"] - entry["boundary"] - worst["slack"],
                    "flat_end": worst["end"], "alone_cap": entry["net_cap"], "flat_cap": worst["net_cap"]})
        for part in PARTS:
            row[part] = alone_parts[part] - flat_parts[part]
            row["alone_" + part] = alone_parts[part]
            row["flat_" + part] = flat_parts[part]
        rows.append(row)
    ports = {(entry["port"], entry["check"]) for entry in alone}
    extra = sorted({(entry["block"], entry["port"], entry["check"]) for entry in flat
                    if (entry["port"], entry["check"]) not in ports})
    return rows, extra


def port_class(row):
    """Only the scan inputs are launched in flat timing without a clock path in common with the shard's,
    from a port of the top or from another shard, so among the inputs only they take the boundary term."""
    if row["direction"] == "output":
        return "output"
    if row["port"].startswith("scan_in"):
        return "scan_in"
    return None


def load_group(port):
    return port if port.startswith("scan_out") else bus(port)


def write_sdc(args, table, loads):
    worst = {}
    for row in table:
        kind = port_class(row)
        if row.get("flat") is None or kind is None:
            continue
        # An output's data part is mostly the load beyond its pin, which the constraints carry where it
        # is above their floor
        side = "max" if row["check"] == "setup" else "min"
        carried = kind == "output" and load_group(row["port"]) in loads and \
            loads[load_group(row["port"])][side][0] >= args.load_floor
        parts = row["parts"] - (row["data"] if carried else 0.0)
        # With the sign-off's own output slacks, an output's parts are taken against them
        if row.get("signoff_gap") is not None:
            parts += row["signoff_gap"] - row["gap"]
        key = (row["corner"], kind, row["check"])
        if key not in worst or parts > worst[key][0]:
            worst[key] = (parts, f"{row['mode']} {row['port']} at {row['instance']}")
    lines = ["# Generated by scripts/port_gap.py from the flat timing and shard alone reports in",
             f"# {args.flat} and {args.alone}; do not edit, run make port-gap-model.",
             "#",
             "# Added to the delays of the outputs and scan inputs, in ps: the worst sum of the parts that flat timing",
             f"# sees beyond the shard alone, plus {args.margin:g} ps, rounded up and never below 0. The data part",
             f"# of an output whose load below is {args.load_floor:g} fF or more is left out, since that load carries it",
             "# (the most for setup, the least for hold)."]
    values = {}
    for corner in args.corners.split():
        for kind in ("output", "scan_in"):
            for check in ("setup", "hold"):
                parts, where = worst.get((corner, kind, check), (0.0, "no path"))
                values[(corner, kind, check)] = max(0, math.ceil(parts + args.margin))
                lines.append(f"#   {corner} {kind} {check}: parts {parts:.1f} ps, {where}")
    lines.append("set ::boundary_delay {")
    for corner in args.corners.split():
        entries = " ".join(f"{kind} {{setup {values[(corner, kind, 'setup')]} hold {values[(corner, kind, 'hold')]}}}"
                           for kind in ("output", "scan_in"))
        lines.append(f"  {corner} {{{entries}}}")
    lines.append("}")
    lines += ["",
              "# Load on each output beyond the pin, in fF: the top's wire and pins on the port's net, the most",
              "# of the eight instances and of a bus's bits rounded up to 0.5 fF, and the least rounded down"]
    for group in sorted(loads):
        (most, most_at), (least, least_at) = loads[group]["max"], loads[group]["min"]
        lines.append(f"#   {group}: {most:.2f} fF at {most_at}, {least:.2f} fF at {least_at}")
    lines.append("set ::boundary_load {")
    for group in sorted(loads):
        most = math.ceil(loads[group]["max"][0] * 2) / 2
        least = math.floor(loads[group]["min"][0] * 2) / 2
        lines.append(f"  {{{group}}} {{max {most:g} min {least:g}}}")
    lines.append("}")
    args.sdc.write_text("\n".join(lines) + "\n")
    print(f"boundary uncertainty written to {args.sdc}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--alone", required=True, type=Path, help="flat-timing-alone folder")
    parser.add_argument("--flat", required=True, type=Path, help="flat-timing folder")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--table", type=Path, help="every port bit, tab separated")
    parser.add_argument("--limit", type=float, default=1.0, help="largest gap that passes, ps")
    parser.add_argument("--signoff", type=Path,
                        help="the shard's sign-off timing folder, whose own output slacks stand for the outputs alone")
    parser.add_argument("--sdc", type=Path, help="write the boundary uncertainty that covers the parts")
    parser.add_argument("--margin", type=float, default=2.0, help="added to the worst parts in --sdc, ps")
    parser.add_argument("--load-floor", type=float, default=4.0,
                        help="least output load of the shard's constraints, fF")
    args = parser.parse_args()

    problems = []
    table = []
    summary = []
    held_ports = set()
    loads = {}
    for mode in args.modes.split():
        for corner in args.corners.split():
            held = set()
            alone = read_session(args.alone / f"{mode}_{corner}.txt", "port", problems, held)
            flat = read_session(args.flat / f"{mode}_{corner}.txt", "terms", problems)
            constant = {port for port, check, value in held if value in ("0", "1")}
            for port, check, value in held:
                if value not in ("0", "1"):
                    problems.append(f"{mode}/{corner}: {port} has no {check} path alone and is not held constant")
            try:
                rows, extra = compare(alone, flat)
            except ValueError as error:
                problems.append(f"{mode}/{corner}: {error}")
                continue
            for block, port, check in extra:
                if port in constant:
                    held_ports.add(f"{mode}/{port}")
                else:
                    problems.append(f"{mode}/{corner}: {block}/{port} has flat terms but no port line alone "
                                    f"for {check}")
            wires = {(entry["port"], entry["check"]): entry["wire_cap"] for entry in alone}
            for entry in flat:
                if entry["direction"] != "output" or (entry["port"], entry["check"]) not in wires:
                    continue
                load = entry["net_cap"] - wires[(entry["port"], entry["check"])]
                where = f"{entry['block']}/{entry['port']}"
                group = loads.setdefault(load_group(entry["port"]), {"max": (load, where), "min": (load, where)})
                if load > group["max"][0]:
                    group["max"] = (load, where)
                if load < group["min"][0]:
                    group["min"] = (load, where)
            signoff = read_signoff(args.signoff, mode, corner, problems) if args.signoff else {}
            for row in rows:
                row["mode"], row["corner"] = mode, corner
                # The sign-off's timer reads an output against its reference otherwise than the router's
                # timer does, so its own slack stands for the output alone where it is given.
                row["signoff"] = signoff.get((row["port"], row["check"])) if row["direction"] == "output" else None
                if args.signoff and row["direction"] == "output" and row["flat"] is not None:
                    if row["signoff"] is None:
                        problems.append(f"{mode}/{corner}: no sign-off slack for {row['port']} {row['check']}")
                    else:
                        row["signoff_gap"] = row["signoff"] - row["flat"]
            table.extend(rows)
            groups = {}
            for row in rows:
                if row["flat"] is not None:
                    key = (bus(row["port"]), row["check"])
                    if key not in groups or row["gap"] > groups[key]["gap"]:
                        groups[key] = row
            summary.extend(sorted(groups.values(), key=lambda row: (row["port"], row["check"])))

    if args.table:
        columns = ["mode", "corner", "port", "direction", "check", "alone", "flat", "instance", "flat_best", "gap",
                   "constant"] + list(PARTS) + ["alone_" + p for p in PARTS] + ["flat_" + p for p in PARTS] + \
                  ["alone_cap", "flat_cap", "alone_end", "flat_end", "signoff", "signoff_gap"]
        with args.table.open("w") as out:
            out.write("# Generated by scripts/port_gap.py from the flat-timing and flat-timing-alone reports\n")
            out.write("\t".join(columns) + "\n")
            for row in table:
                out.write("\t".join("-" if row.get(c) is None else
                                    (f"{row[c]:.2f}" if isinstance(row[c], float) else str(row[c]))
                                    for c in columns) + "\n")

    print(f"Written by scripts/port_gap.py from {args.alone} (the shard alone) and {args.flat} (flat timing)")
    print()
    print("Worst gap of each port group, alone minus the worst instance inside flat timing (ps). The parts are")
    print("alone minus flat: derate at the clock pin, shard tree against the reference, common path credit,")
    print("library margin, driver and wire at the pin, and the shard's own data delay.")
    print()
    print(f"{'mode':6} {'corner':6} {'port':14} {'check':5} {'alone':>8} {'flat':>8} {'inst':>9} {'gap':>6} "
          + " ".join(f"{p:>6}" for p in PARTS))
    over = 0
    for row in summary:
        flag = " *" if row["gap"] > args.limit else ""
        print(f"{row['mode']:6} {row['corner']:6} {bus(row['port']):14} {row['check']:5} {row['alone']:8.1f} "
              f"{row['flat']:8.1f} {row['instance']:>9} {row['gap']:6.1f} "
              + " ".join(f"{row[p]:6.1f}" for p in PARTS) + flag)
    over = sum(1 for row in table if row.get("flat") is not None and row["gap"] > args.limit)
    untimed = sorted({f"{row['mode']}/{row['port']}" for row in table if row["flat"] is None})
    print()
    print(f"port bits over {args.limit:g} ps: {over} of {sum(1 for row in table if row['flat'] is not None)}")
    signoff_over = 0
    if args.signoff:
        # The outputs again, with the sign-off's own slack alone
        outputs = [row for row in table if row.get("signoff_gap") is not None]
        worst = {}
        for row in outputs:
            key = (row["mode"], row["corner"], bus(row["port"]), row["check"])
            if key not in worst or row["signoff_gap"] > worst[key]["signoff_gap"]:
                worst[key] = row
        print()
        print("Outputs with the sign-off's own slack alone (ps): its timer counts an output's setup from the")
        print("reference register's late arrival and its hold from the early one, with no common path credit.")
        print()
        print(f"{'mode':6} {'corner':6} {'port':14} {'check':5} {'sign-off':>8} {'router':>8} {'flat':>8} {'gap':>6}")
        for key in sorted(worst):
            row = worst[key]
            flag = " *" if row["signoff_gap"] > args.limit else ""
            print(f"{row['mode']:6} {row['corner']:6} {bus(row['port']):14} {row['check']:5} {row['signoff']:8.1f} "
                  f"{row['alone']:8.1f} {row['flat']:8.1f} {row['signoff_gap']:6.1f}{flag}")
        signoff_over = sum(1 for row in outputs if row["signoff_gap"] > args.limit)
        print()
        print(f"output bits over {args.limit:g} ps against the sign-off's own slack: {signoff_over} of {len(outputs)}")
    if untimed:
        print(f"timed alone, untimed in flat timing (taken out by the top): {' '.join(untimed)}")
    if held_ports:
        print(f"held constant alone, timed in flat timing: {' '.join(sorted(held_ports))}")
    if args.sdc and not problems:
        write_sdc(args, table, loads)
    for problem in problems:
        print(f"FAIL port gap: {problem}")
    if problems:
        return 1
    if over or signoff_over:
        print(f"FAIL port gap: {over} port bits read more than {args.limit:g} ps worse in flat timing than alone, "
              f"{signoff_over} output bits against the sign-off's own slack")
        return 2
    print("PASS port gap: no port reads worse in flat timing than alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
