#!/usr/bin/env python3
"""Content stamp of a flow stage: the sha256 of each input and the stage's settings.

The stamp file is rewritten only when that list changes, so its date moves
with the content of the inputs and never with their dates. A stage's target
depends on its stamp alone.
"""

import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("inputs", nargs="*", help="input files of the stage")
    parser.add_argument("--setting", action="append", default=[],
                        help="a setting of the stage, as text (give it as --setting=TEXT)")
    options = parser.parse_args()

    lines = [f"setting {' '.join(setting.split())}" for setting in options.setting]
    for path in options.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: {options.stamp}: input {path} is missing")
        lines.append(f"{digest(path)}  {path}")
    text = "\n".join(lines) + "\n"

    old = ""
    if os.path.isfile(options.stamp):
        with open(options.stamp, encoding="utf-8") as handle:
            old = handle.read()
    if text == old:
        return

    changed = sorted(set(text.splitlines()) - set(old.splitlines()))
    names = [line.split(None, 1)[1] if not line.startswith("setting ") else "settings" for line in changed]
    print(f"stamp: {options.stamp} changed: {' '.join(names[:6])}{' ...' if len(names) > 6 else ''}")
    os.makedirs(os.path.dirname(os.path.abspath(options.stamp)), exist_ok=True)
    temporary = options.stamp + ".new"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write(text)
    os.replace(temporary, options.stamp)


if __name__ == "__main__":
    main()
