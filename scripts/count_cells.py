#!/usr/bin/env python3
# ============================================================================
# count_cells.py : cells of a flat netlist by module
# ============================================================================

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\),?\s*$")


def fail(message):
    print(f"count_cells: FAIL ({message})")
    sys.exit(1)


def parse(path, module):
    cells = {}
    ports = {}
    inside = False
    current = None
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(rf"^\s*module\s+{module}\b", line):
                    inside = True
                continue
            if re.match(r"^\s*endmodule", line):
                break
            declaration = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if declaration:
                direction, _, high, low, name = declaration.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            start = INSTANCE.match(line)
            if start and start.group(1) not in ("module", "wire", "input", "output", "assign"):
                current = {"master": start.group(1), "pins": {}}
                cells[start.group(2).lstrip("\\")] = current
                continue
            if current is not None:
                pin = CONNECTION.match(line)
                if pin:
                    text = pin.group(2).strip()
                    if text.startswith("{"):
                        nets = [net.strip() for net in text.strip("{} ").split(",")]
                    else:
                        nets = [text]
                    current["pins"][pin.group(1)] = nets
                if line.strip().startswith(");"):
                    current = None
    if not inside:
        fail(f"no module {module} in {path}")
    if not cells:
        fail(f"no cells in {path}")
    return cells, ports


# Registers carry their instance path in their names (u_reader.u_port.line[3]),
# and generate blocks (g_entry[5]) fold into their module.
def module_of(name):
    base = name.split("$")[0]
    parts = re.split(r"\.(?![^\[]*\])", base)
    path = [part for part in parts[:-1] if not part.startswith("g_")]
    return ".".join(path) if path else "(own)"


def kind_of(master):
    name = master.split("_ASAP7")[0]
    if name.startswith(("DFF", "SDF")):
        return "flop"
    if name.startswith("ICG"):
        return "clock gate"
    if name.startswith(("XOR", "XNOR")):
        return "xor"
    if name.startswith(("FA", "HA", "MAJ")):
        return "adder"
    if name.startswith(("INV", "BUF", "TIE")):
        return "inverter"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="masters counted apart, such as hardened blocks and macros")
    parser.add_argument("--depth", type=int, default=2, help="levels of the module path that are kept")
    arguments = parser.parse_args()

    cells, ports = parse(arguments.netlist, arguments.top)
    blocks = set(arguments.blocks)

    drivers = {}
    loads = collections.defaultdict(list)
    for name, port in ports.items():
        if port == "input":
            drivers[name] = ("port", name)
        else:
            loads[name].append(("port", name))
    for name, cell in cells.items():
        if cell["master"] in blocks:
            continue
        for pin, nets in cell["pins"].items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = ("cell", name)
                else:
                    loads[net].append(("cell", name))

    # A block pin is an input where another cell or a port drives its net.
    for name, cell in cells.items():
        if cell["master"] not in blocks:
            continue
        for nets in cell["pins"].values():
            for net in nets:
                if net in drivers:
                    loads[net].append(("block", name))
                elif not net.startswith(("1'b", "0'b")):
                    drivers[net] = ("block", name)

    # Registers and clock gates own their names' module. Every other gate is
    # counted in the module that reads its output, the majority where several
    # do, and in the module that drives it where only ports and blocks read it.
    owner = {}
    for name, cell in cells.items():
        if cell["master"] in blocks:
            continue
        if kind_of(cell["master"]) in ("flop", "clock gate"):
            owner[name] = module_of(name)

    outputs = {}
    for name, cell in cells.items():
        outputs[name] = [net for pin, nets in cell["pins"].items() if pin in OUTPUT_PINS for net in nets]

    def vote(candidates):
        tally = collections.Counter(candidates)
        best = max(tally.values())
        return sorted(module for module, count in tally.items() if count == best)[0]

    pending = [name for name in cells if name not in owner and cells[name]["master"] not in blocks]
    for direction in ("loads", "drivers"):
        changed = True
        while changed and pending:
            changed = False
            left = []
            for name in pending:
                candidates = []
                if direction == "loads":
                    for net in outputs[name]:
                        for kind, load in loads.get(net, []):
                            if kind == "cell" and load in owner:
                                candidates.append(owner[load])
                else:
                    for pin, nets in cells[name]["pins"].items():
                        if pin in OUTPUT_PINS:
                            continue
                        for net in nets:
                            kind, driver = drivers.get(net, (None, None))
                            if kind == "cell" and driver in owner:
                                candidates.append(owner[driver])
                if candidates:
                    owner[name] = vote(candidates)
                    changed = True
                else:
                    left.append(name)
            pending = left
    for name in pending:
        owner[name] = "(own)"

    kinds = ["flop", "clock gate", "xor", "adder", "logic", "inverter"]
    table = collections.defaultdict(collections.Counter)
    for name, module in owner.items():
        module = ".".join(module.split(".")[: arguments.depth])
        table[module][kind_of(cells[name]["master"])] += 1

    block_count = collections.Counter(cell["master"] for cell in cells.values() if cell["master"] in blocks)
    total = sum(sum(counts.values()) for counts in table.values())

    print(f"# cells of {arguments.top} by module, from {arguments.netlist}")
    print(f"# {'module':<34} {'cells':>7} " + " ".join(f"{kind:>10}" for kind in kinds))
    for module in sorted(table, key=lambda module: -sum(table[module].values())):
        counts = table[module]
        print(f"{module:<36} {sum(counts.values()):>7} " + " ".join(f"{counts[kind]:>10}" for kind in kinds))
    all_kinds = collections.Counter()
    for counts in table.values():
        all_kinds.update(counts)
    print(f"{'standard cells':<36} {total:>7} " + " ".join(f"{all_kinds[kind]:>10}" for kind in kinds))
    for master, count in sorted(block_count.items()):
        print(f"{master:<36} {count:>7}")


if __name__ == "__main__":
    main()
