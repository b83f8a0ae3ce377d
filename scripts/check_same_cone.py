#!/usr/bin/env python3
# ============================================================================
# check_same_cone.py : registers' input cones equal in two netlists
# ============================================================================

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|rxdll_bank)")
OUTPUTS    = {"Y", "QN", "Q", "CON", "SN", "YS", "YC"}


def parse(path):
    """Cells of a flat netlist: name -> (master, {pin: net})."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            connections[pin] = net.strip()
        if not connections:
            raise SystemExit(f"check_same_cone: cell {name} of {path} has no pin read")
        cells[name.lstrip("\\")] = (master, connections)
    if not cells:
        raise SystemExit(f"check_same_cone: no cell read from {path}")
    return cells


def drivers(cells):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driven[net] = name
    return driven


def cone(cells, registers):
    """Gates behind the registers' D pins, and the sequential cells where it stops."""
    driven = drivers(cells)
    gates = set()
    boundary = set()
    stack = [cells[name][1]["D"] for name in registers]
    while stack:
        net = stack.pop()
        name = driven.get(net)
        if name is None:
            boundary.add("port or constant " + net)
            continue
        if name in gates or name in boundary:
            continue
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            boundary.add(name)
            continue
        gates.add(name)
        for pin, input_net in pins.items():
            if pin not in OUTPUTS:
                stack.append(input_net)
    return gates, boundary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist under check")
    parser.add_argument("--reference", required=True, help="netlist whose cone was proved")
    parser.add_argument("--registers", required=True, help="regular expression of the registers' names")
    parser.add_argument("--source", required=True, help="RTL of the registers' module under check")
    parser.add_argument("--reference-source", required=True, help="RTL of the module in the reference")
    args = parser.parse_args()

    failures = []
    if open(args.source).read() != open(args.reference_source).read():
        failures.append(f"{args.source} differs from {args.reference_source}")

    netlist   = parse(args.netlist)
    reference = parse(args.reference)
    pattern   = re.compile(args.registers)
    registers = sorted(name for name, (master, pins) in netlist.items()
                       if pattern.search(name) and SEQUENTIAL.match(master) and "D" in pins)
    reference_registers = sorted(name for name, (master, pins) in reference.items()
                                 if pattern.search(name) and SEQUENTIAL.match(master) and "D" in pins)
    if not registers:
        failures.append(f"no register matches {args.registers}")
    if registers != reference_registers:
        failures.append(f"registers differ: {len(registers)} against {len(reference_registers)} in the reference")

    gates, boundary = cone(netlist, registers)
    reference_gates, reference_boundary = cone(reference, reference_registers)
    for name in sorted(gates | reference_gates):
        if name not in gates or name not in reference_gates:
            failures.append(f"cell {name} is in only one cone")
        elif netlist[name] != reference[name]:
            failures.append(f"cell {name}: {netlist[name][0]} {netlist[name][1]} against "
                            f"{reference[name][0]} {reference[name][1]}")
    for name in sorted(boundary ^ reference_boundary):
        failures.append(f"cone ends at {name} in only one netlist")
    for name in registers:
        if name in reference and netlist[name][1]["D"] != reference[name][1]["D"]:
            failures.append(f"register {name} takes D from {netlist[name][1]['D']} against "
                            f"{reference[name][1]['D']}")

    if failures:
        for line in failures[:20]:
            print("check_same_cone: " + line)
        print(f"FAIL same cone: {len(failures)} differences")
        return 1
    print(f"PASS same cone: {len(registers)} registers, {len(gates)} gates with the same masters and nets, "
          f"ending at {len(boundary)} registers and ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
