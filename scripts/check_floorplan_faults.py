#!/usr/bin/env python3
"""Runs check_floorplan.py on faulty copies of a good DEF; each must fail.

Each fault is planted in a copy of the DEF (or of the level's config.mk) under
the work folder, and the check must end with exit 1 and a FAIL line that names
the broken target. The good DEF must pass first. The shard's faults are used
unless the targets file describes the top ([shards]).
"""

import argparse
import os
import re
import subprocess
import sys
import tomllib


# Shard faults


def flip_first_macro(text):
    # The west macro of the first pair turns to face away from its channel.
    return re.sub(r"(- \S*u_bucket_store\.u_bank_0 fakeram7_256x34 \+ FIXED \( \d+ \d+ \) )FN", r"\1N", text, count=1)


def pin_to_south(text):
    return re.sub(r"(- req_valid \+ NET .*?\+ FIXED \( \d+ )\d+( \) N)", r"\g<1>0\2", text, count=1, flags=re.S)


def cut_chain(text):
    # The first scan input that a net feeds is taken off it.
    return re.sub(r"\( \S+ SI \)", "", text, count=1)


def far_chain_start(text):
    # Chain 0's first flop, found through the buffers after scan_in[0], moves to x = 20 um.
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    net = "scan_in[0]"
    for _ in range(16):
        entry = re.search(rf"^\s*- {re.escape(net)} ([^;]*);", nets, re.M).group(1)
        flop = re.search(r"\( (\S+) SI \)", entry)
        if flop:
            return re.sub(rf"(- {re.escape(flop.group(1))} \S+ \+ PLACED \( )\d+", r"\g<1>20000", text, count=1)
        buffer = re.search(r"\( (\S+) A \)", entry).group(1)
        net = re.search(rf"^\s*- (\S+) [^;]*\( {re.escape(buffer)} Y \)", nets, re.M).group(1)
    return text


def cell_in_channel(text):
    # One placed cell moves into the first pin channel.
    channel = re.search(r"- PLACEMENT RECT \( (\d+) 2160 \) \( (\d+) \d+ \)", text)
    x = int(channel.group(1)) + 1000
    return re.sub(r"(- _\S+ \S+ \+ PLACED \( )\d+ \d+( \))", rf"\g<1>{x} 10000\2", text, count=1)


SHARD_FAULTS = [
    ("macro facing", flip_first_macro, "FAIL macro pair"),
    ("pin side", pin_to_south, "FAIL pins on the north edge"),
    ("broken chain", cut_chain, "FAIL chain"),
    ("chain start far from its pin", far_chain_start, "FAIL chain scan_in[0] -> scan_out[0] ends at its pins"),
    ("keep-out", cell_in_channel, "FAIL no cell in a hard blockage"),
]


# Top faults


def die_top(text):
    return int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) (-?\d+) \)", text, re.M).group(2))


def command_pin_north(text):
    # cmd_valid leaves the west edge for the north edge.
    return re.sub(r"(- cmd_valid \+ NET .*?\+ FIXED \( )\d+ \d+( \))", rf"\g<1>367000 {die_top(text) - 42}\2",
                  text, count=1, flags=re.S)


def shard_unmirrored(text):
    return re.sub(r"(- u_shard_0 twe_shard \+ FIXED \( \d+ \d+ \) )FS", r"\1N", text, count=1)


def shard_shifted_west(text):
    # Shard 1 moves 2 um west, which widens the channel east of it past 12 um.
    return re.sub(r"(- u_shard_1 twe_shard \+ FIXED \( )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) - 2000}", text, count=1)


def shard_raised(text):
    # Shard 2 moves 1 um north, which makes the spine under it 12.9 um tall.
    return re.sub(r"(- u_shard_2 twe_shard \+ FIXED \( \d+ )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 1000}", text, count=1)


def chain_through_other_shard(text):
    # Chain 3 enters shard 4 instead of shard 3.
    return re.sub(r"\( u_shard_3 scan_in\[0\] \)", "( u_shard_4 scan_in[0] )", text, count=1)


def chain_skips_shard_chain(text):
    # Inside shard 3's run, chain 1 is passed over.
    return re.sub(r"(\( u_shard_3 scan_out\[0\] \) \( u_shard_3 scan_in\[)1(\] \))", r"\g<1>2\g<2>", text, count=1)


def enable_cut(text):
    # One scan flop's SE pin is taken off the scan enable tree.
    return re.sub(r"\( (?!\S*_icg )\S+ SE \)", "", text, count=1)


def clock_gate_enable_cut(text):
    return re.sub(r"\( \S+_icg SE \)", "", text, count=1)


