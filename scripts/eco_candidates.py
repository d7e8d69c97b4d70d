#!/usr/bin/env python3
"""Nets of a netlist that can gate a register's next state into that of a reference netlist.

Both netlists are simulated with the same random values on the register
outputs and ports, which keep their names through synthesis and layout. For a
register whose next state differs, the new next state is either the old one
with some patterns cleared (new = old & gate) or set (new = old | force). The
script lists the nets, and pairs of nets joined by an OR or an AND, that give
such a gate or force on every pattern that matters. A candidate only guides
the edit: the equivalence check proves it.
"""

import argparse
import gzip
import random
import re
import sys

BLOCK = 64


def read_liberty(paths):
    """Output functions of every cell, and whether the cell stores."""
    cells = {}
    for path in paths:
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            depth = 1
            index = match.end()
            while depth:
                depth += {'{': 1, '}': -1}.get(text[index], 0)
                index += 1
            body = text[match.end():index]
            storing = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body):
                rest = body[pin.end():pin.end() + 3000]
                following = re.search(r'\bpin\s*\(', rest)
                rest = rest[:following.start()] if following else rest
                direction = re.search(r'direction\s*:\s*"?(\w+)', rest)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', rest)
                if direction and direction.group(1) == 'output':
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[match.group(1)] = (storing, outputs)
    return cells


