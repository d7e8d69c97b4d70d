#!/usr/bin/env python3
"""Scan chains of a stitched netlist: trace, shift testbench, cell stubs and a broken copy."""

import argparse
import gzip
import json
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class ParseError(Exception):
    pass


# Netlist

class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.wires = set()

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(kind), match.start()))
        position = match.end()
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = value[1] if value[0] in "sS" else value[0]
    digits = value[2:] if value[0] in "sS" else value[1:]
    digits = digits.replace("_", "")
    if base in "bB":
        binary = digits
    elif base in "hH":
        binary = "".join(format(int(digit, 16), "04b") for digit in digits)
    elif base in "oO":
        binary = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        binary = format(int(digits), "b")
    binary = binary.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in binary]


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None, len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise ParseError("unexpected end of netlist")
        if expected is not None and token[1] != expected:
            raise ParseError(f"expected {expected!r}, found {token[1]!r} at offset {token[2]}")
        self.index += 1
        return token

    def identifier(self):
        kind, value, offset = self.take()
        if kind not in ("name", "escaped"):
            raise ParseError(f"expected a name, found {value!r} at offset {offset}")
        return value

    def integer(self):
        kind, value, offset = self.take()
        if kind != "number" or "'" in value:
            raise ParseError(f"expected an index, found {value!r} at offset {offset}")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value, offset = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                raise ParseError(f"unsized constant {value} at offset {offset}")
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        first = self.integer()
        if self.peek()[1] == ":":
            self.take()
            last = self.integer()
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def statement_end(self):
        while self.take()[1] != ";":
            pass

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                value = self.take()[1]
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value, offset = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.identifier()
                    if span is not None:
                        module.ranges[name] = span
                    if value == "wire":
                        module.wires.add(name)
                    else:
                        module.directions[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ParseError(f"assign of unequal widths at offset {offset}")
                module.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                cell = self.take()[1]
                if self.peek()[1] == "#":
                    raise ParseError(f"parameters on instance of {cell} at offset {offset}")
                instance = Instance(cell, self.identifier(), offset)
                self.take("(")
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                instance.end = self.take(";")[2] + 1
                module.instances.append(instance)
            else:
                raise ParseError(f"unexpected {value!r} at offset {offset}")

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            module = self.module()
            found[module.name] = module
        return found


def read_netlist(path, top=None):
    with open(path) as handle:
        text = handle.read()
    modules = Parser(text).modules()
    if top is None:
        if len(modules) != 1:
            raise ParseError(f"{path} holds {len(modules)} modules, name the top")
        top = next(iter(modules))
    if top not in modules:
        raise ParseError(f"{path} has no module {top}")
    return text, modules[top]


# Cell library

class Expression:
    """Liberty Boolean function, evaluated on a dictionary of pin values."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ParseError(f"cannot read function {text!r}")

    def next(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.next() in ("+", "|"):
            self.position += 1
            terms.append(self.parse_xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.next() == "^":
            self.position += 1
            terms.append(self.parse_and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_not()]
        while self.next() is not None and self.next() not in ("+", "|", "^", ")"):
            if self.next() in ("*", "&"):
                self.position += 1
            terms.append(self.parse_not())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_not(self):
        if self.next() == "!":
            self.position += 1
            node = ("not", [self.parse_not()])
        elif self.next() == "(":
            self.position += 1
            node = self.parse_or()
            if self.next() != ")":
                raise ParseError("unbalanced parentheses in a function")
            self.position += 1
        else:
            token = self.next()
            if token is None:
                raise ParseError("function ends early")
            self.position += 1
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while self.next() == "'":
            self.position += 1
            node = ("not", [node])
        return node

    def names(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1]))

    def value(self, values, node=None):
        node = self.tree if node is None else node
        kind, argument = node
        if kind == "const":
            return argument
        if kind == "pin":
            return values[argument]
        results = [self.value(values, child) for child in argument]
        if kind == "not":
            return 1 - results[0]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def pass_polarity(self):
        """For a buffer or an inverter, its input pin and 0 or 1 inversions, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in self.functions or self.state:
            return None
        function = self.functions[outputs[0]]
        if function.names() != {inputs[0]}:
            return None
        low, high = (function.value({inputs[0]: level}) for level in (0, 1))
        if low == high:
            return None
        return inputs[0], low

    def scan_polarity(self):
        """For a scan flop, 0 or 1 inversions from SI to its output with SE high, else None."""
        if self.state is None or "SI" not in self.directions or "SE" not in self.directions:
            return None
        outputs = self.outputs()
        if len(outputs) != 1 or outputs[0] not in self.functions:
            return None
        stored = set()
        for data in (0, 1):
            for level in (0, 1):
                values = {pin: 0 for pin in self.inputs()}
                values.update({"SE": 1, "SI": level, "D": data})
                state = self.next_state.value(values)
                values.update({self.state[0]: state, self.state[1]: 1 - state})
                stored.add((level, self.functions[outputs[0]].value(values)))
        if stored == {(0, 0), (1, 1)}:
            return 0
        if stored == {(0, 1), (1, 0)}:
            return 1
        return None


LIBERTY_LINE = re.compile(r'^\s*(cell|pin|direction|function|ff|next_state)\s*([(:])\s*(.*?)\s*\)?\s*;?\s*\{?\s*$')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = LIBERTY_LINE.match(line)
                if not match:
                    continue
                key, value = match.group(1), match.group(3).strip().strip('"')
                if key == "cell":
                    cell = cells.setdefault(value, Cell(value))
                    pin = None
                elif cell is None:
                    continue
                elif key == "pin":
                    pin = value
                elif key == "ff":
                    cell.state = [name.strip() for name in value.split(",")]
                elif key == "next_state":
                    cell.next_state = Expression(value)
                elif key == "direction" and pin is not None:
                    cell.directions[pin] = value
                elif key == "function" and pin is not None:
                    cell.functions[pin] = Expression(value)
    for cell in cells.values():
        cell.pass_through = cell.pass_polarity()
        cell.scan_through = cell.scan_polarity()
    return cells


# Trace

class Design:
    def __init__(self, module, cells, blocks, scan_out="scan_out"):
        self.module = module
        self.scan_out = scan_out
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        for left, right in module.assigns:
            self.aliases.setdefault(right, []).append(left)
            self.drivers[left] = ("assign", right)
        for instance in module.instances:
            direction = self.pin_direction(instance)
            for pin, nets in instance.pins.items():
                for bit, net in enumerate(nets):
                    pin_bit = self.pin_bit(instance, pin, bit, len(nets))
                    if direction(pin_bit) == "output":
                        self.drivers[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))

    def pin_bit(self, instance, pin, bit, width):
        if width == 1 and instance.cell not in self.blocks:
            return pin
        block = self.blocks.get(instance.cell)
        if block and pin in block["ranges"]:
            msb, lsb = block["ranges"][pin]
            step = -1 if msb >= lsb else 1
            return f"{pin}[{msb + step * bit}]"
        return f"{pin}[{width - 1 - bit}]" if width > 1 else pin

    def pin_direction(self, instance):
        cell = self.cells.get(instance.cell)
        block = self.blocks.get(instance.cell)
        def direction(pin_bit):
            if cell is not None:
                return cell.directions.get(pin_bit, "unknown")
            if block is not None:
                return block["directions"].get(pin_bit.split("[")[0], "unknown")
            return "unknown"
        return direction

    def scan_flop(self, instance):
        cell = self.cells.get(instance.cell)
        return cell.scan_through if cell is not None else None

    def follow(self, net):
        """Scan pins reached from a net through buffers and inverters: (kind, instance, pin, inversions, cells)."""
        found = []
        seen = set()
        pending = [(net, 0, 0)]
        while pending:
            current, inversions, cells = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for alias in self.aliases.get(current, []):
                pending.append((alias, inversions, cells))
            if current.split("[")[0] == self.scan_out and self.module.directions.get(self.scan_out) == "output":
                found.append(("port", None, current, inversions, cells))
            for instance, pin in self.loads.get(current, []):
                cell = self.cells.get(instance.cell)
                if pin == "SI" and self.scan_flop(instance) is not None:
                    found.append(("flop", instance, pin, inversions, cells))
                elif instance.cell in self.blocks:
                    found.append(("block", instance, pin, inversions, cells))
                elif cell is not None and cell.pass_through is not None and cell.pass_through[0] == pin:
                    output = cell.outputs()[0]
                    nets = instance.pins.get(output, [])
                    if nets:
                        pending.append((nets[0], inversions + cell.pass_through[1], cells + 1))
        return found

    def clock_of(self, instance, pin="CLK"):
        net = (instance.pins.get(pin) or [None])[0]
        for _ in range(1000):
            if net is None:
                return None
            if self.module.directions.get(net.split("[")[0]) == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            source = driver[0]
            cell = self.cells.get(source.cell)
            if cell is None:
                return None
            if cell.pass_through is not None:
                net = (source.pins.get(cell.pass_through[0]) or [None])[0]
            elif "CLK" in cell.directions and cell.directions["CLK"] == "input":
                net = (source.pins.get("CLK") or [None])[0]
            else:
                return None
        return None


