#!/usr/bin/env python3
"""Flow-only timing view of the shard whose port arcs sit at the shard's port budgets.

The top's flow reads this view in place of the shard's real one, so that it
times each path to and from a shard pin against the share that the shard's
budgets leave the top, and stops repairing there. Sign-off keeps the real views.

Every time counts from the shard's mean register clock arrival, as flat timing
takes it. At the reference point (a clock edge of zero slew at the shard's clk
pin, the data slew that the shard's own sign-off sees at an input and its
sign-off load on an output) an arc equals:

  input setup    P - Us - I - max delay + wire
  input hold     I + min delay - wire - Uh
  output late    I + P - Us - max delay + wire
  output early   I + Uh - min delay + wire

with P the period, Us and Uh the setup and hold uncertainty, I the mean clock
arrival, and the wire that of the port's net inside the shard, which flat
timing counts beyond the pin. Elsewhere an arc moves with the real one: with
the clock slew, as the shard's tree does, and with a slower data slew or a
heavier load, which costs the top. A faster edge or a lighter load earns it
nothing, and hold arcs follow the clock slew only.
"""
import argparse
import bisect
import math
import pathlib
import re
import sys

SETUP_LIKE = ("setup_rising", "late")
LATE_TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


class Failure(Exception):
    pass


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise Failure(f"{text} is not a number")
    return value


def read_report(path):
    """Mean clock arrival, port wires and input slews from the shard's timing session."""
    found = {"mean": None, "wires": {}, "untimed": set(), "slews": {}, "ended": False}
    if not path.is_file():
        raise Failure(f"no session report {path}")
    for count, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{count}"
        if len(words) < 2 or words[0] != "budget":
            raise Failure(f"{where}: line not understood: {line}")
        key, rest = words[1], words[2:]
        try:
            if key == "session":
                continue
            if key == "fail":
                raise Failure(f"{where}: the session stopped: {' '.join(rest)}")
            if key == "mean":
                if rest[0] != "clk" or len(rest) != 8 or rest[2::2] != ["min", "max", "registers"]:
                    raise ValueError("mean line")
                found["mean"] = number(rest[1])
            elif key == "port":
                name, direction = rest[0], rest[1]
                if direction not in ("input", "output"):
                    raise ValueError(f"direction {direction}")
                if rest[2:] == ["untimed"]:
                    found["untimed"].add(name)
                    continue
                if rest[2] != "wire_max" or rest[4] != "wire_min" or len(rest) != 6:
                    raise ValueError("port line")
                found["wires"][name] = (direction, number(rest[3]), number(rest[5]))
            elif key == "slew":
                found["slews"][rest[0]] = number(rest[1])
            elif key == "end":
                found["ended"] = True
            else:
                raise ValueError(f"key {key}")
        except (ValueError, IndexError) as error:
            raise Failure(f"{where}: line not understood ({error}): {line}")
    if not found["ended"]:
        raise Failure(f"{path}: the report ends before its last line (budget end)")
    if found["mean"] is None:
        raise Failure(f"{path}: no mean clock arrival")
    return found


DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\](?: -(min|max))? -add_delay"
                   r"(?: -reference_pin \[get_pins \{[^}]*\}\])? \[get_ports \{([^}]*)\}\]$")
LOAD = re.compile(r"^set_load -pin_load(?: -(min|max))? (\S+) \[get_ports \{([^}]*)\}\]$")
CLOCK = re.compile(r"^create_clock -name clk -period (\S+) \[get_ports \{clk\}\]$")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) (\S+) clk$")


def read_constraints(path):
    """Period, uncertainty, port delays and loads as the timer wrote them in functional mode."""
    found = {"period": None, "uncertainty": {}, "delays": {}, "loads": {}}
    if not path.is_file():
        raise Failure(f"no constraints {path}")
    for count, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if match := CLOCK.match(line):
            found["period"] = number(match.group(1))
        elif match := UNCERTAINTY.match(line):
            found["uncertainty"][match.group(1)] = number(match.group(2))
        elif match := DELAY.match(line):
            direction, value, side, ports = match.groups()
            for port in ports.split():
                for key in [(port, side)] if side else [(port, "max"), (port, "min")]:
                    if key in found["delays"]:
                        raise Failure(f"{path}:{count}: a second {key[1]} delay for {port}")
                    found["delays"][key] = (direction, number(value))
        elif match := LOAD.match(line):
            # The tables are read at the setup load, the most that the constraints set
            side, value, ports = match.groups()
            for port in ports.split():
                if side != "min":
                    found["loads"][port] = number(value)
        elif line.startswith(("set_input_delay", "set_output_delay", "set_load", "create_clock",
                              "set_clock_uncertainty")):
            raise Failure(f"{path}:{count}: line not understood: {line}")
    if found["period"] is None:
        raise Failure(f"{path}: no clock clk")
    for side in ("setup", "hold"):
        if side not in found["uncertainty"]:
            raise Failure(f"{path}: no {side} uncertainty on clk")
    return found


