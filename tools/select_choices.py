#!/usr/bin/env python3
# ============================================================================
# select_choices.py : the lines of named operators from gatesyn's choices file
# ============================================================================
#
# gatesyn's report_choices writes one line for each operator and build, which
# begins with the operator's name (16 hex digits), and a closing 'cover'
# line. synthesize -like builds every operator named in the file as the run
# that wrote it did. This script keeps the lines of the listed operators and
# the cover line, so that an ECO's synthesis builds only those alike and the
# rest anew. It fails if a listed operator or the cover line is missing, or
# if a line can't be read.

import argparse
import re
import sys

LINE = re.compile(r"^([0-9a-f]{1,16}) [0-9a-f]{1,16} [0-9a-f]+ / ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--choices", required=True, help="choices file of the earlier synthesis")
    parser.add_argument("--operators", required=True, nargs="+", help="operator names to keep")
    parser.add_argument("--out", required=True, help="choices file for synthesize -like")
    args = parser.parse_args()

    wanted = set(args.operators)
    kept, found, cover = [], set(), 0
    for number, line in enumerate(open(args.choices), 1):
        if line.startswith("cover "):
            kept.append(line)
            cover += 1
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"select_choices: {args.choices}:{number}: line not read: {line[:60]!r}")
        if match.group(1) in wanted:
            kept.append(line)
            found.add(match.group(1))

    missing = sorted(wanted - found)
    if missing:
        sys.exit(f"select_choices: operators not in {args.choices}: {' '.join(missing)}")
    if cover != 1:
        sys.exit(f"select_choices: {args.choices} has {cover} cover lines, not one")

    with open(args.out, "w") as out:
        out.writelines(kept)
    print(f"select_choices: {len(kept) - 1} lines of {len(found)} operators kept in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
