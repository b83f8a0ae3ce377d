#!/usr/bin/env python3
# ============================================================================
# eco_frozen.py : cells an ECO changed, as frozen exceptions
# ============================================================================

import argparse
import re
import sys

# Fill and taps are put back by every ECO and are not judged as placement.
LOOSE = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"^(SDF|DFF|ICG)")

# A cell given another size in its place changes no kept item but the clock
# tree, and a listed name that matches no change fails, so only the tree's
# own cells are listed when resized.
CLOCK_TREE = re.compile(r"^clk")
ENTRY = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def components(path):
    """Master, place and orientation of every component of a DEF"""
    found = {}
    text = open(path).read()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise ValueError(f"{path} has no COMPONENTS section")
    for statement in text[start.end():end.start()].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        entry = ENTRY.match(statement)
        if not entry:
            raise ValueError(f"{path}: component not understood: {statement[:80]}")
        name, master, rest = entry.groups()
        place = PLACE.search(rest)
        found[name.replace("\\", "")] = (master, place.groups()[1:] if place else None)
    if len(found) != int(start.group(1)):
        raise ValueError(f"{path}: {len(found)} components read, {start.group(1)} declared")
    return found


def main():
    parser = argparse.ArgumentParser(description="List the cells that an ECO removed, moved or added as flops, and the clock tree cells it resized.")
    parser.add_argument("--start", required=True, help="DEF of the frozen start")
    parser.add_argument("--final", required=True, help="DEF of the ECO")
    parser.add_argument("--out", required=True, help="TOML file with the [frozen] exceptions")
    args = parser.parse_args()

    try:
        start = components(args.start)
        final = components(args.final)
    except (OSError, ValueError) as error:
        print(f"eco_frozen: FAIL ({error})")
        return 1

    groups = {"removed": [], "moved": [], "resized": [], "added": []}
    for name, (master, place) in sorted(start.items()):
        if LOOSE.match(master):
            continue
        if name not in final:
            groups["removed"].append(name)
        elif final[name][1] != place:
            groups["moved"].append(name)
        elif final[name][0] != master and CLOCK_TREE.match(name):
            groups["resized"].append(name)
    for name, (master, place) in sorted(final.items()):
        if name not in start and FLOP.match(master):
            groups["added"].append(name)

    titles = {
        "removed": "cells removed",
        "moved": "cells of the start placed elsewhere",
        "resized": "clock tree cells of the start given another size or threshold",
        "added": "flops added, new sinks of the clock tree",
    }
    with open(args.out, "w") as out:
        out.write(f"# Frozen exceptions of {args.final} against {args.start},\n")
        out.write("# written by flow/top/eco_frozen.py.\n\n")
        out.write("[frozen]\nexcept = [\n")
        for group, names in groups.items():
            if names:
                out.write(f"  # {titles[group]} ({len(names)})\n")
                for name in names:
                    out.write(f'  "{name}",\n')
        out.write("]\n")

    print("eco_frozen: " + ", ".join(f"{len(names)} {group}" for group, names in groups.items())
          + f", in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
