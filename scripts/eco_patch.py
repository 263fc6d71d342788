#!/usr/bin/env python3
"""Functional patch of a routed netlist: the registers of the patched RTL's netlist whose next
state differs from the routed one's, and the gates that their cones need beyond the logic that
the routed netlist already has."""

import argparse
import gzip
import hashlib
import random
import re
import sys

FLOP_MASTER = re.compile(r"^(DFF|SDF)")
PLAIN_FLOP = re.compile(r"^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
BUFFER_MASTER = re.compile(r"^(BUF|HB[0-9])")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
# Pins of a flop that set its next state
STATE_PINS = ("D", "SETN", "RESETN")
# Random patterns a net's signature is simulated over
WIDTH = 8192
MASK = (1 << WIDTH) - 1
# A net that is 1 (or 0) in fewer patterns is matched by its cone, not by its signature
RARE = WIDTH // 64
INVERTER = "INVx1_ASAP7_75t_R"


class PatchError(Exception):
    pass


def read_directions(paths):
    """{master: {pin: direction}} from LEF files."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def read_functions(paths):
    """{master: {pin: Python expression}} of the combinational outputs in Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = expression(found.group(1))
    return functions


def expression(text):
    """Liberty function as a Python expression over the pins' signatures."""
    if re.search(r"[^\w\s()!*+^&|]", text):
        raise PatchError(f"function not understood: {text}")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", text))
    return compile(f"({text}) & MASK", text, "eval")


def plain(name):
    """Name as the database holds it: an escaped identifier loses its backslash and keeps its
    brackets escaped."""
    name = re.sub(r"\s+", "", name)
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*(?:\[\d+\])?|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def pin_bits(pin, net):
    """[(pin, net)] of one connection; a concatenation goes to the bus bits, highest first."""
    if not net.startswith("{"):
        return [(pin, net)]
    parts = net[1:-1].split(",")
    return [(f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts)]


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}      # instance: master
        self.pins = {}       # instance: {pin: net}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}     # net: (instance, pin), or ("PORT", name)
        self.driven = {}     # instance: its output pins
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                self.declare(declaration)
                continue
            if statement.startswith("assign"):
                raise PatchError(f"{path}: assignments are not handled: {statement[:80]}")
            instance = INSTANCE.match(statement)
            if not instance:
                raise PatchError(f"{path}: statement not understood: {statement[:80]}")
            master, name, connections = instance.group(1), plain(instance.group(2)), instance.group(3)
            if master not in directions:
                raise PatchError(f"{path}: no LEF for {master}")
            self.cells[name] = master
            pins = {}
            for pin, net in [bit for found in CONNECTION.findall(connections) for bit in pin_bits(*found)]:
                net = plain(net)
                if not net:
                    continue
                if pin not in directions[master]:
                    raise PatchError(f"{path}: {master} has no pin {pin}")
                pins[pin] = net
                if directions[master][pin] == "OUTPUT":
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    self.driven.setdefault(name, set()).add(pin)
            self.pins[name] = pins
        for net in self.inputs:
            self.driver[net] = ("PORT", net)

    def declare(self, match):
        kind, names = match.group(1), match.group(5)
        for name in names.split(","):
            name = plain(name)
            if not name:
                continue
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def inputs_of(self, instance):
        return {pin: net for pin, net in self.pins[instance].items() if pin not in self.driven.get(instance, ())}


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


LEAF_INDEX = {}


def leaf_bit(key):
    """Bit of a leaf in the support masks, the same for the same key in every netlist."""
    return 1 << LEAF_INDEX.setdefault(key, len(LEAF_INDEX))


def leaf_value(key):
    """Random patterns of a leaf, the same for the same key in every netlist."""
    seed = int(hashlib.sha256(key.encode()).hexdigest(), 16)
    return random.Random(seed).getrandbits(WIDTH)


