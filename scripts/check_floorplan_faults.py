#!/usr/bin/env python3
"""Runs check_floorplan.py on faulty copies of a good DEF; each must fail.

Each fault is planted in a copy of the DEF under the work folder, and the
check must end with exit 1 and a FAIL line that names the broken target. The
good DEF must pass first.
"""

import argparse
import os
import re
import subprocess
import sys


def flip_first_macro(text):
    # The west macro of the first pair turns to face away from its channel.
    return re.sub(r"(- \S*u_bucket_store\.u_bank_0 fakeram7_256x34 \+ FIXED \( \d+ \d+ \) )FN", r"\1N", text, count=1)


def pin_to_south(text):
    return re.sub(r"(- req_valid \+ NET .*?\+ FIXED \( \d+ )\d+( \) N)", r"\g<1>0\2", text, count=1, flags=re.S)


def cut_chain(text):
    # The first scan input that a net feeds is taken off it.
    return re.sub(r"\( \S+ SI \)", "", text, count=1)


def cell_in_channel(text):
    # One placed cell moves into the first pin channel.
    channel = re.search(r"- PLACEMENT RECT \( (\d+) 2160 \) \( (\d+) \d+ \)", text)
    x = int(channel.group(1)) + 1000
    return re.sub(r"(- _\S+ \S+ \+ PLACED \( )\d+ \d+( \))", rf"\g<1>{x} 10000\2", text, count=1)


FAULTS = [
    ("macro facing", flip_first_macro, "FAIL macro pair"),
    ("pin side", pin_to_south, "FAIL pins on the north edge"),
    ("broken chain", cut_chain, "FAIL chain"),
    ("keep-out", cell_in_channel, "FAIL no cell in a hard blockage"),
]


def run(check, def_file):
    result = subprocess.run(check + ["--def", def_file], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's other arguments, after --")
    options = parser.parse_args()
    check = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")]
    check += [word for word in options.check if word != "--"]

    code, output = run(check, options.def_file)
    if code != 0:
        print(output)
        sys.exit("check_floorplan_faults: the good DEF does not pass, so no fault can be judged")

    with open(options.def_file, encoding="utf-8") as handle:
        good = handle.read()
    os.makedirs(options.work, exist_ok=True)
    missed = 0
    for name, plant, expected in FAULTS:
        faulty = plant(good)
        if faulty == good:
            print(f"MISS {name}: the fault could not be planted")
            missed += 1
            continue
        path = os.path.join(options.work, name.replace(" ", "_") + ".def")
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(faulty)
        code, output = run(check, path)
        caught = code == 1 and expected in output
        lines = [line for line in output.splitlines() if line.startswith("FAIL")]
        print(f"{'CAUGHT' if caught else 'MISS'} {name}: exit {code}, {lines[0] if lines else 'no FAIL line'}")
        missed += not caught
    print(f"{len(FAULTS) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
