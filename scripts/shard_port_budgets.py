#!/usr/bin/env python3
"""Port budgets of the shard from the top's flat timing, written as an SDC include and sign-off entries.

For every shard port, the share that the top takes beyond the pin is the
budget that the shard used in the flat session less the margin that flat
timing measured beyond the pin (setup), or the budget plus that margin
(hold). The worst share over the eight shards, both corners and the bits of
a bus, with a margin added, is the port's new budget in that mode.

A chain link leaves a shard and comes back into one over a top wire, so the
share measured beyond either end holds the other shard's own part of the
path. Its two setup budgets are set as a pair instead, each half the cycle
with the top's wire and the margin, so that a shard that meets one end
leaves the other its assumption.
"""
import argparse
import math
import os
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CLASSES = ("top_to_shard", "shard_to_top", "shard_to_shard")

# Margins and rounding, in ps
SETUP_MARGIN = 75.0
HOLD_MARGIN = 10.0
STEP = 5.0

# Buses whose bits get budgets of their own: each chain end of the shard
# meets a different wire of the top.
PER_BIT = ("scan_in", "scan_out")


def fail(messages):
    for message in messages:
        print(f"shard_port_budgets: FAIL {message}", file=sys.stderr)
    print(f"shard_port_budgets: FAIL {len(messages)} problems, nothing written", file=sys.stderr)
    sys.exit(1)


def pairs(words, names):
    """Values of 'name value' pairs, all of which must be present."""
    found = {}
    for index in range(0, len(words) - 1, 2):
        found[words[index]] = words[index + 1]
    missing = [name for name in names if name not in found]
    if missing or len(words) % 2:
        raise ValueError(f"missing {' '.join(missing) or 'a value'}")
    return found


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"{text} is not a number")
    return value


def tcl_match(pattern, name):
    """Tcl's string match with the brackets taken literally, as flat timing matches port patterns."""
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, name) is not None


def read_session(folder, mode, corner, problems):
    where = f"{mode}/{corner}"
    path = folder / f"{mode}_{corner}.txt"
    session = {"where": where, "mode": mode, "inputs": {}, "shards": [], "mean": {}, "delays": {}, "used": {},
               "crossings": [], "untimed": [], "period": None, "uncertainty": None, "ended": False}
    if not path.is_file():
        problems.append(f"{where}: no report {path}")
        return None

    for number_, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if line.startswith("#"):
            continue
        if len(words) < 2 or words[0] != "flat":
            problems.append(f"{path}:{number_}: line not understood: {line}")
            continue
        key, rest = words[1], words[2:]
        try:
            if key == "session":
                values = pairs(rest, ("mode", "corner", "level"))
                if (values["mode"], values["corner"], values["level"]) != (mode, corner, "flat"):
                    problems.append(f"{path}: the report is that of {values['mode']}/{values['corner']} "
                                 f"({values['level']})")
            elif key == "input":
                session["inputs"].setdefault(rest[0], []).append(rest[1])
            elif key == "latency":
                session["shards"].append(rest[0])
                session["mean"][rest[0]] = number(pairs(rest[1:], ("mean",))["mean"])
            elif key == "budget" and rest[:1] == ["period"]:
                values = pairs(rest, ("period", "setup_uncertainty"))
                session["period"] = number(values["period"])
                session["uncertainty"] = number(values["setup_uncertainty"])
            elif key == "budget" and rest[:1] == ["delay"]:
                direction, side, pattern, value = rest[1:]
                session["delays"].setdefault((direction, side), []).append((pattern, number(value)))
            elif key == "budget_used":
                direction, side, value = rest
                session["used"].setdefault((direction, side), set()).add(number(value))
            elif key == "crossing":
                shard, port, direction, check, kind = rest[:5]
                values = pairs(rest[5:], ("slack", "outside", "inside", "start", "end"))
                if direction not in ("input", "output") or check not in ("setup", "hold") or kind not in CLASSES:
                    raise ValueError(f"{direction} {check} {kind}")
                session["crossings"].append({
                    "shard": shard, "port": port, "direction": direction, "check": check, "class": kind,
                    "slack": number(values["slack"]), "outside": number(values["outside"]),
                    "inside": number(values["inside"]), "start": values["start"], "end": values["end"]})
            elif key == "untimed":
                shard, port, direction, check = rest[:4]
                values = pairs(rest[4:], ("constant",))
                excepted = values.get("exception", "none") == "false_path"
                if values["constant"] not in ("0", "1") and not excepted:
                    problems.append(f"{where}: {shard}/{port} has no {check} path and is neither held constant "
                                    "nor listed as taken out by a false path")
                session["untimed"].append({"shard": shard, "port": port, "direction": direction, "check": check,
                                           "excepted": excepted})
            elif key == "fail":
                problems.append(f"{where}: the session stopped: {' '.join(rest)}")
            elif key == "end":
                session["ended"] = True
        except (ValueError, IndexError) as error:
            problems.append(f"{path}:{number_}: {key} line not understood ({error}): {line}")

    if not session["ended"]:
        problems.append(f"{path}: the report ends before its last line (flat end)")
    if not session["shards"]:
        problems.append(f"{path}: no shard latency lines")
    return session


