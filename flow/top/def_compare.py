# ============================================================================
# def_compare.py : wiring changes by layer between two DEFs
# ============================================================================

import argparse
import sys

from def_nets import connections, read_sections, section_entries, via_layers, wiring


def layer_changes(start, final, vias):
    """Layers on which two entries' wiring differs."""
    before = wiring(start, vias) if start else {}
    after = wiring(final, vias) if final else {}
    return sorted(layer for layer in set(before) | set(after) if before.get(layer, set()) != after.get(layer, set()))


def group_members(lines, span):
    """Each group's members as a set, and its other words."""
    entries, _ = section_entries(lines, span)
    groups = {}
    for name, text in entries.items():
        words = " ".join(text).replace(";", " ").split()[2:]
        cut = words.index("+") if "+" in words else len(words)
        groups[name] = (frozenset(words[:cut]), tuple(words[cut:]))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--nets", required=True, help="nets allowed to change, one 'kind name' a line")
    parser.add_argument("--held", nargs="+", required=True, help="layers that must not change")
    parser.add_argument("--out", required=True, help="table of changed nets by layer")
    args = parser.parse_args()

    allowed = {}
    with open(args.nets) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                kind, name = line.split()
                allowed[name] = kind

    start_lines, start_sections = read_sections(args.start)
    final_lines, final_sections = read_sections(args.final)
    vias = via_layers(start_lines, start_sections, {})
    vias.update(via_layers(final_lines, final_sections, {}))
    faults = []

    # Cells, pins and the die's other sections stay as they are.
    for section in ("COMPONENTS", "PINS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES"):
        if (section in start_sections) != (section in final_sections):
            faults.append(f"section {section} is in one DEF only")
            continue
        if section not in start_sections:
            continue
        before = start_lines[start_sections[section][0]:start_sections[section][1] + 1]
        after = final_lines[final_sections[section][0]:final_sections[section][1] + 1]
        if section == "GROUPS":
            # A DEF read and written again lists a group's members in another order.
            before = group_members(start_lines, start_sections[section])
            after = group_members(final_lines, final_sections[section])
        if before != after:
            faults.append(f"section {section} differs")
    head_before = [line for line in start_lines[:min(start for start, _ in start_sections.values())]]
    head_after = [line for line in final_lines[:min(start for start, _ in final_sections.values())]]
    if head_before != head_after:
        faults.append("die area, rows or tracks differ")

    changed = {}
    pins = {}
    for section in ("SPECIALNETS", "NETS"):
        before, _ = section_entries(start_lines, start_sections[section])
        after, _ = section_entries(final_lines, final_sections[section])
        for name in sorted(set(before) | set(after)):
            layers = layer_changes(before.get(name), after.get(name), vias)
            if layers:
                changed.setdefault(name, set()).update(layers)
            if section == "NETS" and connections(before.get(name, [])) != connections(after.get(name, [])):
                pins[name] = True

    by_layer = {}
    for name, layers in changed.items():
        for layer in layers:
            by_layer.setdefault(layer, []).append(name)
    with open(args.out, "w") as file:
        file.write(f"# Nets whose wires or vias differ by layer, {args.start} against {args.final}, "
                   "written by flow/top/def_compare.py\n")
        file.write("layer\tnets\tnames\n")
        for layer in sorted(by_layer):
            names = sorted(by_layer[layer])
            file.write(f"{layer}\t{len(names)}\t{' '.join(names)}\n")
    for layer in sorted(by_layer):
        print(f"def_compare: {layer:4s} {len(by_layer[layer]):3d} nets changed")

    for layer in args.held:
        if layer in by_layer:
            faults.append(f"held layer {layer} changed on {len(by_layer[layer])} nets: {' '.join(sorted(by_layer[layer])[:10])}")
    strangers = sorted((set(changed) | set(pins)) - set(allowed))
    if strangers:
        faults.append(f"{len(strangers)} nets outside the ECO changed: {' '.join(strangers[:10])}")
    unchanged = sorted(name for name in allowed if name not in changed and name not in pins)
    for name in unchanged:
        print(f"def_compare: ECO net {name} ({allowed[name]}) is as it was")
    print(f"def_compare: {len(changed)} nets with changed wiring, {len(pins)} with changed pins, "
          f"{len(allowed)} allowed")

    if faults:
        for fault in faults:
            print(f"def_compare: {fault}", file=sys.stderr)
        sys.exit(1)
    print(f"def_compare: held layers {' '.join(args.held)} unchanged, and only the ECO's nets changed")


if __name__ == "__main__":
    main()
