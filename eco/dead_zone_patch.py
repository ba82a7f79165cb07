#!/usr/bin/env python3
"""Functional patch of the routed engine: the cones of the ECO's netlist that differ from the frozen one, as Tcl.

Registers and memories keep their names through synthesis and layout. Both netlists are simulated from the same
random values at register outputs, memory outputs, clock gate outputs and ports, and a register, memory or port
pin whose values differ, or that belongs to a new register, is driven by a copy of its cone from the ECO's
netlist. The copy stops at nets of the routed netlist that carry the same values."""
import argparse
import os
import random
import re
import sys

WORDS = 28
MASK = (1 << 64) - 1
MEMORY = re.compile(r"RM_IHPSG13_")
NAME = r"(\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])?)"


def biased(draw, word):
    """A random word whose bits are ones with a probability of 1/2, 1/4, 3/4, 1/16, 15/16, 1/64 or 63/64, by word.

    Sparse and dense words reach rare values such as a quotient of one, which even patterns seldom do."""
    ands = (1, 2, 2, 4, 4, 6, 6)[word % 7]
    value = MASK
    for _ in range(ands):
        value &= draw.getrandbits(64)
    return value ^ MASK if word % 7 in (2, 4, 6) else value


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    """Output pins of each cell, with a Python expression of the inputs where the function is combinational."""
    cells = {}
    text = open(path).read()
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = block.split(")", 1)[0].strip().strip('"')
        outputs = {}
        for pin, body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", block, re.S):
            if not re.search(r"direction\s*:\s*\"?output", body):
                continue
            found = re.search(r"function\s*:\s*\"([^\"]*)\"", body)
            function = found.group(1) if found else None
            if function is not None and re.search(r"\bI\w+|int_", function):
                function = None
            if function is not None:
                function = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", function)
                function = function.replace("!", "~").replace("*", "&").replace("+", "|")
            outputs[pin] = function
        cells[name] = outputs
    return cells


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        text = open(path).read()
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = plain(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        for left, right in re.findall(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", text, re.M):
            self.aliases[plain(left.replace(" ", ""))] = plain(right.replace(" ", ""))
        cell = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+" + NAME + r"\s*\((.*?)\);", re.M | re.S)
        for master, name, body in cell.findall(text):
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body, re.S):
                if net.startswith("{"):
                    bits = [bit for bit in re.split(r"\s*,\s*", net.strip("{} \n")) if bit]
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = self.resolve(plain(bit.replace(" ", "")))
                elif net:
                    pins[pin] = self.resolve(plain(net.replace(" ", "")))
            self.cells[plain(name)] = (master, pins)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_output(self, master, pin):
        if MEMORY.match(master):
            return pin.startswith("A_DOUT")
        return pin in self.library.get(master, {})

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        if MEMORY.match(master):
            return True
        return any(function is None for function in self.library.get(master, {}).values())

    def is_leaf(self, net):
        return net not in self.driver or self.is_leaf_cell(self.driver[net][0])

    def leaf_key(self, net):
        if net not in self.driver:
            return "port " + net
        name, pin = self.driver[net]
        return "%s/%s" % (self.renamed.get(name, name), pin)

    def simulate(self, seed):
        """Values of every net, WORDS words of 64 random patterns, from values that depend only on leaf names."""
        values = {}
        for net in ("1'b0", "1'h0", "0"):
            values[net] = [0] * WORDS
        for net in ("1'b1", "1'h1", "1"):
            values[net] = [MASK] * WORDS
        for net in list(self.driver) + list(self.inputs):
            if net in values or not self.is_leaf(net):
                continue
            draw = random.Random("%d %s" % (seed, self.leaf_key(net)))
            values[net] = [biased(draw, word) for word in range(WORDS)]
        for start in self.driver:
            if start in values:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if net not in self.driver:
                    values[net] = [0] * WORDS
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                master, pins = self.cells[name]
                inputs = {other: input_net for other, input_net in pins.items() if not self.is_output(master, other)}
                waiting = [input_net for input_net in inputs.values() if input_net not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                function = self.library[master][pin]
                result = []
                for word in range(WORDS):
                    v = {other: values[input_net][word] for other, input_net in inputs.items()}
                    result.append(eval(function) & MASK)
                values[net] = result
                stack.pop()
        return {net: tuple(words) for net, words in values.items()}

    def endpoints(self):
        """Input pins of registers, clock gates and memories, and output ports: (cell or port, pin) -> net."""
        result = {}
        for name, (master, pins) in self.cells.items():
            if self.is_leaf_cell(name):
                for pin, net in pins.items():
                    if not self.is_output(master, pin):
                        result[(self.renamed.get(name, name), pin)] = net
        for port in self.outputs:
            result[("port", port)] = self.resolve(port)
        return result

    def support(self, net, memo):
        """Leaf keys of the cone behind a net."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if self.is_leaf(current):
                memo[current] = frozenset([self.leaf_key(current)])
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = [other_net for other, other_net in pins.items() if not self.is_output(master, other)]
            waiting = [other_net for other_net in inputs if other_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = frozenset().union(*(memo[other_net] for other_net in inputs))
            stack.pop()
        return memo[net]

    def cone(self, net, stops, cells):
        stack = [net]
        while stack:
            current = stack.pop()
            if self.is_leaf(current) or current in stops:
                continue
            name, pin = self.driver[current]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.cells[name]
            stack.extend(other_net for other, other_net in pins.items() if not self.is_output(master, other))


def brace(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("frozen", help="synthesized netlist of the frozen RTL")
    parser.add_argument("eco", help="synthesized netlist of the patched RTL")
    parser.add_argument("routed", help="netlist of the routed frozen database")
    parser.add_argument("--tcl", required=True, help="patch to write")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="pins (CELL/PIN, regular expressions) that the RTL change reaches, whatever the "
                             "simulation finds")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    frozen = Netlist(arguments.frozen, library)
    eco = Netlist(arguments.eco, library)
    routed = Netlist(arguments.routed, library)
    frozen.renamed = {}
    eco.renamed = {}
    routed.renamed = {}

    # registers without a name of their own are matched by the values at their data pins
    for rounds in range(2):
        frozen_values = frozen.simulate(1)
        eco_values = eco.simulate(1)
        unnamed = {}
        for name, (master, pins) in frozen.cells.items():
            if name.startswith("_") and frozen.is_leaf_cell(name) and "D" in pins:
                unnamed.setdefault(frozen_values[pins["D"]], []).append(name)
        for name, (master, pins) in eco.cells.items():
            if name.startswith("_") and eco.is_leaf_cell(name) and "D" in pins and name not in frozen.cells:
                match = unnamed.get(eco_values[pins["D"]], [])
                if len(match) == 1:
                    eco.renamed[name] = match[0]
        if not eco.renamed:
            break
    eco_values = eco.simulate(1)
    frozen_values = frozen.simulate(1)

    frozen_ends = frozen.endpoints()
    eco_ends = eco.endpoints()
    inverse = {value: key for key, value in eco.renamed.items()}
    new_registers = sorted(name for name in eco.cells
                           if eco.is_leaf_cell(name) and eco.renamed.get(name, name) not in frozen.cells)
    removed = sorted(name for name in frozen.cells
                     if frozen.is_leaf_cell(name) and name not in eco.cells and name not in inverse)
    changed = []
    for key, net in sorted(eco_ends.items()):
        cell, pin = key
        if cell in new_registers:
            if pin not in ("CLK", "RESET_B", "SET_B"):
                changed.append(key)
        elif key not in frozen_ends or eco_values.get(net) != frozen_values.get(frozen_ends[key]):
            changed.append(key)
        elif any(re.fullmatch(pattern, "%s/%s" % key) for pattern in arguments.changed):
            print("changed by name only: %s/%s" % key)
            changed.append(key)

    # nets of the routed netlist that keep the frozen synthesized net's name and values, to stop the copy at
    routed_values = routed.simulate(1)
    reusable = {}
    for net, value in routed_values.items():
        if net in routed.driver and not routed.is_leaf(net) and frozen_values.get(net) == value:
            reusable.setdefault(value, net)
    # equal values from random patterns can hide a rare difference (a level of one), so a net is reused only
    # where its cone also reads exactly the same registers, memories and ports
    eco_support = {}
    routed_support = {}
    stops = {}
    for net, value in eco_values.items():
        if value in reusable and net in eco.driver and not eco.is_leaf(net):
            if eco.support(net, eco_support) == routed.support(reusable[value], routed_support):
                stops[net] = reusable[value]

    cone = set()
    for cell, pin in changed:
        eco.cone(eco_ends[(cell, pin)], stops, cone)
    print("%d new registers, %d registers gone, %d changed pins, %d cells copied, %d nets reused"
          % (len(new_registers), len(removed), len(changed), len(cone), len(stops)))
    for cell, pin in changed:
        print("changed %s/%s" % (cell, pin))
    for name in new_registers:
        print("new %s" % name)
    for name in removed:
        print("gone %s" % name)

    lines = []
    local = {}

    def net_of(net):
        if net in local:
            return local[net]
        if net in stops:
            return "[eco_net_named %s]" % brace(stops[net])
        if net in eco.driver:
            name, pin = eco.driver[net]
            if name in cone or name in new_registers:
                local[net] = "eco_dead_zone_%d" % len(local)
                lines.append("eco_net %s" % local[net])
                return local[net]
            return "[eco_leaf %s %s]" % (brace(eco.renamed.get(name, name)), pin)
        if net in ("1'b0", "1'h0"):
            return "[eco_tie 0]"
        if net in ("1'b1", "1'h1"):
            return "[eco_tie 1]"
        return "[eco_port %s]" % brace(net)

    instance = {name: name if name in new_registers else "eco_" + name for name in new_registers + sorted(cone)}
    for name in new_registers + sorted(cone):
        lines.append("eco_cell %s %s" % (eco.cells[name][0], brace(instance[name])))
    for name in new_registers + sorted(cone):
        master, pins = eco.cells[name]
        for pin, net in sorted(pins.items()):
            if name in new_registers and pin in ("CLK", "RESET_B", "SET_B"):
                continue
            lines.append("eco_connect %s %s %s" % (brace(instance[name]), pin, net_of(net)))
    for cell, pin in changed:
        if cell == "port":
            lines.append("eco_drive_port %s %s" % (brace(pin), net_of(eco_ends[(cell, pin)])))
        elif cell not in new_registers:
            lines.append("eco_reconnect %s %s %s" % (brace(cell), pin, net_of(eco_ends[(cell, pin)])))
    # a new register takes its clock and reset from a register of the database on the same nets, and joins the
    # scan chain after the first of them, unless it stands in for a register of the database
    successors = {other for other in new_registers for name in removed if other.split("$")[0] == name.split("$")[0]}
    for name in new_registers:
        references = []
        for pin in ("CLK", "RESET_B"):
            net = eco.cells[name][1].get(pin)
            candidates = [other for other, (master, pins) in eco.cells.items()
                          if other not in new_registers and eco.is_leaf_cell(other) and not MEMORY.match(master)
                          and pins.get(pin) == net and (not other.startswith("_") or other in eco.renamed)]
            candidates.sort(key=lambda other: (-len(os.path.commonprefix([other, name])), other))
            reference = candidates[0] if candidates else ""
            references.append(brace(eco.renamed.get(reference, reference)))
        lines.append("eco_register %s %s %d" % (brace(name), " ".join(references), name not in successors))

    # a register whose name changed with its mapping hands its other loads, scan included, to its successor
    for name in removed:
        successor = next((other for other in new_registers if other.split("$")[0] == name.split("$")[0]), "")
        lines.append("eco_replace_register %s %s" % (brace(name), brace(successor)))

    with open(arguments.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
