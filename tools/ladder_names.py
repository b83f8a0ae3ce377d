#!/usr/bin/env python3
# ============================================================================
# ladder_names.py : synthesis stages with a layout's register names
# ============================================================================
#
# gatesyn's stages folder ends with ladder.txt, which names the register
# instance of the final netlist that each RTL register became. eqcheck climbs
# that ladder from the RTL to the netlist under proof and pairs the last rung
# by instance name. A metal-only ECO keeps the layout's registers where the
# new synthesis renamed some (lines_waiting[0]$_DFF_P_ became $_DFFE_PP_ once
# an enable was added). This script copies the stages and points each such
# ladder line at the one layout instance of the same register. The copy is a
# hint only: eqcheck believes nothing in it.

import argparse
import os
import re
import shutil
import sys

INSTANCE = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis")
    parser.add_argument("--netlist", required=True, help="layout netlist under proof")
    parser.add_argument("--out", required=True, help="folder for the renamed copy")
    args = parser.parse_args()

    ladder = os.path.join(args.stages, "ladder.txt")
    if not os.path.exists(ladder):
        sys.exit(f"ladder_names: no {ladder}")
    instances = {name.lstrip("\\") for name in INSTANCE.findall(open(args.netlist).read())}
    by_register = {}
    for name in instances:
        if "$" in name:
            by_register.setdefault(name.split("$")[0], []).append(name)

    lines = []
    renamed = []
    for number, line in enumerate(open(ladder).read().split("\n"), 1):
        fields = line.split("\t")
        if line.startswith("#") or not line.strip() or fields[0] == "stage":
            lines.append(line)
            continue
        if len(fields) != 6:
            sys.exit(f"ladder_names: line {number} of {ladder} has {len(fields)} fields, not 6")
        instance = fields[2]
        if fields[1] == "kept" and instance not in instances:
            partners = by_register.get(instance.split("$")[0], [])
            if len(partners) == 1:
                renamed.append(f"{instance} -> {partners[0]}")
                fields[2] = partners[0]
        lines.append("\t".join(fields))

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.stages, args.out)
    with open(os.path.join(args.out, "ladder.txt"), "w") as file:
        file.write(f"# register names of {os.path.basename(args.netlist)} written by tools/ladder_names.py\n")
        file.write("\n".join(lines))
    for line in renamed:
        print(f"ladder_names: {line}")
    print(f"ladder_names: {len(renamed)} registers take the layout's instance names")


if __name__ == "__main__":
    main()
