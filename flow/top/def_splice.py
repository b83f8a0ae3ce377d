# ============================================================================
# def_splice.py : put routed nets' wiring into a patched DEF
# ============================================================================

import argparse
import sys

from def_nets import connections, read_sections, section_entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the ECO's connections")
    parser.add_argument("--routed", required=True, help="scratch DEF whose only regular wiring is the changed nets'")
    parser.add_argument("--nets", required=True, help="changed nets, one 'kind name' a line")
    parser.add_argument("--pruned", required=True,
                        help="table of nets cut back to their pins; those complete keep the patched DEF's wiring")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = []
    with open(args.nets) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                changed.append(line.split()[1])
    complete = set()
    with open(args.pruned) as file:
        for line in file:
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "net":
                continue
            if len(fields) != 6 or fields[5] not in ("yes", "no") or fields[0] not in changed:
                print(f"def_splice: line not understood in {args.pruned}: {line.strip()}", file=sys.stderr)
                sys.exit(1)
            if fields[5] == "yes":
                complete.add(fields[0])
    changed = [name for name in changed if name not in complete]

    lines, sections = read_sections(args.patched)
    patched, order = section_entries(lines, sections["NETS"])
    routed_lines, routed_sections = read_sections(args.routed)
    routed, _ = section_entries(routed_lines, routed_sections["NETS"])

    faults = []
    # Held nets are special there, with their connections alone under NETS.
    extra = sorted(name for name in set(routed) - set(changed) if "ROUTED" in " ".join(routed[name]))
    if extra:
        faults.append(f"the routed DEF holds regular wiring of nets that did not change: {' '.join(extra[:10])}")
    for name in changed:
        if name not in patched:
            faults.append(f"net {name} is not in the patched DEF")
        elif name not in routed:
            faults.append(f"net {name} is not among the routed DEF's regular nets")
        elif connections(patched[name]) != connections(routed[name]):
            faults.append(f"net {name} has other pins in the routed DEF")
    if faults:
        for fault in faults:
            print(f"def_splice: {fault}", file=sys.stderr)
        sys.exit(1)

    start, end = sections["NETS"]
    body = []
    for name in order:
        body.extend(routed[name] if name in changed else patched[name])
    with open(args.out, "w") as file:
        file.write("\n".join(lines[:start + 1] + body + lines[end:]))
    print(f"def_splice: wiring of {len(changed)} nets taken from {args.routed}, {len(order) - len(changed)} nets kept, "
          f"{len(complete)} of them cut back to their pins")


if __name__ == "__main__":
    main()
