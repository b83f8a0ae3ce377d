#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : trace scan chains and simulate a shift through them
# ============================================================================

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Verilog reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<sized>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokenize(path):
    text = open(path).read()
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise ChainError(f"{path}:{line}: character not understood: {value!r}")
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def constant_bits(text):
    """Bits of a sized constant, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if any(c in "xz" for c in digits):
        raise ChainError(f"constant {text} holds x or z")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, indices or None)
        self.port_order = []
        self.wires = {}        # name -> indices or None
        self.instances = []    # (name, master, {pin: [bits]})

    def indices(self, name):
        if name in self.ports:
            return self.ports[name][1]
        return self.wires.get(name)

    def bits(self, name):
        indices = self.indices(name)
        if indices is None:
            return [name]
        return [f"{name}[{i}]" for i in indices]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None, -1)
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if kind is None:
            raise ChainError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise ChainError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def identifier(self):
        kind, value, line = self.peek()
        if kind not in ("name", "escaped"):
            raise ChainError(f"{self.path}:{line}: expected a name, found {value!r}")
        self.position += 1
        return value

    def fail(self, what):
        kind, value, line = self.peek()
        raise ChainError(f"{self.path}:{line}: {what} not understood at {value!r}")

    def range_(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value, line = self.peek()
            if value != "module":
                self.fail("statement outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.declaration(module, value)
            elif value == "wire":
                self.declaration(module, None)
            elif value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail("module item")

    def declaration(self, module, direction):
        self.take()
        if self.peek()[1] == "wire":
            self.take()
        indices = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if direction is None:
                if name not in module.ports:
                    module.wires[name] = indices
            else:
                module.ports[name] = (direction, indices)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "sized":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assign(self, module):
        self.take("assign")
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise ChainError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
        for to, source_bit in zip(target, source):
            module.instances.append((f"assign:{to}", "assign", {"A": [source_bit], "Y": [to]}))

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.fail("parameterized instance")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((name, master, pins))


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def model_ports(paths):
    """Port directions and widths of every module in the model files."""
    masters = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", re.M | re.S)
    plain = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);", re.M)
    ansi = re.compile(r"(input|output|inout)\s+(?:wire|reg|logic)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)")
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in header.finditer(text):
            name = match.group(1)
            end = text.find("endmodule", match.end())
            body = text[match.end():end]
            ports = {}
            order = []
            if re.search(r"\b(input|output|inout)\b", match.group(2)):
                for direction, width, port in ansi.findall(match.group(2)):
                    ports[port] = (direction, width_indices(width))
                    order.append(port)
            else:
                order = [p.strip() for p in match.group(2).split(",") if p.strip()]
                for direction, width, names in plain.findall(body):
                    for port in names.split(","):
                        ports[port.strip()] = (direction, width_indices(width))
            masters[name] = (ports, order)
    return masters


def width_indices(text):
    if not text:
        return None
    high, low = [int(v) for v in re.findall(r"\d+", text)]
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def kind_of(master):
    base = VT_SUFFIX.sub("", master)
    if master == "assign" or re.match(r"(BUFx|HB\dx)", base):
        return "buffer"
    if re.match(r"(INVx|CKINVDCx)", base):
        return "inverter"
    if re.match(r"AND\dx", base):
        return "and"
    if re.match(r"SDF", base):
        return "scan_flop"
    if re.match(r"(DFF|DHL|DLL)", base):
        return "plain_flop"
    if re.match(r"ICG", base):
        return "clock_gate"
    return "logic"


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Level:
    """One module with the driver of every net bit."""

    def __init__(self, module, masters, blocks):
        self.module = module
        self.masters = masters
        self.blocks = blocks
        self.driver = {}
        self.instances = {}
        for port, (direction, indices) in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.driver[bit] = ("port", bit)
        for name, master, pins in module.instances:
            self.instances[name] = (master, pins)
            for pin, bits in pins.items():
                if self.pin(master, pin)[0] != "output":
                    continue
                for offset, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    if bit in self.driver:
                        raise ChainError(f"net {bit} has two drivers: {self.driver[bit]} and {name}/{pin}")
                    self.driver[bit] = (name, pin, offset)

    def pin(self, master, pin):
        if master == "assign":
            return ("output" if pin == "Y" else "input", None)
        if master in self.blocks:
            module = self.blocks[master].module
            if pin not in module.ports:
                raise ChainError(f"{master} has no port {pin}")
            return module.ports[pin]
        model = self.masters.get(master) or self.masters.get(VT_SUFFIX.sub("_ASAP7_75t_R", master))
        if model is None:
            raise ChainError(f"no model of cell {master}")
        if pin not in model[0]:
            raise ChainError(f"cell {master} has no pin {pin}")
        return model[0][pin]

    def input_bit(self, name, pin):
        master, pins = self.instances[name]
        bits = pins.get(pin, [])
        if len(bits) != 1:
            raise ChainError(f"pin {pin} of {name} ({master}) is not connected")
        return bits[0]

    def held(self, bit, holds):
        """Value that shift mode holds on a net, through buffers and inverters."""
        inverted = 0
        for _ in range(1000):
            if bit.startswith("1'b"):
                return int(bit[3]) ^ inverted
            driver = self.driver.get(bit)
            if driver is None:
                return None
            if driver[0] == "port":
                port = driver[1]
                return None if port not in holds else holds[port] ^ inverted
            name, pin, _ = driver
            kind = kind_of(self.instances[name][0])
            if kind not in ("buffer", "inverter"):
                return None
            inverted ^= kind == "inverter"
            bit = self.input_bit(name, "A")
        return None

    def trace_back(self, bit, holds, what):
        """Follow a chain link back to the flop, segment or port that feeds it."""
        inverted = 0
        for _ in range(10000):
            if bit.startswith("1'b"):
                raise ChainError(f"{what} is tied to {bit}")
            driver = self.driver.get(bit)
            if driver is None:
                raise ChainError(f"{what} is on net {bit}, which nothing drives")
            if driver[0] == "port":
                return ("port", driver[1]), inverted
            name, pin, offset = driver
            master = self.instances[name][0]
            kind = kind_of(master)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                bit = self.input_bit(name, "A")
                continue
            if kind == "and":
                open_inputs = []
                for input_pin, bits in self.instances[name][1].items():
                    if self.pin(master, input_pin)[0] != "input":
                        continue
                    if len(bits) != 1 or self.held(bits[0], holds) != 1:
                        open_inputs.append(bits[0] if bits else f"{name}/{input_pin}")
                if len(open_inputs) == 1:
                    bit = open_inputs[0]
                    continue
            if kind == "scan_flop" and pin in ("Q", "QN"):
                return ("flop", name), inverted ^ (pin == "QN")
            if master in self.blocks:
                indices = self.blocks[master].module.ports[pin][1]
                index = indices[offset] if indices else None
                return ("segment", name, pin, index), inverted
            raise ChainError(f"{what} is driven by {name}/{pin} ({master}), which is not on a chain")
        raise ChainError(f"{what} runs through a loop of buffers")

    def clock_of(self, bit, what):
        """Clock port behind a clock pin, through buffers, inverters and clock gates."""
        inverted = 0
        for _ in range(1000):
            driver = self.driver.get(bit)
            if driver is None:
                raise ChainError(f"clock of {what} is on net {bit}, which nothing drives")
            if driver[0] == "port":
                return ("~" if inverted else "") + driver[1]
            name, pin, _ = driver
            master = self.instances[name][0]
            kind = kind_of(master)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                bit = self.input_bit(name, "A")
            elif kind == "clock_gate":
                bit = self.input_bit(name, "CLK")
            else:
                raise ChainError(f"clock of {what} comes from {name}/{pin} ({master}), not from a clock port")
        raise ChainError(f"clock of {what} runs through a loop")


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.length = 0
        self.inverted = 0
        self.domains = set()
        self.complete = False


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def chain_index(bit):
    return int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0


def trace_chains(level, holds, scan_in, scan_out, max_length, not_last):
    module = level.module
    if scan_in not in module.ports or scan_out not in module.ports:
        raise ChainError(f"{module.name} has no {scan_in} or {scan_out} port")
    faults = []

    # Every place where a chain enters a flop, a block or an output
    sinks = []
    flops = []
    segments = []
    for name, (master, pins) in level.instances.items():
        kind = kind_of(master)
        if kind == "plain_flop":
            faults.append(f"flop {name} ({master}) has no scan input")
        if kind == "scan_flop":
            flops.append(name)
            sinks.append((("flop", name), level.input_bit(name, "SI"), f"SI of {name}"))
        elif master in level.blocks:
            block = level.blocks[master]
            in_bits = pins.get(scan_in, [])
            for chain in block.chains:
                segments.append((name, chain.index))
                offset = block.module.ports[scan_in][1].index(chain.index)
                sinks.append((("segment", name, scan_in, chain.index), in_bits[offset],
                              f"{scan_in}[{chain.index}] of {name}"))
    for bit in module.bits(scan_out):
        sinks.append((("port", bit), bit, bit))

    # Each of them back to the flop, block output or input that feeds it
    successor = {}
    link_faults = []
    for sink, bit, what in sinks:
        try:
            source, inverted = level.trace_back(bit, holds, what)
            if source[0] == "port" and not source[1].startswith(scan_in + "["):
                raise ChainError(f"{what} is fed from input {source[1]}, not from a chain")
            if source[0] == "segment" and source[2] != scan_out:
                raise ChainError(f"{what} is fed from {source[2]}[{source[3]}] of {source[1]}, not from a chain")
            key = source if source[0] != "segment" else ("segment", source[1], source[3])
            if key in successor:
                raise ChainError(f"{what} and {successor[key][2]} are fed from the same {source[0]} {source[1]}")
            successor[key] = (sink, inverted, what)
        except ChainError as error:
            link_faults.append(str(error))
    faults += link_faults[:10]
    if len(link_faults) > 10:
        faults.append(f"{len(link_faults) - 10} more links are broken")

    # Walk each chain from its scan input
    chains = []
    visited = set()
    for bit in sorted(module.bits(scan_in), key=chain_index):
        chain = Chain(chain_index(bit))
        chains.append(chain)
        node = ("port", bit)
        try:
            while True:
                if node not in successor:
                    last = chain.elements[-1] if chain.elements else bit
                    raise ChainError(f"chain {chain.index} stops at {last} and does not reach {scan_out}[{chain.index}]")
                sink, inverted, _ = successor[node]
                chain.inverted ^= inverted
                if sink[0] == "port":
                    if sink[1] != f"{scan_out}[{chain.index}]":
                        raise ChainError(f"chain {chain.index} ends at {sink[1]}, not at {scan_out}[{chain.index}]")
                    chain.complete = True
                    break
                if sink in visited:
                    raise ChainError(f"chain {chain.index} runs into {sink[1]} a second time")
                visited.add(sink)
                if sink[0] == "flop":
                    name = sink[1]
                    chain.elements.append(name)
                    chain.length += 1
                    chain.domains.add(level.clock_of(level.input_bit(name, "CLK"), name))
                    node = sink
                    continue
                _, name, _, segment_index = sink
                inner = level.blocks[level.instances[name][0]].chain(segment_index)
                chain.elements.append(f"{name}[{segment_index}]")
                chain.length += inner.length
                chain.inverted ^= inner.inverted
                for domain in inner.domains:
                    clock_bits = level.instances[name][1].get(domain.lstrip("~"), [])
                    if len(clock_bits) != 1:
                        raise ChainError(f"clock pin {domain} of {name} is not connected")
                    outer = level.clock_of(clock_bits[0], f"{name}/{domain}")
                    chain.domains.add(outer if not domain.startswith("~") else "~" + outer.lstrip("~"))
                node = ("segment", name, segment_index)
        except ChainError as error:
            faults.append(str(error))

    # Coverage, clocks and length
    stray = [name for name in flops if ("flop", name) not in visited]
    for name in stray[:10]:
        faults.append(f"flop {name} is on no chain")
    if len(stray) > 10:
        faults.append(f"{len(stray) - 10} more flops are on no chain")
    for name, index in segments:
        if ("segment", name, scan_in, index) not in visited:
            faults.append(f"chain {index} of {name} is on no chain")
    for chain in chains:
        if chain.complete and chain.length == 0:
            faults.append(f"chain {chain.index} holds no flop")
        if len(chain.domains) > 1:
            faults.append(f"chain {chain.index} runs on {len(chain.domains)} clocks: {', '.join(sorted(chain.domains))}")
        if chain.length > max_length:
            faults.append(f"chain {chain.index} holds {chain.length} flops, more than {max_length}")
        if chain.elements and not_last and fnmatch.fnmatchcase(chain.elements[-1], not_last):
            faults.append(f"chain {chain.index} ends on {chain.elements[-1]}")
    return chains, faults


class Block:
    def __init__(self, level, chains):
        self.module = level.module
        self.chains = chains

    def chain(self, index):
        for chain in self.chains:
            if chain.index == index:
                return chain
        raise ChainError(f"{self.module.name} has no chain {index}")


def report(level, chains, path):
    lines = [f"{'Chain':>5}  {'Flops':>5}  {'Output':<9}  {'Clock':<10}  {'First':<40}  Last"]
    for chain in chains:
        first = chain.elements[0] if chain.elements else "-"
        last = chain.elements[-1] if chain.elements else "-"
        output = ("inverted" if chain.inverted else "true") if chain.complete else "broken"
        lines.append(f"{chain.index:>5}  {chain.length:>5}  {output:<9}  "
                     f"{','.join(sorted(chain.domains)):<10}  {first:<40}  {last}")
    with open(path, "w") as out:
        out.write(f"{level.module.name}\n" + "\n".join(lines) + "\n")
    return lines


def summarize(level, chains, faults, work):
    name = level.module.name
    for line in report(level, chains, os.path.join(work, f"{name}.chains.rpt")):
        print(f"{name}: {line}")
    by_clock = {}
    for chain in chains:
        for domain in chain.domains:
            by_clock[domain] = by_clock.get(domain, 0) + chain.length
    clocks = ", ".join(f"{count} on {domain}" for domain, count in sorted(by_clock.items()))
    print(f"{name}: {len(chains)} chains, {sum(chain.length for chain in chains)} flops on them ({clocks})")
    for fault in faults:
        print(f"scan_shift: {fault}")
    # A fault that leaves every chain whole, such as a long chain, still lets
    # the shift run, so that its result is known too.
    if not all(chain.complete for chain in chains):
        raise ChainError(f"{plural(len(faults), 'fault')} in the chains of {name}, not every chain is whole")
    return [f"{name}: {fault}" for fault in faults]


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

BENCH = """\
// ============================================================================
// scan_shift_tb.sv : shift through every chain of {module}
// ============================================================================

