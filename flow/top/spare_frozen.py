#!/usr/bin/env python3
# ============================================================================
# spare_frozen.py : frozen exceptions of a layout with spares
# ============================================================================

import argparse
import re
import sys

from eco_frozen import CLOCK_TREE, FLOP, LOOSE, components

SPARE = re.compile(r"^spare_")


def main():
    parser = argparse.ArgumentParser(description="List the cells that an ECO changed and the spare flops, as frozen exceptions.")
    parser.add_argument("--start", required=True, help="DEF of the frozen start")
    parser.add_argument("--final", required=True, help="DEF of the layout with spares")
    parser.add_argument("--out", required=True, help="TOML file with the [frozen] exceptions")
    args = parser.parse_args()

    try:
        start = components(args.start)
        final = components(args.final)
    except (OSError, ValueError) as error:
        print(f"spare_frozen: FAIL ({error})")
        return 1

    groups = {"removed": [], "moved": [], "resized": [], "added": [], "spares": []}
    other_spares = {"gates": 0, "ties": 0}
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
        if name in start:
            continue
        if SPARE.match(name) and FLOP.match(master):
            groups["spares"].append(name)
        elif SPARE.match(name):
            other_spares["ties" if master.startswith("TIE") else "gates"] += 1
        elif FLOP.match(master):
            groups["added"].append(name)
    if not groups["spares"] or not other_spares["gates"] or not other_spares["ties"]:
        print(f"spare_frozen: FAIL (spare flops, gates or ties missing in {args.final})")
        return 1

    titles = {
        "removed": "cells removed",
        "moved": "cells of the start placed elsewhere",
        "resized": "clock tree cells of the start given another size or threshold",
        "added": "flops added, new sinks of the clock tree",
        "spares": "spare flops for a later metal-only change, new sinks of the clock tree",
    }
    with open(args.out, "w") as out:
        out.write(f"# Frozen exceptions of {args.final} against {args.start},\n")
        out.write("# written by flow/top/spare_frozen.py.\n")
        out.write(f"# The {other_spares['gates']} spare gates and {other_spares['ties']} ties (spare_*), kept for a later\n")
        out.write("# metal-only change, are added cells in free sites, which no kept item\n")
        out.write("# judges, and a listed name that matches no change fails, so only the\n")
        out.write("# spare flops are listed.\n\n")
        out.write("[frozen]\nexcept = [\n")
        for group, names in groups.items():
            if names:
                out.write(f"  # {titles[group]} ({len(names)})\n")
                for name in names:
                    out.write(f'  "{name}",\n')
        out.write("]\n")

    print("spare_frozen: " + ", ".join(f"{len(names)} {group}" for group, names in groups.items())
          + f", {other_spares['gates']} spare gates and {other_spares['ties']} ties unlisted, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
