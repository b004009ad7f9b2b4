#!/usr/bin/env python3
"""Verdict of the flat timing sessions, one report for each mode and corner."""

import argparse
import pathlib
import sys

CLASSES = ("top_to_shard", "shard_to_top", "shard_to_shard")
KEYS = ("session", "input", "top_clock", "top_parasitics", "clock_mean", "period_scale", "annotation", "unannotated",
        "slack", "latency", "budget", "budget_used", "crossing", "untimed", "excepted", "excepted_timed", "inside",
        "fail", "end", "terms", "port", "reference")


def fields(words, names):
    """Values of 'name value' pairs in a report line, as a dict."""
    found = {}
    for index, word in enumerate(words[:-1]):
        if word in names:
            found[word] = words[index + 1]
    missing = [name for name in names if name not in found]
    if missing:
        raise ValueError(f"no {' '.join(missing)}")
    return found


def read_session(folder, mode, corner, problems):
    name = f"{mode}_{corner}"
    where = f"{mode}/{corner}"
    session = {"where": where, "slack": {}, "crossings": [], "inside": [], "latency": {}, "untimed": 0,
               "excepted": [], "parasitics": None, "clock": None, "scale": None, "ended": False}

    status_file = folder / f"{name}.status"
    if not status_file.exists():
        problems.append(f"{where}: no session was run")
        return session
    status = status_file.read_text().strip()
    if status != "0":
        problems.append(f"{where}: session ended with status {status}")

    log = folder / f"{name}.log"
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("[ERROR") or line.startswith("Error:"):
                problems.append(f"{where}: {line.strip()}")
    else:
        problems.append(f"{where}: no log")

    report = folder / f"{name}.txt"
    if not report.exists():
        problems.append(f"{where}: no report")
        return session

    for number, line in enumerate(report.read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 2 or words[0] != "flat" or words[1] not in KEYS:
            problems.append(f"{where}: line {number} not understood: {line}")
            continue
        key, rest = words[1], words[2:]
        try:
            read_line(session, key, rest, problems)
        except (ValueError, IndexError) as error:
            problems.append(f"{where}: line {number} not understood ({error}): {line}")
    if not session["ended"]:
        problems.append(f"{where}: report ends before the last check")
    return session


def read_line(session, key, rest, problems):
    where = session["where"]
    if key == "session":
        values = fields(rest, ("mode", "corner", "level"))
        if f"{values['mode']}/{values['corner']}" != where:
            problems.append(f"{where}: the report is that of {values['mode']}/{values['corner']}")
    elif key == "fail":
        problems.append(f"{where}: {' '.join(rest)}")
    elif key == "end":
        session["ended"] = True
    elif key == "top_parasitics":
        session["parasitics"] = rest[0]
    elif key == "top_clock":
        session["clock"] = rest[0]
    elif key == "clock_mean":
        session["clock_mean"] = fields(rest, ("top", "all", "top_registers", "shard_registers"))
    elif key == "period_scale":
        session["scale"] = float(rest[0])
    elif key == "annotation":
        values = fields(rest, ("unannotated_loaded", "partial", "unannotated_unloaded"))
        session["annotation"] = values
        if int(values["unannotated_loaded"]) or int(values["partial"]):
            problems.append(f"{where}: {values['unannotated_loaded']} loaded nets without parasitics, "
                            f"{values['partial']} only partly annotated")
    elif key == "slack":
        check = rest[0]
        values = fields(rest, ("wns", "tns", "failing", "start", "end"))
        session["slack"][check] = values
        if float(values["wns"]) < 0:
            problems.append(f"{where}: {check} WNS {values['wns']} ps, TNS {values['tns']} ps over "
                            f"{values['failing']} endpoints, worst {values['start']} to {values['end']}")
    elif key == "budget_used":
        direction, side, value = rest
        session.setdefault("budgets", []).append(f"{direction} {side} {float(value):g}")
    elif key == "latency":
        session["latency"][rest[0]] = fields(rest, ("mean", "min", "max", "registers"))
    elif key == "crossing":
        shard, port, direction, check, kind = rest[:5]
        if kind not in CLASSES:
            raise ValueError(f"class {kind}")
        values = fields(rest, ("slack", "outside", "inside", "start", "end"))
        crossing = {"shard": shard, "port": port, "direction": direction, "check": check, "class": kind,
                    "slack": float(values["slack"]), "outside": float(values["outside"]),
                    "inside": float(values["inside"]), "start": values["start"], "end": values["end"]}
        session["crossings"].append(crossing)
    elif key == "untimed":
        session["untimed"] += 1
        values = fields(rest[4:], ("constant",))
        exception = fields(rest[4:], ("exception",))["exception"] if "exception" in rest[4:] else "none"
        if exception == "false_path":
            session["excepted"].append(f"{rest[0]}/{rest[1]} {rest[3]}")
        elif values["constant"] not in ("0", "1"):
            problems.append(f"{where}: no {rest[3]} path through {rest[0]}/{rest[1]}, which is neither held constant "
                            "nor listed as taken out by a false path")
    elif key == "excepted":
        session["excepted_ports"] = rest[2:]
    elif key == "excepted_timed":
        problems.append(f"{where}: {rest[0]}/{rest[1]} is listed as taken out by a false path, but a {rest[3]} "
                        "path runs through it")
    elif key in ("terms", "port", "reference"):
        # Terms of each port's slack, which scripts/port_gap.py reads and checks
        pass
    elif key == "inside":
        values = fields(rest, ("slack", "start", "end"))
        session["inside"].append({"block": rest[0], "check": rest[1], "slack": float(values["slack"]),
                                  "start": values["start"], "end": values["end"]})
        if float(values["slack"]) < 0:
            problems.append(f"{where}: {rest[1]} inside {rest[0]} {values['slack']} ps")


def judge_crossings(session, problems):
    where = session["where"]
    for check in ("setup", "hold"):
        for kind in CLASSES:
            paths = [c for c in session["crossings"] if c["check"] == check and c["class"] == kind]
            for side in ("slack", "outside", "inside"):
                misses = sorted((c for c in paths if c[side] < 0), key=lambda c: c[side])
                if misses:
                    worst = misses[0]
                    label = {"slack": "slack", "outside": "beyond the port, against the shard's budget",
                             "inside": "inside the shard, against its budget"}[side]
                    problems.append(f"{where}: {len(misses)} {kind} {check} paths miss on {label}, worst "
                                    f"{worst[side]:.1f} ps at {worst['shard']}/{worst['port']}")


def worst(items, key):
    return min(items, key=lambda item: item[key]) if items else None


def print_summary(sessions, alone):
    print("mode    corner  setup WNS  setup TNS  hold WNS   hold TNS   crossings  untimed  clk mean, top / all")
    for session in sessions:
        setup = session["slack"].get("setup", {})
        hold = session["slack"].get("hold", {})
        means = session.get("clock_mean")
        mean = f"{means['top']} / {means['all']}" if means else "-"
        print(f"{session['where'].split('/')[0]:7} {session['where'].split('/')[1]:7} "
              f"{setup.get('wns', '-'):>9}  {setup.get('tns', '-'):>9}  {hold.get('wns', '-'):>8}  "
              f"{hold.get('tns', '-'):>9}  {len(session['crossings']):>9}  {session['untimed']:>7}  {mean}")
    print()

    if not alone:
        for session in sessions:
            if session.get("budgets"):
                print(f"shard budgets, {session['where']} (ps from the shard's mean clock arrival): "
                      f"{', '.join(session['budgets'])}")
        for session in sessions:
            if session["excepted"]:
                ports = sorted({item.split()[0].split("/", 1)[1] for item in session["excepted"]})
                shards = sorted({item.split("/")[0] for item in session["excepted"]})
                print(f"excepted by a false path, {session['where']}: {len(session['excepted'])} checks at "
                      f"{', '.join(ports)} of {len(shards)} shards")
        print()
        print("paths through the shard ports, by class: the worst slack and its port, and the worst")
        print("margins beyond the port and inside the shard against the shard's budgets (ps)")
        print("mode    corner  check  class           paths  slack    outside  inside   port")
        for session in sessions:
            for check in ("setup", "hold"):
                for kind in CLASSES:
                    paths = [c for c in session["crossings"] if c["check"] == check and c["class"] == kind]
                    path = worst(paths, "slack")
                    if not path:
                        continue
                    print(f"{session['where'].split('/')[0]:7} {session['where'].split('/')[1]:7} {check:6} "
                          f"{kind:15} {len(paths):5}  {path['slack']:7.1f}  {worst(paths, 'outside')['outside']:7.1f}  "
                          f"{worst(paths, 'inside')['inside']:7.1f}  {path['shard']}/{path['port']}")
        print()

    print("worst path inside a shard (ps)")
    print("mode    corner  check  slack    block       start -> end")
    for session in sessions:
        for check in ("setup", "hold"):
            path = worst([p for p in session["inside"] if p["check"] == check], "slack")
            if path:
                print(f"{session['where'].split('/')[0]:7} {session['where'].split('/')[1]:7} {check:6} "
                      f"{path['slack']:7.1f}  {path['block']:10}  {path['start']} -> {path['end']}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--signoff", action="store_true", help="estimated parasitics or a planted fault fail")
    parser.add_argument("--alone", action="store_true", help="the shard by itself, with no crossings")
    args = parser.parse_args()

    problems = []
    sessions = []
    estimated = False
    for mode in args.modes.split():
        for corner in args.corners.split():
            session = read_session(args.folder, mode, corner, problems)
            sessions.append(session)
            if not session["ended"]:
                continue
            where = session["where"]
            if "annotation" not in session:
                problems.append(f"{where}: no annotation count")
            for check in ("setup", "hold"):
                if check not in session["slack"]:
                    problems.append(f"{where}: no {check} figure")
                if not any(p["check"] == check for p in session["inside"]):
                    problems.append(f"{where}: no {check} figure inside a shard")
            if session["scale"] is None:
                problems.append(f"{where}: no period scale reported")
            elif session["scale"] != 1 and args.signoff:
                problems.append(f"{where}: clock periods scaled by {session['scale']}")
            if args.alone:
                continue
            if session["parasitics"] == "estimated" or session["clock"] == "ideal":
                estimated = True
                if args.signoff:
                    problems.append(f"{where}: the top's parasitics are {session['parasitics']} and its clock "
                                    f"{session['clock']}")
            elif session["parasitics"] != "extracted" or session["clock"] != "propagated":
                problems.append(f"{where}: top parasitics and clock not reported")
            shards = set(session["latency"])
            crossed = {c["shard"] for c in session["crossings"]}
            if not shards or crossed != shards:
                problems.append(f"{where}: crossings found for {sorted(crossed)} of the shards {sorted(shards)}")
            judge_crossings(session, problems)

    print_summary(sessions, args.alone)
    for problem in problems:
        print(f"FAIL flat timing: {problem}")
    if problems:
        print(f"FAIL flat timing: {len(problems)} problems")
        return 1
    if estimated:
        print("PASS flat timing on the top's estimated wires, not a sign-off result")
    elif args.alone:
        print("PASS flat timing of the shard alone")
    else:
        print("PASS flat timing: every mode and corner, every shard port within its budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
