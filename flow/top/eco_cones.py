#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones of a functional ECO
# ============================================================================

import argparse
import gzip
import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift import ChainError, Parser, kind_of, model_ports  # noqa: E402

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SIZE_SUFFIX = re.compile(r"(x\d+(p\d+)?f?|xp\d+)$")
STATE = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CLOCK_PINS = {"CLK"}
TREE_PINS = {"CLK", "SE"}

# Signatures are simulated over WIDTH patterns in blocks of one-bit
# probabilities, so that wide ANDs and ORs still toggle. A net that is 1 in
# fewer than RARE patterns, or 0 in fewer, is never matched to another.
WIDTH = 8192
BLOCK = 1024
BIASES = (1, 2, -2, 3, -3, 4, -4, 1)
RARE = 16
MASK = (1 << WIDTH) - 1


def function(master):
    """Cell function without drive strength and threshold flavour"""
    return SIZE_SUFFIX.sub("", VT_SUFFIX.sub("", master))


def cell_functions(paths):
    """Boolean function of each output pin, by cell, from Liberty"""
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        cells = re.split(r"\n\s*cell\s*\(", text)[1:]
        for body in cells:
            name = re.match(r'\s*"?([\w]+)"?\s*\)', body).group(1)
            pins = re.split(r"\n\s*pin\s*\(", body)[1:]
            outputs = {}
            for pin_body in pins:
                pin = re.match(r'\s*"?(\w+)"?\s*\)', pin_body).group(1)
                head = pin_body.split("timing")[0]
                found = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
                if re.search(r"direction\s*:\s*output", head) and found:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
                    expression = re.sub(r"\b0\b", "0", expression)
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    outputs[pin] = compile(expression, name + "." + pin, "eval")
            if outputs:
                functions[function(name)] = outputs
    return functions


def start_vector(key):
    """Biased random patterns of a start point, the same in every netlist"""
    generator = random.Random(hashlib.sha1(key.encode()).digest())
    vector = 0
    for index, bias in enumerate(BIASES):
        word = generator.getrandbits(BLOCK)
        for _ in range(abs(bias) - 1):
            other = generator.getrandbits(BLOCK)
            word = word & other if bias > 0 else word | other
        vector |= word << (index * BLOCK)
    return vector


def rare(vector):
    ones = bin(vector).count("1")
    return ones < RARE or ones > WIDTH - RARE


def db_name(name):
    """Instance name as the layout database keeps it"""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, masters, functions, top, starts):
        self.functions = functions
        self.starts = starts
        modules = Parser(path).modules()
        if top not in modules:
            raise ChainError(f"{path} has no module {top}")
        self.module = modules[top]
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        for port, (direction, indices) in self.module.ports.items():
            for bit in self.module.bits(port):
                (self.inputs if direction == "input" else self.outputs).add(bit)
        for name, master, pins in self.module.instances:
            connections = {}
            for pin, bits in pins.items():
                direction, names = self.pin_bits(master, pin, len(bits))
                for bit_pin, bit in zip(names, bits):
                    connections[bit_pin] = (direction, bit)
                    if direction == "output":
                        if bit in self.driver:
                            raise ChainError(f"{path}: net {bit} has two drivers")
                        self.driver[bit] = (name, bit_pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, bit_pin))
            self.cells[name] = (master, connections)
        self.signatures = {}
        self.supports = {}
        self.used = set()

    def pin_bits(self, master, pin, width):
        model = master if master in self.masters else VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if model not in self.masters:
            raise ChainError(f"no model for {master}")
        ports = self.masters[model][0]
        if pin not in ports:
            raise ChainError(f"{master} has no pin {pin}")
        direction, indices = ports[pin]
        if indices is None:
            return direction, [pin]
        if len(indices) != width:
            raise ChainError(f"{master}.{pin} is {len(indices)} bits wide, connected to {width}")
        return direction, [f"{pin}[{index}]" for index in indices]

    def holds_state(self, name):
        master = self.cells[name][0]
        return bool(STATE.match(master)) or not VT_SUFFIX.search(master)

    def inputs_of(self, name):
        master, connections = self.cells[name]
        return sorted((pin, bit) for pin, (direction, bit) in connections.items() if direction != "output")

    # A start point's patterns follow its name: a port bit, or a register,
    # clock gate or block pin by instance and pin.
    def start_key(self, net):
        if net in self.inputs:
            return "port:" + net
        if net.startswith("1'b"):
            return None
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        if self.holds_state(name):
            return "state:" + name.lstrip("\\") + ":" + pin
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            bit = stack[-1]
            if bit in self.signatures:
                stack.pop()
                continue
            if bit.startswith("1'b"):
                self.signatures[bit] = MASK if bit == "1'b1" else 0
                self.supports[bit] = 0
                stack.pop()
                continue
            key = self.start_key(bit)
            if key is not None:
                self.signatures[bit] = start_vector(key)
                self.supports[bit] = 1 << self.starts.setdefault(key, len(self.starts))
                self.used.add(key)
                stack.pop()
                continue
            name, pin = self.driver[bit]
            pending = [source for _, source in self.inputs_of(name) if source not in self.signatures]
            if pending:
                stack.extend(pending)
                continue
            kind = function(self.cells[name][0])
            if kind not in self.functions or pin not in self.functions[kind]:
                raise ChainError(f"no function for {self.cells[name][0]} pin {pin}")
            values = {input_pin: self.signatures[source] for input_pin, source in self.inputs_of(name)}
            self.signatures[bit] = eval(self.functions[kind][pin], {"MASK": MASK}, {"v": values}) & MASK
            support = 0
            for _, source in self.inputs_of(name):
                support |= self.supports[source]
            self.supports[bit] = support
            stack.pop()
        return self.signatures[net]


    def endpoints(self):
        """Data inputs of every register, clock gate and block, and output ports"""
        found = {}
        for name, (master, connections) in self.cells.items():
            if not self.holds_state(name):
                continue
            for pin, (direction, bit) in connections.items():
                if direction != "output" and pin not in CLOCK_PINS:
                    found[(name.lstrip("\\"), pin)] = bit
        for bit in self.outputs:
            found[("port", bit)] = bit
        return found