def read_netlist(path):
    text = open(path).read()
    header = re.search(r'\bmodule\s+\w+\s*\((.*?)\);', text, re.S)
    body = text[header.end():]
    ports = set()
    for declaration in re.finditer(r'^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);', body, re.M):
        for name in declaration.group(5).split(','):
            name = name.strip()
            if declaration.group(2):
                low, high = sorted((int(declaration.group(3)), int(declaration.group(4))))
                ports.update(f'{name}[{bit}]' for bit in range(low, high + 1))
            else:
                ports.add(name)
    instances = {}
    for cell in re.finditer(r'^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', body, re.M | re.S):
        if cell.group(1) in ('input', 'output', 'wire', 'assign', 'module'):
            continue
        pins = {pin: clean(net) for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', cell.group(3))}
        instances[cell.group(2).lstrip('\\')] = (cell.group(1), pins)
    assigns = {clean(left): clean(right) for left, right in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+);', body, re.M)}
    return ports, instances, assigns


def clean(net):
    return net.strip().lstrip('\\').replace(' ', '')


class Simulation:
    """Bit-parallel values of every net, one bit a pattern."""

    def __init__(self, netlist, cells, sources, constants):
        self.ports, self.instances, self.assigns = read_netlist(netlist)
        self.cells = cells
        self.sources = sources
        self.values = {"1'b0": 0, "1'b1": sources.mask}
        self.values.update({name: sources.mask if value else 0 for name, value in constants.items()})
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            outputs = cells.get(master, (True, {}))[1]
            for pin, net in pins.items():
                if pin in outputs and net:
                    self.drivers[net] = (name, pin)
        self.functions = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            expression = self.cells[master][1][pin]
            expression = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
            expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
            self.functions[key] = eval('lambda v, mask: (' + expression + ') & mask')
        return self.functions[key]

    def net(self, net):
        stack = [net]
        while stack:
            name = stack[-1]
            if name in self.values:
                stack.pop()
                continue
            if name in self.assigns:
                source = self.assigns[name]
                if source in self.values:
                    self.values[name] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if name not in self.drivers:
                self.values[name] = self.sources.value(f'port {name}') if name in self.ports else 0
                stack.pop()
                continue
            instance, pin = self.drivers[name]
            master, pins = self.instances[instance]
            storing, outputs = self.cells.get(master, (True, {}))
            if storing or outputs.get(pin) is None:
                self.values[name] = self.sources.value(f'register {instance}/{pin}')
                stack.pop()
                continue
            missing = [net for other, net in pins.items() if other not in outputs and net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {other: self.values[net] for other, net in pins.items() if other not in outputs}
            self.values[name] = self.function(master, pin)(inputs, self.sources.mask)
            stack.pop()
        return self.values[net]


class Sources:
    """Random values, biased a block at a time towards 0 or 1 so that wide decodes are met.

    The bits of one bus share their bias, so that a bus is often all zeros or all ones.
    """

    def __init__(self, blocks, seed):
        self.random = random.Random(seed)
        self.blocks = blocks
        self.mask = (1 << (blocks * BLOCK)) - 1
        self.kinds = {}
        self.cache = {}

    def word(self, kind):
        word = self.random.getrandbits(BLOCK)
        for _ in range(5 if kind else 0):
            other = self.random.getrandbits(BLOCK)
            word = word & other if kind == 1 else word | other
        return word

    def value(self, key):
        if key not in self.cache:
            group = re.sub(r'\[\d+\]', '', key)
            if group not in self.kinds:
                self.kinds[group] = [self.random.choice((0, 0, 1, 2)) for _ in range(self.blocks)]
            value = 0
            for index, kind in enumerate(self.kinds[group]):
                value |= self.word(kind) << (index * BLOCK)
            self.cache[key] = value
        return self.cache[key]


def covers(value, ones, zeros):
    return value & ones == ones and value & zeros == 0


def candidates(values, ones, zeros, mask, limit):
    """Nets, complements and OR or AND pairs that are 1 on ones and 0 on zeros."""
    literals = []
    seen = set()
    # A net comes before a complement of the same value, which would need an inverter.
    for inverted in (False, True):
        for name, value in values.items():
            text, signal = (f'~{name}', ~value & mask) if inverted else (name, value)
            if signal not in seen and signal not in (0, mask):
                seen.add(signal)
                literals.append((text, signal))
    found = [text for text, signal in literals if covers(signal, ones, zeros)]
    # An OR needs each side free of zeros, an AND each side over all ones.
    for joiner, keep in (('|', lambda signal: signal & zeros == 0), ('&', lambda signal: signal & ones == ones)):
        kept = [literal for literal in literals if keep(literal[1])]
        kept.sort(key=lambda literal: -bin(literal[1] & (ones if joiner == '|' else zeros)).count('1'))
        for index, (first, a) in enumerate(kept[:2000]):
            for second, b in kept[index + 1:2000]:
                if covers(a | b if joiner == '|' else a & b, ones, zeros):
                    found.append(f'{first} {joiner} {second}')
                    if len(found) >= limit:
                        return found
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--netlist', required=True, help='the netlist to edit')
    parser.add_argument('--reference', required=True, help='the netlist of the changed RTL')
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--register', required=True, nargs='+', help='instance names of the registers to mend')
    parser.add_argument('--pin', default='D', help='the registers\' next-state pin')
    parser.add_argument('--constant', nargs='*', default=[], help='ports held, as NAME=0 or NAME=1')
    parser.add_argument('--blocks', type=int, default=2048, help='patterns, in blocks of 64')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--limit', type=int, default=20)
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    sources = Sources(options.blocks, options.seed)
    constants = {name: int(value) for name, value in (item.split('=') for item in options.constant)}
    netlist = Simulation(options.netlist, cells, sources, constants)
    reference = Simulation(options.reference, cells, sources, constants)
    mask = sources.mask
    status = 0
    for register in options.register:
        old = netlist.net(netlist.instances[register][1][options.pin])
        new = reference.net(reference.instances[register][1][options.pin])
        cleared = old & ~new & mask
        set_ = ~old & new & mask
        print(f'{register}: {bin(cleared).count("1")} patterns cleared and {bin(set_).count("1")} set '
              f'in {options.blocks * BLOCK}')
        if not cleared and not set_:
            print(f'{register}: no pattern differs; more blocks or another seed may find one')
            status = 1
            continue
        for name in netlist.drivers:
            netlist.net(name)
        if not set_:
            found = candidates(netlist.values, new, cleared, mask, options.limit)
            print(f'{register}: new = old & GATE, with GATE one of:')
        elif not cleared:
            found = candidates(netlist.values, set_, ~new & mask, mask, options.limit)
            print(f'{register}: new = old | FORCE, with FORCE one of:')
        else:
            found = []
            print(f'{register}: patterns are both set and cleared, so the cone needs more than one gate')
        for text in found:
            print(f'  {text}')
        if not found:
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
