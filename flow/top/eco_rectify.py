#!/usr/bin/env python3
# ============================================================================
# eco_rectify.py : smallest patch of a metal-only ECO on spare cells
# ============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys

sys.setrecursionlimit(20000)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from eco_cones import MASK, Netlist, cell_functions, db_name, function, rare, start_vector, tcl_word  # noqa: E402
from scan_shift import ChainError, model_ports  # noqa: E402

# A register keeps its name across syntheses, but its suffix follows the
# flop that synthesis inferred (an enable flop in one, a plain one in the
# other), so start points are matched by the name alone.
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

DEPTH = 8


def plain(name):
    return SUFFIX.sub("", name.lstrip("\\"))


class Design(Netlist):
    def start_key(self, net):
        key = super().start_key(net)
        if key is not None and key.startswith("state:"):
            _, name, pin = key.split(":", 2)
            key = "state:" + plain(name) + ":" + pin
        return key

    def ends(self):
        return {(plain(name), pin): net for (name, pin), net in self.endpoints().items()}

    def gate_output(self, name):
        return [bit for _, (direction, bit) in self.cells[name][1].items() if direction == "output"]


def evaluate(design, name, values):
    """Output signatures of a gate from given input signatures"""
    master, connections = design.cells[name]
    kind = function(master)
    inputs = {pin: values(bit) for pin, (direction, bit) in connections.items() if direction != "output"}
    return {bit: eval(design.functions[kind][pin], {"MASK": MASK}, {"v": inputs}) & MASK
            for pin, (direction, bit) in connections.items() if direction == "output"}


# ----------------------------------------------------------------------------
# Spare cell library
# ----------------------------------------------------------------------------