class Signatures:
    """Each net simulated over the same random patterns from registers, macros and ports."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.supports = {}   # net: mask of the leaves its cone reaches
        self.depends = {}    # net: whether its cone reaches the leaves that reaches() is given

    def is_leaf(self, instance):
        master = self.netlist.cells[instance]
        return master not in self.functions or FLOP_MASTER.match(master)

    def leaf_key(self, net):
        instance, pin = self.netlist.driver[net]
        if instance == "PORT":
            return f"PORT {net}"
        if FLOP_MASTER.match(self.netlist.cells[instance]):
            return f"REG {register_name(instance)}"
        return f"LEAF {instance} {pin}"

    def leaf(self, net):
        instance, pin = self.netlist.driver[net]
        value = leaf_value(self.leaf_key(net))
        # Q is the leaf, so that a QN and a Q of one register stay complements
        if instance != "PORT" and FLOP_MASTER.match(self.netlist.cells[instance]) and pin == "QN":
            return value ^ MASK
        return value

    def inputs(self, net):
        instance, _ = self.netlist.driver[net]
        if instance == "PORT" or self.is_leaf(instance):
            return []
        return list(self.netlist.inputs_of(instance).values())

    def evaluate(self, net):
        instance, pin = self.netlist.driver[net]
        if instance == "PORT" or self.is_leaf(instance):
            return self.leaf(net)
        master = self.netlist.cells[instance]
        function = self.functions[master].get(pin)
        if function is None:
            raise PatchError(f"{master} has no function for {pin}")
        values = {name: self.memo[value] for name, value in self.netlist.inputs_of(instance).items()}
        values.update(MASK=MASK, ZERO=0, ONE=MASK)
        return eval(function, {"__builtins__": {}}, values)

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        # Depth first without recursion; a net met again on the path is a loop
        on_path = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if current not in self.netlist.driver:
                raise PatchError(f"{self.netlist.path}: net {current} has no driver")
            if expanded:
                self.memo[current] = self.evaluate(current)
                instance, _ = self.netlist.driver[current]
                if instance == "PORT" or self.is_leaf(instance):
                    support = leaf_bit(self.leaf_key(current))
                else:
                    # A tie cell has no inputs and reaches no leaf
                    support = 0
                    for value in self.inputs(current):
                        support |= self.supports[value]
                self.supports[current] = support
                on_path.discard(current)
                continue
            if current in on_path:
                raise PatchError(f"{self.netlist.path}: combinational loop through net {current}")
            on_path.add(current)
            stack.append((current, True))
            for value in self.inputs(current):
                if value not in self.memo:
                    if value in on_path:
                        raise PatchError(f"{self.netlist.path}: combinational loop through net {value}")
                    stack.append((value, False))
        return self.memo[net]

    def key(self, net):
        """Signature and support of a net: two nets match only if both agree, so that a
        difference that random patterns seldom show still parts them when a leaf does."""
        signature = self.of(net)
        return signature, self.supports[net]

    def reaches(self, net, leaves):
        """Whether the cone of net has a driver among the instances leaves (the same set at
        every call)."""
        if net in self.depends:
            return self.depends[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.depends:
                continue
            instance, _ = self.netlist.driver[current]
            inputs = self.inputs(current)
            if expanded:
                self.depends[current] = instance in leaves or any(self.depends[value] for value in inputs)
                continue
            stack.append((current, True))
            stack.extend((value, False) for value in inputs if value not in self.depends)
        return self.depends[net]


def registers(netlist):
    """{register name: instance} of the flops."""
    found = {}
    for instance, master in netlist.cells.items():
        if FLOP_MASTER.match(master):
            name = register_name(instance)
            if name in found:
                raise PatchError(f"{netlist.path}: register {name} appears twice")
            found[name] = instance
    return found


def common(signature):
    ones = bin(signature).count("1")
    return RARE <= ones <= WIDTH - RARE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.lib)
    new = Netlist(arguments.new, directions)
    routed = Netlist(arguments.routed, directions)
    new_signatures = Signatures(new, functions)
    routed_signatures = Signatures(routed, functions)

    new_registers = registers(new)
    routed_registers = registers(routed)
    gone = sorted(set(routed_registers) - set(new_registers))
    if gone:
        raise PatchError(f"registers of the routed design are not in the new netlist: {gone[:5]}")
    added = sorted(set(new_registers) - set(routed_registers))
    added_instances = {new_registers[name] for name in added}

    # Changed registers and their state pins: a next state that reads an added register, or one
    # whose patterns differ
    changed = {}
    for name in sorted(set(new_registers) & set(routed_registers)):
        pins = new.pins[new_registers[name]]
        routed_pins = routed.pins[routed_registers[name]]
        for pin in STATE_PINS:
            if (pin in pins) != (pin in routed_pins):
                raise PatchError(f"register {name}: pin {pin} only in one netlist")
            if pin not in pins:
                continue
            # Supports are not compared here: one netlist may keep a redundant leaf
            if new_signatures.reaches(pins[pin], added_instances) or \
                    new_signatures.of(pins[pin]) != routed_signatures.of(routed_pins[pin]):
                changed.setdefault(name, []).append(pin)

    # Routed nets by signature: ports first, then register outputs, then gates
    available = {}
    ranked = sorted(routed.driver.items(),
                    key=lambda item: (item[1][0] != "PORT",
                                      item[1][0] == "PORT" or not FLOP_MASTER.match(routed.cells[item[1][0]]),
                                      item[0]))
    for net, (instance, pin) in ranked:
        if instance != "PORT" and TIE_MASTER.match(routed.cells[instance]):
            continue
        if instance != "PORT" and routed.cells[instance] not in functions and not FLOP_MASTER.match(routed.cells[instance]):
            continue
        signature, support = routed_signatures.key(net)
        if common(signature):
            available.setdefault((signature, support), net)

    # Each net's buffer tree: the nets that buffers drive from it, where a new load may sit instead
    def tree_root(net):
        while True:
            driver, _ = routed.driver[net]
            if driver == "PORT" or not BUFFER_MASTER.match(routed.cells[driver]):
                return net
            net = routed.pins[driver]["A"]

    trees = {}
    for net in routed.driver:
        trees.setdefault(tree_root(net), []).append(net)

    def base_reference(net):
        """A routed net and the other nets of its buffer tree, each named by its driver."""
        instance, pin = routed.driver[net]
        if instance == "PORT":
            return ("port", net)
        reference = ["base", instance, pin]
        for other in sorted(trees[tree_root(net)]):
            driver = routed.driver[other]
            if other != net and driver[0] != "PORT":
                reference.extend(driver)
        return tuple(reference)

    # New cells: the cone of each changed or added register down to logic that exists
    cells = {}
    connections = []
    nets = {}
    counts = {"reused": 0, "inverted": 0}

    def fresh(net):
        return ("new", arguments.prefix + net)

    def materialize(net):
        if net in nets:
            return nets[net]
        instance, pin = new.driver[net]
        signature, support = new_signatures.key(net)
        depends = new_signatures.reaches(net, added_instances)
        if instance in added_instances:
            reference = fresh(net)
        elif not depends and common(signature) and (signature, support) in available:
            reference = base_reference(available[(signature, support)])
            counts["reused"] += 1
        elif not depends and common(signature) and (signature ^ MASK, support) in available:
            inverter = f"{arguments.prefix}inv_{net}"
            cells[inverter] = INVERTER
            connections.append((inverter, "A", base_reference(available[(signature ^ MASK, support)])))
            connections.append((inverter, "Y", fresh(net)))
            reference = fresh(net)
            counts["inverted"] += 1
        elif instance == "PORT":
            raise PatchError(f"port net {net} has no match in the routed netlist")
        elif new.cells[instance] not in functions:
            raise PatchError(f"{new.cells[instance]} {instance} would have to be copied")
        else:
            reference = fresh(net)
            nets[net] = reference
            name = arguments.prefix + instance
            cells[name] = new.cells[instance]
            for other, value in sorted(new.pins[instance].items()):
                if other in new.driven[instance]:
                    nets[value] = fresh(value)
                    connections.append((name, other, fresh(value)))
                else:
                    connections.append((name, other, materialize(value)))
        nets[net] = reference
        return reference

    flops = []
    for name in added:
        instance = new_registers[name]
        master = new.cells[instance]
        match = PLAIN_FLOP.match(master)
        if not match:
            raise PatchError(f"new register {name} is a {master}, which has no scan twin")
        scan_master = f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}"
        pins = new.pins[instance]
        if "QN" not in pins:
            raise PatchError(f"new register {name} has no QN net")
        # A routed register on the same clock net, whose tree the new flop joins
        clock = pins["CLK"]
        reference = next((routed_registers[other] for other, new_instance in sorted(new_registers.items())
                          if other in routed_registers and new.pins[new_instance].get("CLK") == clock
                          and routed.cells[routed_registers[other]].startswith("SDF")), None)
        if reference is None:
            raise PatchError(f"no scan register shares the clock of {name}")
        flops.append((name, instance, scan_master, reference))
        nets[pins["QN"]] = fresh(pins["QN"])
    for name, instance, scan_master, reference in flops:
        connections.append((instance, "QN", fresh(new.pins[instance]["QN"])))
        connections.append((instance, "D", materialize(new.pins[instance]["D"])))

    rewired = []
    for name, pins in changed.items():
        for pin in pins:
            rewired.append((routed_registers[name], pin, materialize(new.pins[new_registers[name]][pin])))

    # Only register outputs and gates named here are new; anything else would be a copy
    for net, reference in nets.items():
        if reference[0] == "new" and net in new.driver and new.driver[net][0] == "PORT":
            raise PatchError(f"port {net} would be driven by a new cell")

    def word(text):
        return "{" + text + "}"

    def reference_text(reference):
        return "{" + " ".join(word(part) for part in reference) + "}"

    with open(arguments.tcl, "w") as handle:
        handle.write(f"# Written by scripts/eco_patch.py from {arguments.new} and {arguments.routed}\n")
        handle.write("set eco_cells {\n")
        for name, master in sorted(cells.items()):
            handle.write(f"  {{{word(name)} {master}}}\n")
        handle.write("}\nset eco_flops {\n")
        for name, instance, scan_master, reference in flops:
            handle.write(f"  {{{word(instance)} {scan_master} {word(reference)}}}\n")
        handle.write("}\nset eco_nets {\n")
        for name in sorted({reference[1] for reference in nets.values() if reference[0] == "new"}):
            handle.write(f"  {word(name)}\n")
        handle.write("}\nset eco_connections {\n")
        for instance, pin, reference in connections:
            handle.write(f"  {{{word(instance)} {pin} {reference_text(reference)}}}\n")
        handle.write("}\nset eco_rewired {\n")
        for instance, pin, reference in rewired:
            handle.write(f"  {{{word(instance)} {pin} {reference_text(reference)}}}\n")
        handle.write("}\n")

    masters = {}
    for master in cells.values():
        masters[master] = masters.get(master, 0) + 1
    with open(arguments.report, "w") as handle:
        handle.write(f"registers added {len(added)}\n")
        for name in added:
            handle.write(f"  {name}\n")
        handle.write(f"registers changed {len(changed)}\n")
        for name in changed:
            handle.write(f"  {name}\n")
        handle.write(f"cells added {len(cells) + len(flops)} ({len(cells)} gates, {len(flops)} flops)\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {master} {count}\n")
        handle.write(f"nets of the routed design reused {counts['reused']}, "
                     f"of them through an inverter {counts['inverted']}\n")
        handle.write(f"state pins rewired {len(rewired)}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