def port_index(port_bit):
    match = re.match(r"^(\S+)\[(\d+)\]$", port_bit)
    return (match.group(1), int(match.group(2))) if match else (port_bit, None)


def trace(args):
    cells = read_liberty(args.liberty)
    blocks = {}
    for entry in args.block or []:
        name, path = entry.split("=", 1)
        with open(path) as handle:
            blocks[name] = json.load(handle)
    _, module = read_netlist(args.netlist, args.top)
    design = Design(module, cells, blocks, args.scan_out)
    problems = []

    scan_flops = [instance for instance in module.instances if design.scan_flop(instance) is not None]
    placed = {}
    chains = []
    inputs = module.bits(args.scan_in)
    for start in reversed(inputs):
        _, chain_index = port_index(start)
        chain = {"index": chain_index, "scan_in": start, "scan_out": None, "length": 0,
                 "flops": 0, "inverters": 0, "buffers": 0, "parity": 0, "clocks": [], "blocks": [],
                 "first": None, "last": None}
        net = start
        while True:
            found = design.follow(net)
            targets = [item for item in found if item[0] != "block" or item[2].startswith(args.scan_in + "[")]
            if len(targets) != 1:
                where = chain["last"] or start
                names = ", ".join(item[2] if item[0] == "port" else f"{item[1].name}/{item[2]}" for item in targets)
                problems.append(f"chain {chain_index}: {len(targets)} scan pins follow {where}"
                                + (f" ({names})" if names else ""))
                chain = None
                break
            kind, instance, pin, inversions, buffer_cells = targets[0]
            chain["inverters"] += inversions
            chain["buffers"] += buffer_cells - inversions
            chain["parity"] ^= inversions % 2
            if kind == "port":
                chain["scan_out"] = pin
                break
            if kind == "block":
                block_chain = next((item for item in blocks[instance.cell]["chains"] if item["scan_in"] == pin), None)
                if block_chain is None:
                    problems.append(f"chain {chain_index}: {instance.name}/{pin} starts no chain of {instance.cell}")
                    chain = None
                    break
                chain["length"] += block_chain["length"]
                chain["parity"] ^= block_chain["parity"]
                chain["blocks"].append({"instance": instance.name, "chain": block_chain["index"],
                                        "length": block_chain["length"]})
                for block_clock in block_chain["clocks"]:
                    clock = design.clock_of(instance, block_clock)
                    if clock not in chain["clocks"]:
                        chain["clocks"].append(clock)
                chain["last"] = f"{instance.name}/{block_chain['scan_out']}"
                name, bit = port_index(block_chain["scan_out"])
                nets = instance.pins.get(name, [])
                msb, lsb = blocks[instance.cell]["ranges"].get(name, (len(nets) - 1, 0))
                offset = (msb - bit) if msb >= lsb else (bit - msb)
                net = nets[offset] if 0 <= offset < len(nets) else None
                if net is None:
                    problems.append(f"chain {chain_index}: {instance.name}/{block_chain['scan_out']} is unconnected")
                    chain = None
                    break
                continue
            if instance.name in placed:
                problems.append(f"chain {chain_index}: {instance.name} is already on chain {placed[instance.name]}")
                chain = None
                break
            placed[instance.name] = chain_index
            chain["length"] += 1
            chain["flops"] += 1
            chain["parity"] ^= design.scan_flop(instance)
            chain["first"] = chain["first"] or instance.name
            chain["last"] = instance.name
            clock = design.clock_of(instance)
            if clock not in chain["clocks"]:
                chain["clocks"].append(clock)
            output = design.cells[instance.cell].outputs()[0]
            net = (instance.pins.get(output) or [None])[0]
            if net is None:
                problems.append(f"chain {chain_index}: the output of {instance.name} is unconnected")
                chain = None
                break
        if chain is None:
            continue
        if port_index(chain["scan_out"])[1] != chain_index:
            problems.append(f"chain {chain_index}: ends at {chain['scan_out']}")
        if len(chain["clocks"]) > 1:
            problems.append(f"chain {chain_index}: flops on {len(chain['clocks'])} clocks ({', '.join(map(str, chain['clocks']))})")
        chains.append(chain)

    stray = [instance.name for instance in scan_flops if instance.name not in placed]
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain, such as {', '.join(stray[:5])}")

    result = {
        "design": module.name,
        "netlist": args.netlist,
        "scan_flops": len(scan_flops),
        "chains": chains,
        "directions": {port: direction for port, direction in module.directions.items()},
        "ranges": {port: list(span) for port, span in module.ranges.items() if port in module.directions},
        "problems": problems,
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    for chain in chains:
        inside = sum(block["length"] for block in chain["blocks"])
        print(f"chain {chain['index']:2d}: {chain['length']:4d} flops ({chain['flops']} here, {inside} in blocks), "
              f"{chain['inverters']} inverters, {chain['buffers']} buffers, "
              f"{'inverted' if chain['parity'] else 'not inverted'}, clock {','.join(map(str, chain['clocks'])) or '-'}")
    print(f"{len(scan_flops)} scan flops, {len(chains)} chains")
    for problem in problems:
        print(f"TRACE ERROR {problem}")
    return 1 if problems else 0


# Testbench

def bench(args):
    with open(args.chains) as handle:
        traced = json.load(handle)
    if traced["problems"]:
        print("bench: the trace found problems, see", args.chains)
        return 1
    chains = sorted(traced["chains"], key=lambda chain: chain["index"])
    directions = traced["directions"]
    ranges = traced["ranges"]
    holds = dict(entry.split("=", 1) for entry in args.hold or [])
    clocks = sorted({clock for chain in chains for clock in chain["clocks"] if clock in directions} | set(args.clock or []))
    longest = max(chain["length"] for chain in chains)
    segment = longest + 8
    pattern_bits = 4 * segment
    cycles = pattern_bits + longest

    def width(port):
        if port not in ranges:
            return ""
        msb, lsb = ranges[port]
        return f"[{msb}:{lsb}] "

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        "// Scan shift testbench, written by scripts/scan_shift.py from the traced chains",
        "",
        "`timescale 1ns/1ps",
        "",
        f"module {args.name};",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int SEGMENT = {segment};",
        f"  localparam int PATTERN_BITS = {pattern_bits};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int PORT [CHAINS] = {array(port_index(chain['scan_in'])[1] for chain in chains)};",
        f"  localparam int LENGTH [CHAINS] = {array(chain['length'] for chain in chains)};",
        f"  localparam bit INVERTED [CHAINS] = {array(chain['parity'] for chain in chains)};",
        "",
    ]
    for port in sorted(directions):
        lines.append(f"  logic {width(port)}{port};")
    lines += [
        "",
        "  bit pattern [CHAINS][PATTERN_BITS];",
        "  logic captured [CHAINS][CYCLES];",
        "  int mismatches [CHAINS];",
        "  int first_mismatch [CHAINS];",
        "  int failed_chains;",
        "",
        f"  {traced['design']} dut (",
    ]
    lines.append(",\n".join(f"    .{port}({port})" for port in sorted(directions)))
    lines += [
        "  );",
        "",
        "  // Patterns: alternating bits, a walking one, a walking zero and pseudo-random bits",
        "  function automatic void make_patterns();",
        "    int unsigned state;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);",
        "      for (int index = 0; index < PATTERN_BITS; index++) begin",
        "        case (index / SEGMENT)",
        "          0: pattern[chain][index] = bit'((index + chain) % 2);",
        "          1: pattern[chain][index] = (index == SEGMENT + chain % 8);",
        "          2: pattern[chain][index] = (index != 2 * SEGMENT + chain % 8);",
        "          default: begin",
        "            state ^= state << 13;",
        "            state ^= state >> 17;",
        "            state ^= state << 5;",
        "            pattern[chain][index] = state[7];",
        "          end",
        "        endcase",
        "      end",
        "    end",
        "  endfunction",
        "",
        "  // Delay at which a chain's output matches its input, or -1",
        "  function automatic int matching_delay(int chain, bit inverted);",
        "    int errors;",
        "    int compared;",
        "    for (int delay = 0; delay + 1 < CYCLES; delay++) begin",
        "      errors = 0;",
        "      compared = 0;",
        "      for (int index = 0; index < PATTERN_BITS && index + delay - 1 < CYCLES; index++) begin",
        "        if (index + delay >= 1) begin",
        "          compared++;",
        "          if (captured[chain][index + delay - 1] !== (pattern[chain][index] ^ inverted)) begin",
        "            errors++;",
        "          end",
        "        end",
        "      end",
        "      if (errors == 0 && compared >= 3 * SEGMENT) begin",
        "        return delay;",
        "      end",
        "    end",
        "    return -1;",
        "  endfunction",
        "",
    ]
    for port in sorted(directions):
        if directions[port] != "input" or port in clocks:
            continue
        if port == args.scan_in:
            lines.append(f"  initial {port} = '0;")
        elif port == args.scan_enable:
            lines.append(f"  initial {port} = 1'b1;")
        elif port in holds:
            lines.append(f"  initial {port} = {holds[port]};")
        else:
            lines.append(f"  initial {port} = '0;")
    lines.append("")
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
    lines.append(f"  always #{args.half_period} {{{', '.join(clocks)}}} = ~{{{', '.join(clocks)}}};" if len(clocks) > 1
                 else f"  always #{args.half_period} {clocks[0]} = ~{clocks[0]};")
    first_clock = clocks[0]
    lines += [
        "",
        "  initial begin",
        "    int index;",
        "    int straight;",
        "    int inverted;",
        "",
        "    make_patterns();",
        "    foreach (mismatches[chain]) begin",
        "      mismatches[chain] = 0;",
        "      first_mismatch[chain] = -1;",
        "    end",
        "",
        "    // Shift: drive a bit ahead of each rising edge and read the outputs after it",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        f"        {args.scan_in}[PORT[chain]] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;",
        "      end",
        f"      @(posedge {first_clock});",
        f"      @(negedge {first_clock});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        index = cycle + 1 - LENGTH[chain];",
        f"        captured[chain][cycle] = {args.scan_out}[PORT[chain]];",
        "        if (index >= 0 && index < PATTERN_BITS) begin",
        f"          if ({args.scan_out}[PORT[chain]] !== (pattern[chain][index] ^ INVERTED[chain])) begin",
        "            if (mismatches[chain] == 0) begin",
        "              first_mismatch[chain] = index;",
        "            end",
        "            mismatches[chain]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    // Report",
        "    failed_chains = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (mismatches[chain] == 0) begin",
        "        $display(\"chain %0d: %0d flops, %0s, %0d bits arrived after %0d clocks\", PORT[chain], LENGTH[chain],",
        "                 INVERTED[chain] ? \"inverted\" : \"not inverted\", PATTERN_BITS, LENGTH[chain]);",
        "      end",
        "      else begin",
        "        straight = matching_delay(chain, 1'b0);",
        "        inverted = matching_delay(chain, 1'b1);",
        "        failed_chains++;",
        "        $display(\"chain %0d: %0d flops, %0s, %0d of %0d bits wrong, the first at bit %0d\", PORT[chain],",
        "                 LENGTH[chain], INVERTED[chain] ? \"inverted\" : \"not inverted\", mismatches[chain],",
        "                 PATTERN_BITS, first_mismatch[chain]);",
        "        if (straight >= 0) begin",
        "          $display(\"chain %0d: the pattern arrives after %0d clocks, not inverted\", PORT[chain], straight);",
        "        end",
        "        else if (inverted >= 0) begin",
        "          $display(\"chain %0d: the pattern arrives after %0d clocks, inverted\", PORT[chain], inverted);",
        "        end",
        "        else begin",
        "          $display(\"chain %0d: the pattern arrives at no single delay\", PORT[chain]);",
        "        end",
        "      end",
        "    end",
        "    if (failed_chains == 0) begin",
        "      $display(\"SCAN PASS %0d chains, %0d clocks\", CHAINS, CYCLES);",
        "    end",
        "    else begin",
        "      $display(\"SCAN FAIL %0d of %0d chains\", failed_chains, CHAINS);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"bench: {len(chains)} chains, longest {longest} flops, {pattern_bits} pattern bits, {cycles} clocks")
    return 0


# Cell stubs

MODULE_HEADER = re.compile(r"^\s*module\s+(\S+?)\s*(\(|;)", re.MULTILINE)


def model_ports(text, name):
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.DOTALL)
    if not match:
        return []
    header, body = match.groups()
    ports = []
    direction = None
    for part in header.split(","):
        words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", re.sub(r"\[[^\]]*\]", "", part))
        if words and words[0] in ("input", "output", "inout"):
            direction = words[0]
        if words:
            ports.append([direction, words[-1]])
    declared = {}
    for kind, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
        for port in re.sub(r"\[[^\]]*\]", "", names).replace("wire", "").replace("logic", "").split(","):
            declared[port.strip()] = kind
    for port in ports:
        port[0] = port[0] or declared.get(port[1])
    return [tuple(port) for port in ports] if all(port[0] for port in ports) else []


