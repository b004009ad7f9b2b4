#!/usr/bin/env python3
"""Run-time copy of the ASAP7 platform without the withdrawn SRAM shape."""

import argparse
import gzip
import hashlib
import os
import shutil
import sys

WITHDRAWN = "fakeram_256x128"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rb") as handle:
            return handle.read().decode("utf-8", errors="replace")
    except OSError:
        return ""


def findings(root):
    found = []
    for folder, _, names in os.walk(root):
        for name in names:
            path = os.path.join(folder, name)
            if WITHDRAWN in name:
                found.append(f"{path}: named after {WITHDRAWN}")
            elif WITHDRAWN in read_text(path):
                found.append(f"{path}: mentions {WITHDRAWN}")
    return found


def content_digest(root):
    hasher = hashlib.sha256()
    for folder, subfolders, names in os.walk(root):
        subfolders.sort()
        for name in sorted(names):
            path = os.path.join(folder, name)
            with open(path, "rb") as handle:
                hasher.update(os.path.relpath(path, root).encode() + b"\0" + hashlib.sha256(handle.read()).digest())
    return hasher.hexdigest()


def make_copy(source, target):
    if not os.path.isfile(os.path.join(source, "config.mk")):
        sys.exit(f"platform_copy: {source} holds no platform config.mk")
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target, symlinks=False)

    removed = []
    edited = []
    for folder, _, names in os.walk(target):
        for name in names:
            path = os.path.join(folder, name)
            if WITHDRAWN in name:
                os.remove(path)
                removed.append(path)
                continue
            if path.endswith(".gz"):
                continue
            text = read_text(path)
            if WITHDRAWN not in text:
                continue
            # A list that names the shape (a generator config, a file list) loses that line only.
            kept = [line for line in text.splitlines(keepends=True) if WITHDRAWN not in line]
            with open(path, "w", encoding="utf-8") as handle:
                handle.writelines(kept)
            edited.append(path)

    # The record stands beside the copy, since the copy itself must not name the shape.
    with open(target.rstrip("/") + ".removed.txt", "w", encoding="utf-8") as handle:
        handle.write(f"Copy of {source} made by scripts/platform_copy.py.\n")
        handle.write(f"Removed every view of {WITHDRAWN}:\n")
        for path in removed:
            handle.write(f"  removed {os.path.relpath(path, target)}\n")
        for path in edited:
            handle.write(f"  edited {os.path.relpath(path, target)}\n")
        # The flow's content stamps read this line in place of the whole copy.
        handle.write(f"Content sha256 {content_digest(target)}\n")
    return removed, edited


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", help="folder of the copy, or the first folder to check with --check")
    parser.add_argument("more", nargs="*", help="further folders to check with --check (netlists, results)")
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--check", action="store_true", help="only check that TARGET holds no trace of the shape")
    options = parser.parse_args()

    if not options.check:
        removed, edited = make_copy(options.source, options.target)
        print(f"platform_copy: {options.target}: removed {len(removed)} files, edited {len(edited)}")
        if not removed:
            sys.exit(f"platform_copy: found no view of {WITHDRAWN} in {options.source}; is it the right kit?")

    folders = [options.target] + options.more
    problems = []
    for folder in folders:
        if not os.path.isdir(folder):
            problems.append(f"{folder} is no folder")
            continue
        problems += findings(folder)
    for line in problems:
        print(f"platform_copy: FAIL {line}")
    if problems:
        sys.exit(1)
    print(f"platform_copy: PASS no file in {' '.join(folders)} names {WITHDRAWN}")


if __name__ == "__main__":
    main()