def used_budget(session, direction, side, port):
    """The budget that the session's shard SDC gave the port: the last delay that names it wins."""
    delays = session["delays"].get((direction, side))
    if delays:
        value = None
        for pattern, delay in delays:
            if tcl_match(pattern, port):
                value = delay
        return value
    used = session["used"].get((direction, side), set())
    if len(used) == 1:
        return next(iter(used))
    return None


def group_of(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match or match.group(1) in PER_BIT:
        return port
    return f"{match.group(1)}[*]"


def ceil_step(value):
    return STEP * math.ceil(round(value / STEP, 6))


def floor_step(value):
    return STEP * math.floor(round(value / STEP, 6))


def link_budgets(sessions, problems):
    """Setup budgets of the chain links, one value for both ends of a link, keyed by (mode, group, check).

    A link's two ends are found as the output and input crossings of one path. The top's wire is the
    time from the driver inside the first shard to the load inside the second, as flat timing reads
    them. The two shards split what the cycle leaves beyond that wire and the margin, so each end's
    budget is half of the cycle less the uncertainty, plus half of the wire and the margin.
    """
    worst = {}
    for session in sessions:
        ends = {}
        for crossing in session["crossings"]:
            if crossing["class"] == "shard_to_shard" and crossing["check"] == "setup" and "budget" in crossing:
                ends.setdefault((crossing["start"], crossing["end"]), {})[crossing["direction"]] = crossing
        for (start, end), found in sorted(ends.items()):
            if set(found) != {"input", "output"}:
                problems.append(f"{session['where']}: the link from {start} to {end} has only its "
                                f"{' and '.join(found)} crossing")
                continue
            if session["period"] is None:
                problems.append(f"{session['where']}: no budget period line for the link from {start} to {end}")
                continue
            out, into = found["output"], found["input"]
            load = session["mean"][into["shard"]] + into["budget"] - into["outside"]
            driver = session["period"] + session["mean"][out["shard"]] - session["uncertainty"] - out["budget"] \
                - out["inside"]
            key = (session["mode"], group_of(out["port"]), group_of(into["port"]))
            if key not in worst or load - driver > worst[key]["wire"]:
                worst[key] = {"wire": load - driver, "where": session["where"], "shard": out["shard"],
                              "cycle": session["period"] - session["uncertainty"]}

    budgets = {}
    for (mode, out_group, in_group), link in worst.items():
        value = ceil_step((link["cycle"] + link["wire"] + SETUP_MARGIN) / 2)
        for group, other in ((out_group, in_group), (in_group, out_group)):
            key = (mode, group, "setup")
            if key not in budgets or value > budgets[key]["budget"]:
                budgets[key] = dict(link, budget=value, other=other)
    return budgets


def derive(sessions, problems):
    """Measured shares and new budgets, keyed by (mode, group, check)."""
    ports = {}
    for session in sessions:
        for item in session["crossings"] + session["untimed"]:
            ports.setdefault(item["port"], set()).add(item["direction"])
    for port, directions in ports.items():
        if len(directions) != 1:
            problems.append(f"{port} is both an input and an output")
    ports = {port: next(iter(directions)) for port, directions in ports.items()}

    # Every shard, port and check is timed or constant in every session.
    for session in sessions:
        seen = {}
        for item in session["crossings"]:
            seen.setdefault((item["shard"], item["port"], item["check"]), []).append("timed")
        for item in session["untimed"]:
            seen.setdefault((item["shard"], item["port"], item["check"]), []).append("constant")
        for shard in session["shards"]:
            for port in ports:
                for check in ("setup", "hold"):
                    found = seen.get((shard, port, check), [])
                    if not found:
                        problems.append(f"{session['where']}: no {check} crossing for {shard}/{port}")
                    elif len(found) > 1:
                        problems.append(f"{session['where']}: {len(found)} {check} lines for {shard}/{port}")

    shares = {}
    used = {}
    constant = {}
    kept = {}
    for session in sessions:
        for item in session["untimed"]:
            kind = "excepted" if item["excepted"] else "constant"
            constant.setdefault((session["mode"], item["port"]), {}).setdefault(kind, set()).add(session["where"])
            if not item["excepted"]:
                continue
            # A port that a false path of the top removes in this mode keeps the budget that the
            # reports were judged by, so that the shard's own constraints there do not move.
            side = "max" if item["check"] == "setup" else "min"
            budget = used_budget(session, item["direction"], side, item["port"])
            key = (session["mode"], group_of(item["port"]), item["check"])
            if budget is None:
                problems.append(f"{session['where']}: the budget of {item['port']} ({item['direction']} {side}) "
                                "is not in the report")
            elif kept.setdefault(key, budget) != budget:
                problems.append(f"{session['where']}: {item['port']} was judged by {budget:g} and {kept[key]:g}")
        for crossing in session["crossings"]:
            check = crossing["check"]
            side = "max" if check == "setup" else "min"
            budget = used_budget(session, crossing["direction"], side, crossing["port"])
            if budget is None:
                problems.append(f"{session['where']}: the budget of {crossing['port']} ({crossing['direction']} {side}) "
                             "is not in the report")
                continue
            crossing["budget"] = budget
            if check == "setup":
                share = budget - crossing["outside"]
            else:
                share = budget + crossing["outside"]
            key = (session["mode"], group_of(crossing["port"]), check)
            judged = used.get(key)
            if judged is None or (budget > judged if check == "setup" else budget < judged):
                used[key] = budget
            worst = shares.get(key)
            if worst is None or (share > worst["share"] if check == "setup" else share < worst["share"]):
                shares[key] = {"share": share, "where": session["where"], "shard": crossing["shard"],
                               "port": crossing["port"]}

        # The budgets that the report says were used are those that its crossings were judged by.
        for (direction, side), values in session["used"].items():
            named = {c["budget"] for c in session["crossings"] if "budget" in c and c["direction"] == direction
                     and ("max" if c["check"] == "setup" else "min") == side}
            if {round(value, 3) for value in values} != {round(value, 3) for value in named}:
                problems.append(f"{session['where']}: {direction} {side} budgets used {sorted(values)} differ from "
                             f"those found for its ports {sorted(named)}")

    # A port constant or excepted in one session of a mode is so in all of them.
    for (mode, port), kinds in constant.items():
        timed = {s["where"] for s in sessions if s["mode"] == mode
                 and any(c["port"] == port for c in s["crossings"])}
        for kind, where in kinds.items():
            if timed:
                problems.append(f"{port} is {kind} in {sorted(where)} but timed in {sorted(timed)}")
        if len(kinds) > 1:
            problems.append(f"{port} is constant in {sorted(kinds['constant'])} and excepted in "
                            f"{sorted(kinds['excepted'])}")

    # A budget never loosens past the one the reports were judged by, so that the shard and the top,
    # each rebuilt against the other, settle instead of trading the same picoseconds back and forth.
    budgets = {}
    for (mode, group, check), worst in shares.items():
        if check == "setup":
            value = max(0.0, ceil_step(worst["share"] + SETUP_MARGIN), used[(mode, group, check)])
        else:
            value = min(0.0, floor_step(worst["share"] - HOLD_MARGIN), used[(mode, group, check)])
        budgets[(mode, group, check)] = dict(worst, budget=value)
    for key, value in kept.items():
        budgets[key] = {"share": None, "where": None, "shard": None, "port": None, "budget": value}
    for key, entry in link_budgets(sessions, problems).items():
        if key in budgets and entry["budget"] > budgets[key]["budget"]:
            budgets[key] = dict(budgets[key], budget=entry["budget"], link=entry)

    groups = {}
    for port, direction in ports.items():
        entry = groups.setdefault(group_of(port), {"direction": direction, "ports": []})
        entry["ports"].append(port)
        if entry["direction"] != direction:
            problems.append(f"group {group_of(port)} mixes inputs and outputs")

    # The shard keeps a margin of zero or more inside with its new budgets.
    for session in sessions:
        for crossing in session["crossings"]:
            if "budget" not in crossing:
                continue
            check = crossing["check"]
            entry = budgets.get((session["mode"], group_of(crossing["port"]), check))
            if entry is None:
                continue
            if check == "setup":
                inside = crossing["inside"] - (entry["budget"] - crossing["budget"])
            else:
                inside = crossing["inside"] - (crossing["budget"] - entry["budget"])
            crossing["new_inside"] = inside
            # A hold budget that today's shard misses only asks its flow for more hold delay at the
            # port, which the repair adds, so it is reported. Setup time inside cannot be added.
            if inside < 0 and check == "hold":
                print(f"shard_port_budgets: note {session['where']}: {crossing['shard']}/{crossing['port']} hold: "
                      f"the shard's flow must add {-inside:.1f} ps for a budget of {entry['budget']:g} ps")
            elif inside < 0:
                problems.append(f"{session['where']}: {crossing['shard']}/{crossing['port']} {check}: a budget of "
                             f"{entry['budget']:g} ps leaves {inside:.1f} ps inside the shard")
    return groups, budgets


def source_lines(sessions):
    """The netlists and parasitics that the sessions read, once each."""
    root = os.getcwd() + os.sep
    names = {}
    for session in sessions:
        for kind in ("top_netlist", "top_spef", "shard_netlist", "shard_spef"):
            for path in session["inputs"].get(kind, []):
                path = os.path.normpath(os.path.join(root, path))
                names.setdefault(kind, set()).add(path[len(root):] if path.startswith(root) else path)
    return names


def port_objects(ports):
    return " ".join(sorted(ports, key=lambda p: (re.sub(r"\[\d+\]", "", p), int(re.sub(r"\D", "", p) or 0))))


def ordered(groups):
    order = {"input": 0, "output": 1}
    return sorted(groups.items(), key=lambda item: (order[item[1]["direction"]], item[0]))


def write_sdc(path, folder, groups, budgets, names):
    lines = [f"# Generated by scripts/shard_port_budgets.py from the flat timing reports in {folder} "
             "(func and shift, slow and fast); do not edit, run make shard-budgets",
             f"# Top: {' '.join(sorted(names.get('top_netlist', [])))} {' '.join(sorted(names.get('top_spef', [])))}",
             f"# Shard: {' '.join(sorted(names.get('shard_netlist', [])))} "
             f"{' '.join(sorted(names.get('shard_spef', [])))}",
             f"# Setup budgets are the top's worst share plus {SETUP_MARGIN:g} ps, rounded up to {STEP:g} ps. Hold "
             f"budgets are its least share less {HOLD_MARGIN:g} ps, rounded down, and never above 0.",
             "# Both ends of a chain link get one setup budget, half the cycle with the top's wire and "
             f"{SETUP_MARGIN:g} ps.",
             "# Ports held by case analysis in a mode get 0 in that mode.",
             ""]
    for mode, test in (("shift", 'if {$mode eq "shift"} {'), ("func", "} else {")):
        if lines[-1] == "" and mode == "func":
            lines.pop()
        lines.append(test)
        if mode == "func":
            lines.append("  # The flow times at the functional clock, so it takes these too.")
        for direction in ("input", "output"):
            lines.append(f"  # {direction.capitalize()}s")
            command = f"set_{direction}_delay"
            for group, entry in ordered(groups):
                if entry["direction"] != direction:
                    continue
                setup = budgets.get((mode, group, "setup"))
                hold = budgets.get((mode, group, "hold"))
                objects = f"[get_ports {{{group if group.endswith('[*]') else port_objects(entry['ports'])}}}]"
                if setup is None and hold is None:
                    lines.append(f"  {command} {{*}}$late -max 0 {objects}")
                    lines.append(f"  {command} {{*}}$early -min 0 {objects}")
                    continue
                if setup["share"] is None or hold["share"] is None:
                    lines.append(f"  # {group}: no path at the top in this mode, where a false path removes it; "
                                 "the budgets it was judged by are kept")
                    lines.append(f"  {command} {{*}}$late -max {setup['budget']:g} {objects}")
                    lines.append(f"  {command} {{*}}$early -min {hold['budget']:g} {objects}")
                    continue
                if "link" in setup:
                    link = setup["link"]
                    lines.append(f"  # {group}: setup as one end of the link with {link['other']}, whose top wire is "
                                 f"{link['wire']:.1f} ps at {link['shard']} ({link['where']}), hold {hold['share']:.1f} "
                                 f"ps at {hold['shard']}/{hold['port']} ({hold['where']})")
                else:
                    lines.append(f"  # {group}: setup {setup['share']:.1f} ps at {setup['shard']}/{setup['port']} "
                                 f"({setup['where']}), hold {hold['share']:.1f} ps at {hold['shard']}/{hold['port']} "
                                 f"({hold['where']})")
                lines.append(f"  {command} {{*}}$late -max {setup['budget']:g} {objects}")
                lines.append(f"  {command} {{*}}$early -min {hold['budget']:g} {objects}")
        lines.append("")
    lines[-1] = "}"
    path.write_text("\n".join(lines) + "\n")


def toml_name(group):
    # A bus takes a trailing star, since a bracket in an entry's name is taken
    # literally.
    if group.endswith("[*]"):
        return group[:-3] + "*"
    return group


def write_toml(path, folder, groups, budgets):
    lines = [f"# Generated by scripts/shard_port_budgets.py from the flat timing reports in {folder}; "
             "do not edit, run make shard-budgets",
             "# Each entry holds the shard SDC's -min at most and its -max at least the generated budget, in ns.",
             ""]
    for mode in MODES:
        for group, entry in ordered(groups):
            setup = budgets.get((mode, group, "setup"))
            hold = budgets.get((mode, group, "hold"))
            if setup is None or hold is None:
                continue
            key = f"{entry['direction']}_ns"
            lines += ["[[timing.port]]",
                      f'name = "{toml_name(group)}"',
                      f'modes = ["{mode}"]',
                      f"{key} = [{hold['budget'] / 1000:.3f}, {setup['budget'] / 1000:.3f}]",
                      ""]
    path.write_text("\n".join(lines[:-1]) + "\n")


def print_table(sessions, groups, budgets):
    least = {}
    for session in sessions:
        for crossing in session["crossings"]:
            if "new_inside" in crossing:
                key = (session["mode"], group_of(crossing["port"]), crossing["check"])
                least[key] = min(least.get(key, math.inf), crossing["new_inside"])
    print("budgets (ps): the top's worst share, where it was measured, the budget, and the least margin left")
    print("inside a shard with that budget")
    print("group         mode   setup share  at          budget  inside   hold share  at          budget  inside")
    for mode in MODES:
        for group, entry in ordered(groups):
            setup = budgets.get((mode, group, "setup"))
            hold = budgets.get((mode, group, "hold"))
            if setup is None or hold is None:
                print(f"{group:13} {mode:6} constant by case analysis, 0 and 0")
                continue
            if setup["share"] is None or hold["share"] is None:
                print(f"{group:13} {mode:6} excepted at the top, {setup['budget']:g} and {hold['budget']:g} kept")
                continue
            print(f"{group:13} {mode:6} {setup['share']:11.1f}  {setup['where']:10}  {setup['budget']:6g}  "
                  f"{least[(mode, group, 'setup')]:6.1f}   {hold['share']:10.1f}  {hold['where']:10}  "
                  f"{hold['budget']:6g}  {least[(mode, group, 'hold')]:6.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path, help="flat timing reports, MODE_CORNER.txt")
    parser.add_argument("--sdc", type=pathlib.Path, required=True, help="SDC include to write")
    parser.add_argument("--toml", type=pathlib.Path, required=True, help="sign-off port entries to write")
    args = parser.parse_args()

    problems = []
    sessions = []
    for mode in MODES:
        for corner in CORNERS:
            session = read_session(args.folder, mode, corner, problems)
            if session is not None:
                sessions.append(session)
    if problems:
        fail(problems)

    groups, budgets = derive(sessions, problems)
    if problems:
        fail(problems)

    print_table(sessions, groups, budgets)

    names = source_lines(sessions)
    write_sdc(args.sdc, args.folder, groups, budgets, names)
    write_toml(args.toml, args.folder, groups, budgets)
    print(f"shard_port_budgets: wrote {args.sdc} and {args.toml}")


if __name__ == "__main__":
    main()