def stubs(args):
    defined = {}
    for path in args.models:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, _ in MODULE_HEADER.findall(text):
            defined.setdefault(name, text)
    used = {}
    for path in args.netlist:
        with open(path) as handle:
            text = handle.read()
        for module in Parser(text).modules().values():
            defined.setdefault(module.name, None)
            for instance in module.instances:
                connected = any(instance.pins.values())
                used[instance.cell] = used.get(instance.cell, False) or connected
    lines = ["// Cell stubs and flavour twins, written by scripts/scan_shift.py", ""]
    empty = 0
    twins = 0
    for cell in sorted(used):
        if cell in defined:
            continue
        if not used[cell]:
            lines += [f"module {cell};", "endmodule", ""]
            empty += 1
            continue
        twin = re.sub(r"_(L|SL|R)$", "_R", cell)
        if twin == cell or defined.get(twin) is None:
            print(f"stubs: no model of {cell}")
            return 1
        ports = model_ports(defined[twin], twin)
        if not ports:
            print(f"stubs: cannot read the ports of {twin}")
            return 1
        lines.append(f"module {cell} ({', '.join(port for _, port in ports)});")
        lines += [f"  {direction} {port};" for direction, port in ports]
        lines.append(f"  {twin} twin ({', '.join(f'.{port}({port})' for _, port in ports)});")
        lines += ["endmodule", ""]
        twins += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"stubs: {empty} cells without pins, {twins} flavour twins")
    return 0