# ----------------------------------------------------------------------------
# Module of each cell
# ----------------------------------------------------------------------------

def module_of(name):
    """Module path of a register name; generate blocks fold into their module"""
    parts = re.split(r"\.(?![^\[]*\])", name.lstrip("\\").split("$")[0])
    return ".".join(part for part in parts[:-1] if not part.startswith("g_"))


def owners(netlist):
    """Module of each gate, as the cell counts take it: registers by name, a
    gate by the modules that read its output, the majority where several do,
    else by those that drive it. Cells of the clock and scan enable trees,
    and the cells at the ports, belong to no module, since they stay where
    they are."""
    fixed = set()
    for name, (master, connections) in netlist.cells.items():
        for pin, (direction, bit) in connections.items():
            if (bit in netlist.inputs or bit in netlist.outputs) and not netlist.holds_state(name):
                fixed.add(name)
            if direction == "output" and any(load_pin in TREE_PINS for _, load_pin in netlist.loads.get(bit, [])):
                fixed.add(name)
    owner = {}
    for name in netlist.cells:
        if netlist.holds_state(name) and VT_SUFFIX.search(netlist.cells[name][0]) and name not in fixed:
            owner[name] = module_of(name)
    pending = sorted(name for name in netlist.cells if name not in owner and name not in fixed
                     and not netlist.holds_state(name))
    for side in ("loads", "drivers"):
        changed = True
        while changed and pending:
            changed = False
            left = []
            for name in pending:
                votes = {}
                for pin, (direction, bit) in sorted(netlist.cells[name][1].items()):
                    if side == "loads" and direction == "output":
                        others = [load for load, _ in netlist.loads.get(bit, [])]
                    elif side == "drivers" and direction != "output" and bit in netlist.driver:
                        others = [netlist.driver[bit][0]]
                    else:
                        others = []
                    for other in others:
                        if other in owner:
                            votes[owner[other]] = votes.get(owner[other], 0) + 1
                if votes:
                    best = max(votes.values())
                    owner[name] = sorted(module for module, count in votes.items() if count == best)[0]
                    changed = True
                else:
                    left.append(name)
            pending = left
    return {name: module for name, module in owner.items() if name not in fixed}


# ----------------------------------------------------------------------------
# Buffer trees of the layout
# ----------------------------------------------------------------------------

def tree_leaves(netlist, net, parity=0):
    """Loads below a net through buffers and inverters, with the number of
    inverters on the way, modulo 2. An output port is a load of its own."""
    found = []
    for name, pin in netlist.loads.get(net, []):
        kind = kind_of(netlist.cells[name][0])
        if kind in ("buffer", "inverter"):
            output = [bit for _, (direction, bit) in netlist.cells[name][1].items() if direction == "output"][0]
            found += tree_leaves(netlist, output, parity ^ (kind == "inverter"))
        else:
            found.append((name.lstrip("\\"), pin, parity))
    if net in netlist.outputs:
        found.append(("port", net, parity))
    return found