// Generated by scripts/scan_shift.py from the chains traced in the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS        = {chains};
  localparam int RANDOM_CYCLES = {random_cycles};
  localparam int CYCLES        = {cycles};
  localparam int NOISE_W       = {noise_width};

  // Traced length and output polarity
  int length [CHAINS];
  bit inverted [CHAINS];

  initial begin
{chain_table}
  end

  // Ports
  logic clock = 1'b0;
{declarations}

  {module} dut (
{connections}
  );

  always #{half_period} clock = ~clock;

  // Pattern source
  logic [63:0] state = 64'h{seed:016x};

  function automatic logic [63:0] step(input logic [63:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  logic [NOISE_W-1:0] noise;
  logic [CHAINS-1:0] sent [CYCLES];
  int checked = 0;
  int mismatches = 0;

  // Random functional inputs, then a random pattern followed by a walking one
  task automatic drive(input int cycle);
    for (int i = 0; i < NOISE_W; i += 64) begin
      state = step(state);
      noise[i +: 64] = state;
    end
{noise}
    state = step(state);
    if (cycle < RANDOM_CYCLES) begin
      {scan_in} = state[CHAINS-1:0];
    end else begin
      {scan_in} = (cycle == RANDOM_CYCLES) ? '1 : '0;
    end
    sent[cycle] = {scan_in};
  endtask

  // Shift and compare
  initial begin
{holds}
    drive(0);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[cycle - length[chain]][chain] ^ inverted[chain];
          checked++;
          if ({scan_out}[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 20) begin
              $error("chain %0d cycle %0d: {scan_out} %b, expected %b", chain, cycle, {scan_out}[chain], expected);
            end
          end
        end
      end

      // Every output must be 0 with {scan_enable} low. No clock edge falls in
      // this window, so the chains keep their state.
      {scan_enable} = 1'b0;
      #{gate_window};
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked++;
          if ({scan_out}[chain] !== 1'b0) begin
            mismatches++;
            if (mismatches <= 20) begin
              $error("chain %0d cycle %0d with {scan_enable} low: {scan_out} %b, expected 0", chain, cycle, {scan_out}[chain]);
            end
          end
        end
      end
      {scan_enable} = 1'b1;

      if (cycle < CYCLES) begin
        drive(cycle);
      end
    end

    $display("scan shift: %0d bits checked, %0d mismatches", checked, mismatches);
    $finish;
  end

endmodule
"""


def write_testbench(path, module, chains, clocks, holds, scan_in, scan_out, scan_enable, period_ns, random_cycles,
                    seed):
    cycles = random_cycles + max(chain.length for chain in chains) + 8

    # Every other input takes its own slice of the noise word
    noise = []
    offset = 0
    for port in module.port_order:
        direction, indices = module.ports[port]
        if direction != "input" or port in clocks or port in holds or port == scan_in:
            continue
        width = len(indices) if indices else 1
        noise.append(f"    {port} = noise[{offset + width - 1}:{offset}];")
        offset += width

    declarations = []
    for port in module.port_order:
        indices = module.ports[port][1]
        if port not in clocks:
            declarations.append(f"  logic {f'[{indices[0]}:{indices[-1]}] ' if indices else ''}{port};")

    chain_table = []
    for chain in chains:
        chain_table.append(f"    length[{chain.index}] = {chain.length};")
        chain_table.append(f"    inverted[{chain.index}] = 1'b{chain.inverted};")

    text = BENCH.format(
        module=module.name,
        chains=len(module.bits(scan_in)),
        random_cycles=random_cycles,
        cycles=cycles,
        noise_width=max(64, (offset + 63) // 64 * 64),
        chain_table="\n".join(chain_table),
        declarations="\n".join(declarations),
        connections=",\n".join(f"    .{port}({'clock' if port in clocks else port})" for port in module.port_order),
        half_period=f"{period_ns / 2:g}",
        seed=seed,
        noise="\n".join(noise),
        scan_in=scan_in,
        scan_out=scan_out,
        scan_enable=scan_enable,
        gate_window=f"{period_ns / 10:g}",
        holds="\n".join(f"    {port} = 1'b{value};" for port, value in holds.items()),
    )
    with open(path, "w") as out:
        out.write(text)

    expected_checks = 2 * sum(cycles - chain.length + 1 for chain in chains)
    return cycles, expected_checks


def write_wrappers(path, used, masters, defined):
    """Modules for cells of other threshold voltages, each around its RVT model."""
    text = [
        "// ============================================================================",
        f"// {os.path.basename(path)} : threshold voltage variants of the kit's cell models",
        "// ============================================================================",
        "",
        "// Generated by scripts/scan_shift.py. The cells share their function with",
        "// the RVT model, which the kit gives alone.",
        "`timescale 1ns/1ps",
    ]
    for master in sorted(used):
        if master in defined:
            continue
        twin = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if twin == master or twin not in masters:
            raise ChainError(f"no simulation model of cell {master}")
        ports, order = masters[twin]
        text.append("")
        text.append(f"module {master} ({', '.join(order)});")
        for port in order:
            direction, indices = ports[port]
            range_text = f" [{indices[0]}:{indices[-1]}]" if indices else ""
            text.append(f"  {direction}{range_text} {port};")
        connections = ", ".join(f".{port}({port})" for port in order)
        text.append(f"  {twin} rvt ({connections});")
        text.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(text) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("--netlist", required=True, help="gate-level netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="hardened block instantiated by the level, with its own netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, in compile order")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held in shift mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en", help="held input that gates every scan output")
    parser.add_argument("--max-length", type=int, required=True, help="flops allowed on one chain")
    parser.add_argument("--not-last", help="instance pattern that must not end a chain")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--random-cycles", type=int, default=0,
                        help="cycles of random pattern, twice the longest chain when 0")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x9E3779B97F4A7C15)
    parser.add_argument("--work", required=True, help="folder for the testbench and logs")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top} and {files} in place of the top module and file list")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)

    try:
        masters = model_ports(args.models)

        # Hardened blocks first, each traced on its own
        trace_faults = []
        blocks = {}
        block_files = []
        for item in args.block:
            name, path = item.split("=")
            modules = Parser(path).modules()
            if name not in modules:
                raise ChainError(f"{path} holds no module {name}")
            level = Level(modules[name], masters, {})
            block_holds = {port: value for port, value in holds.items() if port in level.module.ports}
            chains, faults = trace_chains(level, block_holds, args.scan_in, args.scan_out, args.max_length,
                                          args.not_last)
            trace_faults += summarize(level, chains, faults, args.work)
            blocks[name] = Block(level, chains)
            block_files.append(path)

        # The level
        modules = Parser(args.netlist).modules()
        if args.top not in modules:
            raise ChainError(f"{args.netlist} holds no module {args.top}")
        level = Level(modules[args.top], masters, blocks)
        for port in holds:
            if port not in level.module.ports:
                raise ChainError(f"{args.top} has no port {port} to hold")
        if holds.get(args.scan_enable) != 1:
            raise ChainError(f"{args.scan_enable} is not held at 1")
        chains, faults = trace_chains(level, holds, args.scan_in, args.scan_out, args.max_length, args.not_last)
        trace_faults += summarize(level, chains, faults, args.work)
        print(f"{args.top}: traced in {time.time() - started:.1f} s")
    except ChainError as error:
        print(f"scan_shift: FAIL ({error})")
        return 1

    # Testbench and file list
    clocks = set()
    for chain in chains:
        clocks |= {domain.lstrip("~") for domain in chain.domains}
    random_cycles = args.random_cycles or 2 * max(chain.length for chain in chains)
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    cycles, expected_checks = write_testbench(bench, level.module, chains, clocks, holds, args.scan_in,
                                              args.scan_out, args.scan_enable, args.period_ns, random_cycles,
                                              args.seed)

    used = set()
    for module in [level.module] + [block.module for block in blocks.values()]:
        used |= {master for _, master, _ in module.instances if master != "assign"}
    used -= set(blocks)
    wrappers = os.path.join(args.work, "cell_variants.v")
    try:
        write_wrappers(wrappers, used, masters, set(masters))
    except ChainError as error:
        print(f"scan_shift: FAIL ({error})")
        return 1

    files = os.path.join(args.work, "scan_shift.f")
    with open(files, "w") as out:
        for path in args.models + [wrappers] + block_files + [args.netlist, bench]:
            out.write(os.path.abspath(path) + "\n")

    # Simulation
    command = args.simulate.replace("{top}", "scan_shift_tb").replace("{files}", files)
    if not command.strip():
        print("scan_shift: FAIL (no simulator command)")
        return 1
    log_path = os.path.join(args.work, "scan_shift.log")
    print(f"scan_shift: {cycles} cycles at {args.period_ns:g} ns, {expected_checks} bits to check")
    simulated = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        print(f"scan_shift: FAIL (simulation ran past {args.timeout} s, see {log_path})")
        return 1
    except OSError as error:
        print(f"scan_shift: FAIL (simulator did not start: {error})")
        return 1
    log_text = open(log_path).read()
    summary = re.findall(r"^scan shift: (\d+) bits checked, (\d+) mismatches$", log_text, re.M)
    for line in [line for line in log_text.splitlines() if re.search(r"chain \d+ (cycle \d+|with )", line)][:10]:
        print(line)
    print(f"scan_shift: simulated in {time.time() - simulated:.1f} s, {time.time() - started:.1f} s in all")
    if len(summary) != 1:
        print(f"scan_shift: FAIL (simulator exit {status} with no summary line, see {log_path})")
        return 1
    checked, mismatches = (int(value) for value in summary[0])
    if mismatches != 0 or checked != expected_checks:
        print(f"scan_shift: FAIL ({checked} of {expected_checks} bits checked, {mismatches} mismatches)")
        if trace_faults:
            print(f"scan_shift: and {plural(len(trace_faults), 'fault')} in the chains")
        return 1
    if status != 0:
        print(f"scan_shift: FAIL (simulator exit {status}, see {log_path})")
        return 1
    if trace_faults:
        print(f"scan_shift: FAIL (shift passed, {checked} bits checked, but {plural(len(trace_faults), 'fault')} in the chains)")
        return 1
    print(f"scan_shift: PASS ({len(chains)} chains, {checked} bits checked, no mismatch)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