# Broken copy

def break_chain(args):
    with open(args.chains) as handle:
        traced = json.load(handle)
    text, module = read_netlist(args.netlist, args.top)
    cells = read_liberty(args.liberty)
    design = Design(module, cells, {})
    by_name = {instance.name: instance for instance in module.instances}
    edits = []

    def chain_members(index):
        chain = next(chain for chain in traced["chains"] if chain["index"] == index)
        members = []
        net = chain["scan_in"]
        while True:
            found = [item for item in design.follow(net) if item[0] == "flop"]
            if not found:
                return members
            instance = found[0][1]
            members.append(instance)
            net = instance.pins[cells[instance.cell].outputs()[0]][0]

    def pin_text(net):
        return net + " " if net.startswith("\\") else net

    if args.skip is not None:
        members = chain_members(args.skip)
        middle = members[len(members) // 2]
        before = members[len(members) // 2 - 1]
        new_net = before.pins["SI"][0]
        edits.append((middle, "SI", new_net))
        print(f"break: chain {args.skip}, {middle.name} takes the scan input of {before.name}, "
              f"so the chain skips {before.name}")
    if args.hold is not None:
        members = chain_members(args.hold)
        middle = members[len(members) // 2]
        edits.append((middle, "SE", "1'b0"))
        print(f"break: chain {args.hold}, the scan enable of {middle.name} is tied low")

    pieces = []
    position = 0
    for instance, pin, net in sorted(edits, key=lambda edit: edit[0].start):
        statement = text[instance.start:instance.end]
        changed, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({pin_text(net)})", statement, count=1)
        if count != 1:
            print(f"break: {instance.name} has no pin {pin}")
            return 1
        pieces += [text[position:instance.start], changed]
        position = instance.end
    pieces.append(text[position:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    return 0


# Simulation copy

def simulation_copy(args):
    with open(args.netlist) as handle:
        text = handle.read()
    pieces = []
    position = 0
    renamed = 0
    for module in Parser(text).modules().values():
        taken = module.wires | set(module.directions) | {instance.name for instance in module.instances}
        for instance in module.instances:
            if instance.name not in module.wires and instance.name not in module.directions:
                continue
            new_name = instance.name + "_cell"
            while new_name in taken:
                new_name += "_cell"
            taken.add(new_name)
            statement = text[instance.start:instance.end]
            head = statement.index(instance.name, len(instance.cell))
            tail = head + len(instance.name)
            pieces += [text[position:instance.start], statement[:head], new_name,
                       " " if new_name.startswith("\\") else "", statement[tail:]]
            position = instance.end
            renamed += 1
    pieces.append(text[position:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"copy: {renamed} instances named as nets renamed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace", help="follow every chain from scan_in to scan_out")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--block", action="append", help="NAME=CHAINS.json of a block inside")
    command.add_argument("--scan-in", default="scan_in")
    command.add_argument("--scan-out", default="scan_out")
    command.add_argument("--out", required=True)
    command.set_defaults(run=trace)

    command = commands.add_parser("bench", help="write the shift testbench")
    command.add_argument("--chains", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--name", default="scan_shift_tb")
    command.add_argument("--clock", action="append")
    command.add_argument("--hold", action="append", help="PORT=VALUE for an input held during the shift")
    command.add_argument("--scan-in", default="scan_in")
    command.add_argument("--scan-out", default="scan_out")
    command.add_argument("--scan-enable", default="scan_en")
    command.add_argument("--half-period", default="5")
    command.set_defaults(run=bench)

    command = commands.add_parser("stubs", help="write empty cells and flavour twins that the models lack")
    command.add_argument("--netlist", nargs="+", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=stubs)

    command = commands.add_parser("copy", help="write a copy of the netlist that the simulator accepts")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=simulation_copy)

    command = commands.add_parser("break", help="write a copy of the netlist with a broken chain")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top")
    command.add_argument("--chains", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--skip", type=int, help="chain whose middle flop takes the scan input of the flop before")
    command.add_argument("--hold", type=int, help="chain whose middle flop gets its scan enable tied low")
    command.add_argument("--out", required=True)
    command.set_defaults(run=break_chain)

    args = parser.parse_args()
    try:
        return args.run(args)
    except ParseError as error:
        print(f"{args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