def lift_ends(netlist, ends):
    """Changed ends of the same new net that the layout feeds through one
    buffer tree are taken at the top of that tree, so that the tree stays.
    ends maps (instance, pin) to the new source. A net is taken when every
    load below it is a changed end of that source, each through an even
    number of inverters; the walk goes on through a net whose loads all see
    an odd number. Returns (instance, pin, source) for each pin to reconnect."""
    cells = {name.lstrip("\\"): name for name in netlist.cells}
    lifted = set()
    for (name, pin), token in ends.items():
        if name not in cells:
            lifted.add((db_name(name), pin, token))
            continue
        net = netlist.cells[cells[name]][1][pin][1]
        top = None
        while net in netlist.driver:
            driver = netlist.driver[net][0]
            if kind_of(netlist.cells[driver][0]) not in ("buffer", "inverter"):
                break
            net = [bit for _, (direction, bit) in netlist.cells[driver][1].items() if direction != "output"][0]
            leaves = tree_leaves(netlist, net)
            if not all(ends.get((leaf, leaf_pin)) == token for leaf, leaf_pin, _ in leaves):
                break
            parities = {parity for _, _, parity in leaves}
            if parities == {0}:
                top = net
            elif parities != {1}:
                break
        if top is None:
            lifted.add((db_name(cells[name]), pin, token))
        else:
            for load, load_pin in netlist.loads[top]:
                lifted.add((db_name(load), load_pin, token))
    return sorted(lifted)