def numbers(text):
    return [number(value) for value in text.replace('"', "").replace("\\", "").replace("\n", "").split(",")]


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {key: numbers(value) for key, value in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", body)}
        templates[match.group(1)] = (variables, indices)
    return templates


def interpolate(points, values, x):
    """Linear along one row, extrapolated past either end."""
    if len(points) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    x0, x1 = points[at], points[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def budget_table(template, rows, base, reference, late):
    """The table moved so that it reads base at a zero clock slew and the reference data slew or load."""
    variables, indices = template
    if variables.get("1") not in ("related_pin_transition", "input_net_transition"):
        raise Failure(f"first variable {variables.get('1')}, not the clock's transition")
    clock_slews = indices["1"]
    if len(rows) != len(clock_slews):
        raise Failure(f"{len(rows)} rows for {len(clock_slews)} clock slews")
    if "2" not in variables:
        columns = [reference]
        if len(rows) == 1:
            rows = [[value] for value in rows[0]]
    else:
        if variables["2"] not in ("constrained_pin_transition", "total_output_net_capacitance"):
            raise Failure(f"second variable {variables['2']}, not a data slew or load")
        columns = indices["2"]
    if any(len(row) != len(columns) for row in rows):
        raise Failure(f"rows of {sorted({len(row) for row in rows})} values for {len(columns)} columns")

    column_values = [interpolate(columns, row, reference) for row in rows]
    origin = interpolate(clock_slews, column_values, 0.0)
    table = []
    for row, at_reference in zip(rows, column_values):
        if late and len(columns) > 1:
            table.append([base + (value if x > reference else at_reference) - origin for x, value in zip(columns, row)])
        else:
            table.append([base + at_reference - origin] * len(columns))
    return table


def values_text(table, indent):
    lines = ['"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in table]
    return f"{indent}values(" + f",\\\n{indent}".join(lines) + ");"


GROUP = re.compile(r"^(\s*)(pin|timing|bus)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
TABLE = re.compile(r"^(\s*)(\w+)\((\w+)\)\s*\{\s*$")


def rewrite(lib_text, budgets, templates):
    """The real view with each timed port's arcs replaced by its budgeted ones."""
    lines = lib_text.splitlines()
    out = []
    index = 0
    pin = None
    timing = None
    done = {}
    while index < len(lines):
        line = lines[index]
        match = GROUP.match(line)
        if match and match.group(2) == "pin":
            pin = match.group(3)
        elif match and match.group(2) == "timing":
            timing = {"type": None, "cond": False, "related": None}
            # The group's attributes come before its tables.
            for ahead in lines[index + 1:]:
                if re.match(r"^\s*\w+\(\w+\)\s*\{", ahead) or re.match(r"^\s*\}\s*$", ahead):
                    break
                if kind := re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", ahead):
                    timing["type"] = kind.group(1)
                if re.match(r"^\s*sdf_cond\s*:", ahead):
                    timing["cond"] = True
                if related := re.match(r"^\s*related_pin\s*:\s*\"(\w+)\"\s*;", ahead):
                    timing["related"] = related.group(1)
        table = TABLE.match(line)
        if table and pin in budgets and timing and table.group(2) in LATE_TABLES \
                and timing["type"] in ("setup_rising", "hold_rising", "rising_edge"):
            indent, name, template = table.groups()
            if timing["related"] != "clk":
                raise Failure(f"pin {pin}: a {timing['type']} arc related to {timing['related']}")
            kind = timing["type"] if timing["type"] != "rising_edge" else ("early" if timing["cond"] else "late")
            budget = budgets[pin]
            base = budget[kind]
            reference = budget["reference"]
            out.append(line)
            body = []
            index += 1
            while not re.match(r"^\s*\}\s*$", lines[index]):
                body.append(lines[index])
                index += 1
            text = "\n".join(body)
            found = re.search(r"values\s*\((.*)\)\s*;", text, re.S)
            if not found or re.search(r"index_\d", text):
                raise Failure(f"pin {pin}: table {name} not understood")
            rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", found.group(1))]
            if template == "scalar":
                new = [[base]]
            elif template not in templates:
                raise Failure(f"pin {pin}: no template {template}")
            else:
                try:
                    new = budget_table(templates[template], rows, base, reference, kind in SETUP_LIKE)
                except Failure as error:
                    raise Failure(f"pin {pin}, {timing['type']} {name}: {error}")
            out.append(values_text(new, indent + " "))
            out.append(lines[index])
            done.setdefault(pin, set()).add(kind)
            index += 1
            continue
        out.append(line)
        index += 1
    return "\n".join(out) + "\n", done


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", type=pathlib.Path, required=True, help="the shard's real view at the corner")
    parser.add_argument("--report", type=pathlib.Path, required=True, help="the shard's timing session at the corner")
    parser.add_argument("--sdc", type=pathlib.Path, required=True, help="the shard's functional constraints as written")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        session = read_report(args.report)
        constraints = read_constraints(args.sdc)
        if not args.lib.is_file():
            raise Failure(f"no view {args.lib}")
        lib_text = args.lib.read_text()
        templates = read_templates(lib_text)

        period = constraints["period"]
        setup_uncertainty = constraints["uncertainty"]["setup"]
        hold_uncertainty = constraints["uncertainty"]["hold"]
        mean = session["mean"]
        budgets = {}
        problems = []
        for port, (direction, wire_late, wire_early) in sorted(session["wires"].items()):
            late = constraints["delays"].get((port, "max"))
            early = constraints["delays"].get((port, "min"))
            if late is None or early is None:
                problems.append(f"no budget for {port} (max {late}, min {early})")
                continue
            if late[0] != direction or early[0] != direction:
                problems.append(f"{port} is an {direction} in the session and not in the constraints")
                continue
            if direction == "input":
                if port not in session["slews"]:
                    problems.append(f"no sign-off slew for {port}")
                    continue
                budgets[port] = {
                    "setup_rising": period - setup_uncertainty - mean - late[1] + wire_late,
                    "hold_rising": mean + early[1] - wire_early - hold_uncertainty,
                    "reference": session["slews"][port]}
            else:
                if port not in constraints["loads"]:
                    problems.append(f"no sign-off load for {port}")
                    continue
                budgets[port] = {
                    "late": mean + period - setup_uncertainty - late[1] + wire_late,
                    "early": mean + hold_uncertainty - early[1] + wire_early,
                    "reference": constraints["loads"][port]}
        if problems:
            raise Failure("; ".join(problems))

        text, done = rewrite(lib_text, budgets, templates)
        for port, budget in sorted(budgets.items()):
            wanted = {"setup_rising", "hold_rising"} if "late" not in budget else {"late", "early"}
            if done.get(port, set()) != wanted:
                problems.append(f"{port}: the view has arcs {sorted(done.get(port, set()))}, not {sorted(wanted)}")
        timed_in_view = set(re.findall(r"pin\(\"([^\"]+)\"\)\s*\{[^{}]*?timing\(\)", text))
        for pin in sorted(set(done) | (timed_in_view - {"clk"})):
            if pin not in budgets:
                problems.append(f"{pin} has arcs in the view and no budget")
        if problems:
            raise Failure("; ".join(problems))
    except Failure as error:
        print(f"shard_budget_views: FAIL {error}", file=sys.stderr)
        return 1

    library = re.search(r"library\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
    text = re.sub(r"library\s*\(\s*\"?\w+\"?\s*\)", f"library ({library}_budget)", text, count=1)
    if text.startswith("/*"):
        text = text[text.index("*/") + 2:].lstrip("\n")
    head = (f"/* Generated by scripts/shard_budget_views.py from {args.lib}, {args.report} and {args.sdc}; "
            "for the top's flow only, never for sign-off */\n")
    args.output.write_text(head + text)

    print(f"shard_budget_views: {args.output}: mean clock arrival {mean:.1f} ps, period {period:g} ps, "
          f"uncertainty {setup_uncertainty:g} / {hold_uncertainty:g} ps")
    print("port            setup or late (ps)  hold or early (ps)  reference")
    for port, budget in sorted(budgets.items()):
        late = budget.get("setup_rising", budget.get("late"))
        early = budget.get("hold_rising", budget.get("early"))
        unit = "fF" if "late" in budget else "ps"
        print(f"{port:15} {late:18.1f}  {early:18.1f}  {budget['reference']:.1f} {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
