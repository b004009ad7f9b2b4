#!/usr/bin/env python3
"""Cell counts of a flat gate netlist by module and threshold voltage."""

import argparse
import collections
import re
import sys

# An instance line: master, instance name (plain or escaped), then the pin list.
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def instances(path, top):
    inside = False
    found = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("module "):
                inside = re.match(r"module\s+(\S+?)\s*[(;]", stripped).group(1) == top
                continue
            if stripped.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def module_of(name):
    if "." not in name:
        return "(top)"
    return re.sub(r"\[\d+\]", "", name.split(".", 1)[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--max-slvt", type=float, help="fail when SLVT cells exceed this percentage")
    options = parser.parse_args()

    sizes = lef_sizes(options.lefs)
    cells = instances(options.netlist, options.top)
    if not cells:
        sys.exit(f"cell_counts: no instance of {options.top} found in {options.netlist}")

    unknown = sorted({master for master, _ in cells if master not in sizes})
    if unknown:
        sys.exit(f"cell_counts: no LEF size for {', '.join(unknown[:10])}")

    by_module = collections.defaultdict(lambda: [0, 0.0])
    flavours = collections.Counter()
    macros = collections.Counter()
    macro_area = 0.0
    for master, name in cells:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            macros[master] += 1
            macro_area += sizes[master]
            continue
        flavours[FLAVOURS[match.group(1)]] += 1
        entry = by_module[module_of(name)]
        entry[0] += 1
        entry[1] += sizes[master]

    total = sum(flavours.values())
    area = sum(entry[1] for entry in by_module.values())
    print(f"design {options.top}")
    print(f"cells {total}")
    print(f"cell_area_um2 {area:.1f}")
    print(f"macros {sum(macros.values())}")
    print(f"macro_area_um2 {macro_area:.1f}")
    for master, count in sorted(macros.items()):
        print(f"macro {master} {count}")
    for flavour in ("LVT", "RVT", "SLVT"):
        share = 100.0 * flavours[flavour] / total
        print(f"vt {flavour} {flavours[flavour]} {share:.1f}%")
    print("module cells area_um2")
    for module, (count, module_area) in sorted(by_module.items(), key=lambda item: -item[1][0]):
        print(f"module {module} {count} {module_area:.1f}")

    slvt = 100.0 * flavours["SLVT"] / total
    if options.max_slvt is not None and slvt > options.max_slvt:
        print(f"FAIL SLVT share {slvt:.1f}% is over {options.max_slvt}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