# ----------------------------------------------------------------------------
# ECO plan
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Find the register cones that a patched netlist changes.")
    parser.add_argument("--base", required=True, help="synthesized netlist of the routed base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed base")
    parser.add_argument("--models", nargs="+", required=True, help="cell and block models, for pin directions")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for pin functions")
    parser.add_argument("--inverter", required=True, help="cell that takes a complement from the base")
    parser.add_argument("--top", required=True)
    parser.add_argument("--group", required=True, help="instance pattern of the fenced group's registers")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--reuse", choices=("base", "layout"), default="base",
                        help="netlist whose gate outputs the cones may reuse: the base's synthesized netlist, "
                             "whose net names the layout keeps, or the layout netlist itself")
    parser.add_argument("--group-by-name", action="store_true",
                        help="a new register counts as one of the group's only where its name matches the group")
    parser.add_argument("--replace-group", help="module whose cells of the layout the stage may place again")
    parser.add_argument("--out", required=True, help="Tcl file of the plan")
    args = parser.parse_args()

    masters = model_ports(args.models)
    functions = cell_functions(args.liberty)
    starts = {}
    base = Netlist(args.base, masters, functions, args.top, starts)
    patched = Netlist(args.patched, masters, functions, args.top, starts)
    layout_nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", open(args.layout).read(), re.M))

    # Gate outputs of the base that survive in the layout, by signature and
    # start points. Patterns alone took a hold term that differed only on a
    # register write for the reset alone, so the start points must agree too.
    reusable = {}
    if args.reuse == "base":
        for net in sorted(base.driver):
            name, pin = base.driver[net]
            if net in layout_nets and not base.holds_state(name):
                vector = base.signature(net)
                if not rare(vector):
                    reusable.setdefault((vector, base.supports[net]), net)

    # A base that is itself an ECO keeps the names of neither synthesis, so
    # its layout netlist is simulated instead. Of nets with the same patterns
    # the one with the fewest buffers and inverters behind its last gate is
    # taken: the others are copies that repair carried towards distant
    # loads, or hold buffers. A gate whose output follows one of its inputs,
    # such as an AND of one net with itself, counts as a buffer.
    layout = None
    if args.reuse == "layout" or args.replace_group:
        layout = Netlist(args.layout, masters, functions, args.top, starts)
    if args.reuse == "layout":
        depth = {}

        def passed_input(net):
            """Input whose value or complement a net's driver passes on"""
            if net not in layout.driver or layout.holds_state(layout.driver[net][0]):
                return None
            vector = layout.signature(net)
            for pin, source in layout.inputs_of(layout.driver[net][0]):
                if layout.signature(source) in (vector, vector ^ MASK):
                    return source
            return None

        def buffer_depth(net):
            chain = []
            while net not in depth:
                source = passed_input(net)
                if source is None:
                    depth[net] = 0
                    break
                chain.append(net)
                net = source
            for count, bit in enumerate(reversed(chain), start=1):
                depth[bit] = depth[net] + count
            return depth[chain[0]] if chain else depth[net]

        ranks = {}
        for net in sorted(layout.driver):
            name, pin = layout.driver[net]
            if layout.holds_state(name):
                continue
            vector = layout.signature(net)
            if rare(vector):
                continue
            key = (vector, layout.supports[net])
            rank = buffer_depth(net)
            if key not in reusable or rank < ranks[key]:
                reusable[key] = net
                ranks[key] = rank

    # Patterns alone miss a change that needs many inputs at once, such as a
    # new field behind an address decode, so a net that depends on a new
    # register never matches the base.
    for netlist in (base, patched):
        for net in list(netlist.driver) + list(netlist.inputs):
            netlist.signature(net)
    new_starts = 0
    for key in patched.used - base.used:
        new_starts |= 1 << starts[key]

    def fresh(net):
        patched.signature(net)
        return patched.supports[net] & new_starts != 0

    base_cells = {name.lstrip("\\"): name for name in base.cells}
    patched_cells = {name.lstrip("\\"): name for name in patched.cells}
    added_state = sorted(name for name, full in patched_cells.items()
                         if patched.holds_state(full) and name not in base_cells)
    removed_state = sorted(name for name, full in base_cells.items()
                           if base.holds_state(full) and name not in patched_cells)

    base_ends = base.endpoints()
    changed = []
    for key, net in sorted(patched.endpoints().items()):
        if key not in base_ends or base.signature(base_ends[key]) != patched.signature(net) or fresh(net):
            changed.append((key, net))
    for key, net in changed:
        if key[0] == "port":
            raise ChainError(f"output {key[1]} changes, which the plan does not handle")

    # New cells, from the changed ends back to nets of the base. A net of
    # the base with the complement's signature is taken through an inverter.
    group = re.compile("^" + re.escape(args.group).replace("\\*", ".*") + "$")
    added_names = set(added_state)
    token_of = {}
    made = {}
    cells = []
    net_count = 0

    def memo_key(net):
        vector = patched.signature(net)
        return net if rare(vector) or fresh(net) else (vector, patched.supports[net])

    def new_net():
        nonlocal net_count
        net_count += 1
        return f"{args.prefix}net_{net_count - 1}"

    def source_token(net):
        key = memo_key(net)
        if key in token_of:
            return token_of[key]
        vector = patched.signature(net)
        start = patched.start_key(net)
        token = None
        if start is not None and start.startswith("port:"):
            token = "port " + tcl_word(net)
        elif start is not None and start.startswith("state:"):
            _, name, pin = start.split(":", 2)
            token = "pin " + tcl_word(db_name(name)) + " " + pin
        elif net.startswith("1'b") or start is not None:
            raise ChainError(f"net {net} of the patched netlist is constant or undriven")
        elif rare(vector) or fresh(net):
            token = None
        elif (vector, patched.supports[net]) in reusable:
            token = "net " + tcl_word(reusable[(vector, patched.supports[net])])
        elif (vector ^ MASK, patched.supports[net]) in reusable:
            output = new_net()
            cell = f"{args.prefix}{len(cells)}"
            cells.append((cell, args.inverter, [("A", "net " + tcl_word(reusable[(vector ^ MASK, patched.supports[net])])),
                                                ("Y", "new " + tcl_word(output))], "inverter"))
            made[cell] = (cell, {None: output})
            token = "new " + tcl_word(output)
        if token is not None:
            token_of[key] = token
        return token

    def build(net):
        stack = [net]
        while stack:
            bit = stack[-1]
            if source_token(bit) is not None:
                stack.pop()
                continue
            name, pin = patched.driver[bit]
            missing = [source for _, source in patched.inputs_of(name) if source_token(source) is None]
            if missing:
                stack.extend(missing)
                continue
            if name not in made:
                master, connections = patched.cells[name]
                cell = f"{args.prefix}{len(cells)}"
                pins = []
                outputs = {}
                for cell_pin, (direction, source) in sorted(connections.items()):
                    if direction == "output":
                        outputs[source] = new_net()
                        pins.append((cell_pin, "new " + tcl_word(outputs[source])))
                    else:
                        pins.append((cell_pin, source_token(source)))
                made[name] = (cell, outputs)
                cells.append((cell, master, pins, name))
            cell, outputs = made[name]
            token_of[memo_key(bit)] = "new " + tcl_word(outputs[bit])
            stack.pop()
        return source_token(net)

    reconnect = []
    for (name, pin), net in changed:
        reconnect.append((db_name(name), pin, build(net)))

    # A new gate joins the group when every end that it reaches through new
    # gates is a group register or a new register.
    users = {}
    for cell, master, pins, original in cells:
        for pin, token in pins:
            users.setdefault(token, []).append(cell)
    for name, pin, token in reconnect:
        users.setdefault(token, []).append(("end", name.replace("\\", "")))

    cell_pins = {cell: pins for cell, master, pins, original in cells}
    order = [cell for cell, _, _, _ in cells]
    ends_of = {cell: set() for cell in order}
    # Cells are made inputs first, so the walk goes from the last to the first.
    driven = {cell: {"new " + tcl_word(net) for net in outputs.values()} for cell, outputs in made.values()}
    for cell in reversed(order):
        for pin, token in cell_pins[cell]:
            if token not in driven[cell]:
                continue
            for user in users.get(token, []):
                if isinstance(user, tuple):
                    ends_of[cell].add(user[1])
                elif user != cell:
                    ends_of[cell] |= ends_of[user]
    in_group = {}
    for cell in order:
        ends = ends_of[cell]
        in_group[cell] = bool(ends) and all(group.match(end) or (end in added_names and not args.group_by_name)
                                            for end in ends)

    replace_cells = []
    if args.replace_group:
        owner = owners(layout)
        replace_cells = sorted(name for name, module in owner.items()
                               if module == args.replace_group or module.startswith(args.replace_group + "."))

    # Against a layout netlist, the ends are taken above the buffer trees that
    # repair built for them.
    lifted = reconnect
    if args.reuse == "layout":
        lifted = lift_ends(layout, {(name.replace("\\", ""), pin): token for name, pin, token in reconnect})

    with open(args.out, "w") as out:
        out.write(f"# ECO plan of {os.path.basename(args.patched)} against {os.path.basename(args.base)},\n")
        out.write("# written by flow/top/eco_cones.py.\n")
        out.write(f"# {len(changed)} changed ends, {len(added_state)} registers added, "
                  f"{len(removed_state)} removed, {len(cells)} cells copied\n\n")
        out.write("set eco_added_registers {\n")
        for name in added_state:
            out.write(f"  {{{tcl_word(db_name(name))} {patched.cells[patched_cells[name]][0]}}}\n")
        out.write("}\n\nset eco_removed_registers {\n")
        for name in removed_state:
            out.write(f"  {tcl_word(db_name(name))}\n")
        out.write("}\n\n# name master group {pin source ...} original\nset eco_cells {\n")
        for cell, master, pins, original in cells:
            pin_text = " ".join(f"{pin} {{{token}}}" for pin, token in pins)
            out.write(f"  {{{cell} {master} {int(in_group[cell])} {{{pin_text}}} {tcl_word(original.lstrip(chr(92)))}}}\n")
        out.write("}\n\n# instance pin source\nset eco_ends {\n")
        for name, pin, token in lifted:
            out.write(f"  {{{tcl_word(name)} {pin} {{{token}}}}}\n")
        out.write("}\n")
        if args.reuse == "layout":
            out.write("\n# changed ends, where the ends above are taken above buffer trees\nset eco_changed_ends {\n")
            for name, pin, token in reconnect:
                out.write(f"  {{{tcl_word(name)} {pin}}}\n")
            out.write("}\n")
        if args.replace_group:
            out.write(f"\n# cells of {args.replace_group} in the layout, which the stage may place again\n")
            out.write("set eco_replace_cells {\n")
            for name in replace_cells:
                out.write(f"  {tcl_word(db_name(name))}\n")
            out.write("}\n")

    print(f"eco_cones: {len(changed)} changed ends, {len(added_state)} registers added, {len(removed_state)} removed, "
          f"{len(cells)} cells copied ({sum(in_group.values())} in the group)")
    if args.reuse == "layout":
        print(f"eco_cones: {len(reconnect)} changed ends taken at {len(lifted)} pins above the layout's buffer trees")
    if args.replace_group:
        print(f"eco_cones: {len(replace_cells)} cells of {args.replace_group} in the layout may be placed again")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ChainError as error:
        print(f"eco_cones: FAIL ({error})")
        sys.exit(1)