def spare_liberty(paths, masters, out):
    """Liberty holding only the spare masters, for the remap"""
    header = None
    bodies = []
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        parts = re.split(r"(?=\n\s*cell\s*\()", text)
        if header is None:
            header = parts[0]
        for part in parts[1:]:
            name = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', part).group(1)
            if name in masters:
                depth = 0
                for index, char in enumerate(part):
                    if char == "{":
                        depth += 1
                    elif char == "}":
                        depth -= 1
                        if depth == 0:
                            bodies.append(part[:index + 1])
                            break
    found = {re.match(r'\s*cell\s*\(\s*"?(\w+)"?', body).group(1) for body in bodies}
    if found != set(masters):
        raise ChainError(f"spare masters not in the libraries: {sorted(set(masters) - found)}")
    with open(out, "w") as handle:
        handle.write(header + "".join(bodies) + "\n}\n")


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Patch points and spare-cell gates of a metal-only ECO.")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout with spares")
    parser.add_argument("--models", nargs="+", required=True, help="cell and block models, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for pin functions")
    parser.add_argument("--spares", nargs="+", required=True, help="spare gates as TYPE=MASTER")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new nets")
    parser.add_argument("--work", required=True, help="folder for the remap")
    parser.add_argument("--out", required=True, help="Tcl file of the plan")
    parser.add_argument("--need", help="twice the gates by type, which the spare stage must place by the credit unit")
    parser.add_argument("--inserted-ports", nargs="*", default=[],
                        help="output ports that the layout adds, such as scan outputs, which are not compared")
    args = parser.parse_args()

    spare_type = {}
    for entry in args.spares:
        kind, _, master = entry.partition("=")
        spare_type[master] = kind
    args.spare_masters = sorted(spare_type)
    masters = model_ports(args.models)
    functions = cell_functions(args.liberty)
    starts = {}
    layout = Design(args.layout, masters, functions, args.top, starts)
    patched = Design(args.patched, masters, functions, args.top, starts)
    for design in (layout, patched):
        for net in list(design.driver) + list(design.inputs):
            design.signature(net)

    # Changed ends: a register or port of the layout whose next state differs
    # from the patched netlist's. A metal-only change adds no register.
    layout_ends = layout.ends()
    patched_ends = patched.ends()
    added = sorted(set(key for key in patched_ends if key[0] != "port") - set(layout_ends))
    if added:
        raise ChainError(f"the patched netlist has register inputs that the layout lacks: {added[:4]}")
    new_starts = set(patched.used) - set(layout.used)
    if new_starts:
        raise ChainError(f"the patched netlist reads start points that the layout lacks: {sorted(new_starts)[:4]}")
    inserted = [re.compile("^" + re.escape(pattern).replace("\\*", ".*") + "$") for pattern in args.inserted_ports]
    for ends in (layout_ends, patched_ends):
        for key in [key for key in ends if key[0] == "port" and any(rule.match(key[1]) for rule in inserted)]:
            del ends[key]
    target = {}
    for key, net in sorted(patched_ends.items()):
        if key in layout_ends and layout.signature(layout_ends[key]) != patched.signature(net):
            target[key] = patched.signature(net)
    print(f"eco_rectify: {len(target)} changed ends")
    if not target:
        raise ChainError("no end changes")

    # Layout nets within DEPTH gates of a changed end are the candidate
    # points. Each point is rewired only at the loads that lie in that
    # region, so a register output keeps its other loads.
    end_of_net = {}
    for key, net in layout_ends.items():
        end_of_net.setdefault(net, []).append(key)
    region = {}
    frontier = {layout_ends[key] for key in target}
    for depth in range(DEPTH + 1):
        following = set()
        for net in frontier:
            if net in region:
                continue
            region[net] = depth
            if net in layout.driver and not layout.holds_state(layout.driver[net][0]):
                following |= {source for _, source in layout.inputs_of(layout.driver[net][0])}
        frontier = following
    region_cells = {layout.driver[net][0] for net in region
                    if net in layout.driver and not layout.holds_state(layout.driver[net][0])}

    # Gates in evaluation order, for the forward walk of a substitution
    order = {}

    def level(name):
        stack = [name]
        while stack:
            cell = stack[-1]
            if cell in order:
                stack.pop()
                continue
            sources = [layout.driver[bit][0] for _, bit in layout.inputs_of(cell)
                       if bit in layout.driver and not layout.holds_state(layout.driver[bit][0])]
            pending = [source for source in sources if source not in order]
            if pending:
                stack.extend(pending)
                continue
            order[cell] = 1 + max((order[source] for source in sources), default=0)
            stack.pop()
        return order[name]

    current = dict(layout.signatures)
    rewired = {}

    def simulate(point, loads, value):
        """Signatures that change when the loads of point read value"""
        changed_nets = {}
        queue = {}
        for cell, pin in loads:
            queue[cell] = level(cell)

        def read(cell, pin, bit):
            if (cell, pin) in loads:
                return value
            if (cell, pin) in rewired:
                return rewired[(cell, pin)]
            return changed_nets.get(bit, current[bit])

        ends_seen = {}
        while queue:
            cell = min(queue, key=queue.get)
            del queue[cell]
            master, connections = layout.cells[cell]
            if layout.holds_state(cell):
                for pin, (direction, bit) in connections.items():
                    if direction != "output":
                        key = (plain(cell), pin)
                        if key in layout_ends:
                            ends_seen[key] = read(cell, pin, bit)
                continue
            kind = function(master)
            inputs = {pin: read(cell, pin, bit) for pin, (direction, bit) in connections.items() if direction != "output"}
            for pin, (direction, bit) in connections.items():
                if direction != "output":
                    continue
                result = eval(layout.functions[kind][pin], {"MASK": MASK}, {"v": inputs}) & MASK
                if result == changed_nets.get(bit, current[bit]):
                    continue
                changed_nets[bit] = result
                for load, load_pin in layout.loads.get(bit, []):
                    queue[load] = level(load)
                if bit in layout.outputs:
                    ends_seen[("port", bit)] = result
        return changed_nets, ends_seen

    def gain(ends_seen):
        fixed = 0
        for key, value in ends_seen.items():
            old = current[layout_ends[key]] if key[0] != "port" else current[key[1]]
            if key in target:
                if value == target[key] and old != target[key]:
                    fixed += 1
                elif value != target[key] and old == target[key]:
                    return None
            elif value != old:
                return None
        return fixed

    # Candidate functions: every net of the patched netlist near its changed
    # ends, in both polarities
    candidates = {}
    frontier = {patched_ends[key] for key in target}
    seen = set()
    for depth in range(DEPTH + 1):
        following = set()
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            vector = patched.signature(net)
            if not rare(vector):
                if candidates.get(vector, (None, 1))[1]:
                    candidates[vector] = (net, 0)
                candidates.setdefault(vector ^ MASK, (net, 1))
            if net in patched.driver and not patched.holds_state(patched.driver[net][0]):
                following |= {source for _, source in patched.inputs_of(patched.driver[net][0])}
        frontier = following
    print(f"eco_rectify: {len(region)} layout nets and {len(candidates)} functions near the changed ends")

    # Reusable layout nets by signature, for the cost of a candidate
    reusable = {}
    for net in sorted(layout.driver):
        vector = layout.signature(net)
        if not rare(vector):
            reusable.setdefault(vector, net)

    def cost(vector):
        """New gates of the patched netlist's cone of a function"""
        net, inverted = candidates[vector]
        if vector in reusable:
            return 0
        if vector ^ MASK in reusable:
            return 1
        seen_cells = set()
        stack = [net]
        while stack:
            bit = stack.pop()
            if patched.signature(bit) in reusable or patched.signature(bit) ^ MASK in reusable:
                continue
            if bit not in patched.driver or patched.holds_state(patched.driver[bit][0]):
                continue
            cell = patched.driver[bit][0]
            if cell in seen_cells:
                continue
            seen_cells.add(cell)
            stack.extend(source for _, source in patched.inputs_of(cell))
        return len(seen_cells) + inverted

    # Each point is simulated at 0 and at 1 in every pattern. An end then
    # gives, pattern by pattern, the values of the point that leave it right:
    # its target where it is still wrong, its value where it is right. A
    # candidate must take a value that every end allows, and the point that
    # puts most ends right, then the cheapest candidate, is taken first.
    def current_end(key):
        return current[layout_ends[key]] if key[0] != "port" else current[key[1]]

    substitutions = []
    remaining = {key for key in target if current_end(key) != target[key]}
    while remaining:
        best = None
        for point in sorted(region, key=lambda net: (region[net], net)):
            loads = frozenset((cell, pin) for cell, pin in layout.loads.get(point, [])
                              if cell in region_cells or (plain(cell), pin) in target)
            if not loads:
                continue
            zero_nets, zero_ends = simulate(point, loads, 0)
            one_nets, one_ends = simulate(point, loads, MASK)
            must_zero = 0
            must_one = 0
            wanted_by = {}
            for key in set(zero_ends) | set(one_ends):
                now = current_end(key)
                wanted = target[key] if key in remaining else now
                good_zero = ~(zero_ends.get(key, now) ^ wanted) & MASK
                good_one = ~(one_ends.get(key, now) ^ wanted) & MASK
                if key not in remaining:
                    must_zero |= ~good_one & MASK
                    must_one |= ~good_zero & MASK
                elif (good_zero | good_one) == MASK:
                    bus = re.sub(r"\[\d+\]$", "", key[0])
                    masks = wanted_by.setdefault(bus, [[], 0, 0])
                    masks[0].append(key)
                    masks[1] |= ~good_one & MASK
                    masks[2] |= ~good_zero & MASK
            # Ends that want opposite values are taken a register at a time,
            # the widest first.
            fixes = []
            for bus, (keys, bus_zero, bus_one) in sorted(wanted_by.items(), key=lambda item: (-len(item[1][0]), item[0])):
                if (must_zero | bus_zero) & (must_one | bus_one):
                    continue
                must_zero |= bus_zero
                must_one |= bus_one
                fixes += keys
            if not fixes:
                continue
            for vector in candidates:
                if vector & must_zero or ~vector & must_one & MASK:
                    continue
                score = (len(fixes), -cost(vector), -region[point])
                if best is None or score > best[0]:
                    best = (score, point, loads, vector, ("copy", vector))
            # One new gate of the point's own net and a candidate, such as
            # a count input held while a compare holds
            old = current[point]
            for base in candidates:
                for invert_old in (0, MASK):
                    for operation, result in (("and", (old ^ invert_old) & base), ("or", (old ^ invert_old) | base)):
                        for invert_out in (0, MASK):
                            vector = result ^ invert_out
                            if vector & must_zero or ~vector & must_one & MASK or vector == old:
                                continue
                            gates_needed = cost(base) + 1 + (invert_old != 0) + (invert_out != 0)
                            score = (len(fixes), -gates_needed, -region[point])
                            if best is None or score > best[0]:
                                best = (score, point, loads, vector,
                                        ("gate", operation, invert_old != 0, invert_out != 0, base))
        if best is None:
            raise ChainError(f"no rewiring fixes the {len(remaining)} ends left: {sorted(remaining)[:4]}")
        score, point, loads, vector, recipe = best
        changed_nets, ends_seen = simulate(point, loads, vector)
        for load in loads:
            rewired[load] = vector
        current.update(changed_nets)
        for key, value in ends_seen.items():
            if key in target and value == target[key]:
                remaining.discard(key)
        substitutions.append((point, sorted(loads), vector, recipe))
        print(f"eco_rectify: {point} rewired at {len(loads)} loads puts {score[0]} ends right, "
              f"{-score[1]} gates, {len(remaining)} ends left")

    # Cones of the new functions from the patched netlist, reusing layout
    # nets wherever the signature or its complement exists
    gates = []
    made = {}
    net_count = [0]

    def new_net():
        net_count[0] += 1
        return f"{args.prefix}net_{net_count[0] - 1}"

    def token_net(net):
        """A patched net built from layout nets, gate by gate"""
        vector = patched.signature(net)
        if vector in made:
            return made[vector]
        if vector in reusable:
            made[vector] = ("net", reusable[vector])
            return made[vector]
        if vector ^ MASK in reusable:
            output = new_net()
            gates.append(("INV", {"A": ("net", reusable[vector ^ MASK])}, output))
            made[vector] = ("new", output)
            return made[vector]
        start = patched.start_key(net)
        if start is not None:
            if start.startswith("state:"):
                raise ChainError(f"register output {net} has no net in the layout")
            raise ChainError(f"net {net} of the patched netlist is constant or undriven")
        cell = patched.driver[net][0]
        master, connections = patched.cells[cell]
        pins = {}
        for pin, (direction, bit) in sorted(connections.items()):
            if direction != "output":
                pins[pin] = token_net(bit)
        output = new_net()
        out_pin = [pin for pin, (direction, bit) in connections.items() if direction == "output" and bit == net][0]
        gates.append((master + ":" + out_pin, pins, output))
        made[vector] = ("new", output)
        return made[vector]

    def invert(token):
        output = new_net()
        gates.append(("INV", {"A": token}, output))
        return ("new", output)

    def token_for(vector):
        if vector in made:
            return made[vector]
        net, inverted = candidates[vector]
        token = invert(token_net(net)) if inverted else token_net(net)
        made[vector] = token
        return token

    def token_recipe(point, vector, recipe):
        if recipe[0] == "copy":
            return token_for(vector)
        _, operation, invert_old, invert_out, base = recipe
        first = ("net", point)
        if invert_old:
            first = invert(first)
        second = token_for(base)
        output = new_net()
        master = "AND2x2_ASAP7_75t_R:Y" if operation == "and" else "OR2x2_ASAP7_75t_R:Y"
        gates.append((master, {"A": first, "B": second}, output))
        token = ("new", output)
        if invert_out:
            token = invert(token)
        return token

    # A new gate may read only layout nets outside the fanout of the rewired
    # loads, which would otherwise close a loop, and register outputs and
    # input ports of the layout.
    downstream = set()
    stack = [cell for cell, _ in rewired]
    while stack:
        cell = stack.pop()
        if layout.holds_state(cell):
            continue
        for bit in layout.gate_output(cell):
            if bit in downstream:
                continue
            downstream.add(bit)
            stack.extend(load for load, _ in layout.loads.get(bit, []))
    reusable = {}
    for net in sorted(layout.driver):
        if net in downstream:
            continue
        vector = layout.signature(net)
        if layout.holds_state(layout.driver[net][0]) or not rare(vector):
            reusable.setdefault(vector, net)
    for net in sorted(layout.inputs):
        reusable.setdefault(layout.signature(net), net)

    rewires = []
    for point, loads, vector, recipe in substitutions:
        rewires.append((point, loads, token_recipe(point, vector, recipe)))

    # Remap the copied gates onto the spare masters
    os.makedirs(args.work, exist_ok=True)
    liberty = os.path.join(args.work, "spares.lib")
    spare_liberty(args.liberty, args.spare_masters, liberty)
    inputs = sorted({token for _, pins, _ in gates for token in pins.values() if token[0] != "new"})
    name_of = {token: f"in_{index}" for index, token in enumerate(inputs)}
    outputs = sorted({token[1] for _, _, token in rewires if token[0] == "new"})
    lines = ["module patch ("]
    ports = [name_of[token] for token in inputs] + [f"out_{index}" for index in range(len(outputs))]
    lines.append("  " + ", ".join(ports))
    lines.append(");")
    for token in inputs:
        lines.append(f"  input {name_of[token]};")
    for index, net in enumerate(outputs):
        lines.append(f"  output out_{index};")
    for _, _, output in gates:
        lines.append(f"  wire {output};")
    for index, (kind, pins, output) in enumerate(gates):
        if kind == "INV":
            master, out_pin = "INVx1_ASAP7_75t_R", "Y"
        else:
            master, out_pin = kind.split(":")
        connections = [f".{pin}({name_of[token] if token[0] != 'new' else token[1]})" for pin, token in pins.items()]
        connections.append(f".{out_pin}({output})")
        lines.append(f"  {master} g{index} ({', '.join(connections)});")
    for index, net in enumerate(outputs):
        lines.append(f"  assign out_{index} = {net};")
    lines.append("endmodule")
    with open(os.path.join(args.work, "patch.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    script = os.path.join(args.work, "remap.ys")
    with open(script, "w") as handle:
        handle.write(" ".join(["read_liberty -ignore_miss_func"] + args.liberty) + "\n")
        handle.write("read_verilog patch.v\nhierarchy -top patch\nflatten\nsynth -top patch -flatten\n")
        handle.write("abc -liberty spares.lib\nopt_clean\nstat\nwrite_verilog -noattr -noexpr mapped.v\n")
    result = subprocess.run(["yosys", "-q", "-l", "remap.log", "remap.ys"], cwd=args.work,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ChainError(f"remap failed: {result.stderr.strip()[-400:]}")
    mapped = open(os.path.join(args.work, "mapped.v")).read()

    # Read the mapped patch back: gates, their pins, and the nets they drive
    token_of_port = {name_of[token]: token for token in inputs}
    net_of_output = {f"out_{index}": net for index, net in enumerate(outputs)}
    assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", mapped))
    cells = []
    for master, instance, body in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", mapped, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells.append((master, {pin: value.strip() for pin, value in pins.items()}))
    if any(master not in args.spare_masters for master, _ in cells):
        raise ChainError("the remap used a master that is not a spare")

    def resolve(name):
        while name in assigns:
            name = assigns[name]
        return name

    driven = {}
    for index, (master, pins) in enumerate(cells):
        for pin, value in pins.items():
            if pin == "Y":
                driven[value] = f"{args.prefix}net_{index}"

    def source(value):
        value = resolve(value)
        if value in token_of_port:
            kind, name = token_of_port[value]
            return f"{kind} {tcl_word(name)}" if kind != "pin" else f"pin {tcl_word(name[0])} {name[1]}"
        if value in driven:
            return "new " + tcl_word(driven[value])
        raise ChainError(f"remapped net {value} has no source")

    plan_cells = []
    for index, (master, pins) in enumerate(cells):
        pin_text = []
        for pin, value in sorted(pins.items()):
            pin_text.append(f"{pin} {{{'new ' + tcl_word(driven[value]) if pin == 'Y' else source(value)}}}")
        plan_cells.append(f"  {{{args.prefix}{index} {master} {{{' '.join(pin_text)}}}}}")
    plan_rewires = []
    for point, loads, token in rewires:
        if token[0] == "new":
            port = [name for name, net in net_of_output.items() if net == token[1]][0]
            text = source(port)
        else:
            text = f"net {tcl_word(token[1])}"
        for cell, pin in loads:
            plan_rewires.append(f"  {{{tcl_word(db_name(cell))} {pin} {{{text}}} {tcl_word(point)}}}")

    counts = {}
    for master, _ in cells:
        counts[spare_type[master]] = counts.get(spare_type[master], 0) + 1
    with open(args.out, "w") as out:
        out.write(f"# Metal-only ECO plan of {os.path.basename(args.patched)} on {os.path.basename(args.layout)},\n")
        out.write("# written by flow/top/eco_rectify.py.\n")
        out.write(f"# {len(target)} changed ends, {len(substitutions)} nets rewired, {len(cells)} spare gates\n\n")
        out.write("# name master {pin source ...}\nset eco_spare_gates {\n" + "\n".join(plan_cells) + "\n}\n\n")
        out.write("# instance pin source old_net\nset eco_rewires {\n" + "\n".join(plan_rewires) + "\n}\n")
    if args.need:
        with open(args.need, "w") as out:
            out.write("# Twice the spare gates of the metal-only change, by type, written by flow/top/eco_rectify.py\n")
            for kind in sorted(counts):
                out.write(f"{kind} {2 * counts[kind]}\n")
    print(f"eco_rectify: {len(substitutions)} nets rewired, {len(gates)} gates copied, "
          f"{len(cells)} spare gates after the remap: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ChainError as error:
        print(f"eco_rectify: FAIL ({error})")
        sys.exit(1)