def first_soft_strip(text):
    boxes = re.findall(r"- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    return [int(value) for value in boxes[0]]


def cell_in_strip(text):
    x0, y0, _, _ = first_soft_strip(text)
    return re.sub(r"(- u_dispatch\.\S+ SDFH\S+ \+ PLACED \( )\d+ \d+( \))", rf"\g<1>{x0 + 1000} {y0}\2", text, count=1)


def cell_on_shard(text):
    return re.sub(r"(- u_delete_merge\.\S+ \S+ \+ PLACED \( )\d+ \d+( \))", r"\g<1>400000 40500\2", text, count=1)


def pin_on_m8(text):
    return re.sub(r"(- del_data\[0\] \+ NET .*?\+ LAYER )M5", r"\1M8", text, count=1, flags=re.S)


def cells_to_slvt(text):
    return re.sub(r"(- \S+ (?!TAPCELL)\S+_ASAP7_75t_)R( \+ PLACED)", r"\1SL\2", text)


def rows_quartered(text):
    # A quarter of the rows is left, so the same cells fill four times the share.
    return re.sub(r"DO (\d+) BY 1", lambda m: f"DO {max(1, int(m.group(1)) // 4)} BY 1", text)


def top_layer_setting(settings):
    return re.sub(r"^(export MAX_ROUTING_LAYER\s*=\s*)M7", r"\1M8", settings, count=1, flags=re.M)


TOP_FAULTS = [
    ("pin side", command_pin_north, "FAIL pins on the west edge"),
    ("shard orientation", shard_unmirrored, "FAIL north row orientation"),
    ("channel width", shard_shifted_west, "FAIL north row channels"),
    ("spine height", shard_raised, "FAIL spine height"),
    ("chain through another shard", chain_through_other_shard, "FAIL chain scan_in[3] -> scan_out[3]"),
    ("chain out of order", chain_skips_shard_chain, "FAIL chain scan_in[3] -> scan_out[3]"),
    ("scan enable cut", enable_cut, "FAIL scan enable reaches every SE pin"),
    ("clock gate enable cut", clock_gate_enable_cut, "FAIL scan enable reaches every clock gate"),
    ("keep-out strip", cell_in_strip, "FAIL pin-edge keep-outs clear"),
    ("cell on a shard", cell_on_shard, "FAIL no cell on a shard or its halo"),
    ("pin above the top layer", pin_on_m8, "FAIL nothing above the top layer"),
    ("SLVT share", cells_to_slvt, "FAIL SLVT share"),
    ("utilization", rows_quartered, "FAIL utilization placed"),
    ("routing layer setting", ("config", top_layer_setting), "FAIL routing layers"),
]


def run(check, def_file, config):
    result = subprocess.run(check + ["--def", def_file, "--config", config], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def option(words, name):
    if name not in words or words.index(name) + 1 >= len(words):
        sys.exit(f"check_floorplan_faults: the check's arguments have no {name}")
    return words[words.index(name) + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's other arguments, after --")
    options = parser.parse_args()
    words = [word for word in options.check if word != "--"]
    config = option(words, "--config")
    at = words.index("--config")
    words = words[:at] + words[at + 2:]
    check = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")] + words
    with open(option(words, "--targets"), "rb") as handle:
        faults = TOP_FAULTS if "shards" in tomllib.load(handle) else SHARD_FAULTS

    code, output = run(check, options.def_file, config)
    if code != 0:
        print(output)
        sys.exit("check_floorplan_faults: the good DEF does not pass, so no fault can be judged")

    with open(options.def_file, encoding="utf-8") as handle:
        good = handle.read()
    with open(config, encoding="utf-8") as handle:
        good_config = handle.read()
    os.makedirs(options.work, exist_ok=True)
    missed = 0
    for name, plant, expected in faults:
        stem = os.path.join(options.work, name.replace(" ", "_"))
        def_path, config_path = options.def_file, config
        if isinstance(plant, tuple):
            faulty, original = plant[1](good_config), good_config
            config_path = stem + ".mk"
        else:
            faulty, original = plant(good), good
            def_path = stem + ".def"
        if faulty == original:
            print(f"MISS {name}: the fault could not be planted")
            missed += 1
            continue
        with open(config_path if isinstance(plant, tuple) else def_path, "w", encoding="utf-8") as handle:
            handle.write(faulty)
        code, output = run(check, def_path, config_path)
        caught = code == 1 and expected in output
        lines = [line for line in output.splitlines() if line.startswith("FAIL")]
        shown = next((line for line in lines if line.startswith(expected)), lines[0] if lines else "no FAIL line")
        print(f"{'CAUGHT' if caught else 'MISS'} {name}: exit {code}, {shown}")
        missed += not caught
    print(f"{len(faults) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
