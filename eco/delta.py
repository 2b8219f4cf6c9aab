#!/usr/bin/env python3
import argparse
import os
import re
import sys
import zlib

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "netlist"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from netlist import Netlist  # noqa: E402
import defread  # noqa: E402

WORDS = 64                    # 4,096 random patterns a net, 64 to a word
# Each word draws its bits with one chance of a 1, so that wide conditions
# such as a 16-bit field at zero come true on some of the patterns.
BIASES = (0.5, 0.03, 0.97, 0.5, 0.1, 0.9, 0.5, 0.25, 0.75)
# A second draw checks each mending point on 131,072 patterns. In each word,
# the bits of one register or port bus share a chance of 0.01, 0.5 or 0.99,
# drawn per bus, so that decodes of several buses come true together.
CHECK_BIASES = (0.01, 0.5, 0.99)
CHECK_WORDS = 2048
MINORITY = 64                 # patterns of each value that a matched net needs
LEAF_CELLS = re.compile(r"sg13g2_(s?df|dl[hl]|slgcp)|RM_IHPSG13")
HELD_LOW = ("scan_en", "test_mode")
MAX_FANOUT = 8
INVERTER = "sg13g2_inv_1"
TREE_PINS = ("CLK", "RESET_B", "SET_B")     # hung on their tree's branches in layout
RECTIFY_DEPTH = 5             # gate levels searched back from a changed register input
EXHAUSTIVE_LEAVES = 22        # inputs up to which a mending point is tried on every value
JUSTIFY_LEAVES = 20           # inputs up to which a rare net's conditions are enumerated
JUSTIFY_WORDS = 2             # words added to the first draw for each rare net
JUSTIFY_CHECK_WORDS = 16      # and to the check draw


# CELL FUNCTIONS
def liberty_functions(path):
    """Output pin functions of every combinational cell, as Python expressions."""
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                text = found.group(1).strip()
                if re.search(r"\bI?QN?\b|int_", text):
                    continue
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                if expression in ("0", "1"):
                    expression = f"constant({expression})"
                functions.setdefault(cell, {})[pin] = expression
    return functions


# SIMULATION
class Simulation:
    """Bit-parallel values of every net on random register and port values."""

    def __init__(self, netlist, functions, salt="", biases=BIASES, leaves=None, forced=None):
        self.netlist = netlist
        self.functions = functions
        self.salt = salt
        self.biases = biases
        self.leaves = leaves         # given values of every leaf, for an exhaustive run
        self.drawn = WORDS if leaves is None else len(next(iter(leaves.values())))
        if salt:
            self.drawn = CHECK_WORDS
        self.forced = forced         # (words added, {leaf: (mask, bits)}) that hold rare conditions
        self.words = self.drawn + (forced[0] if forced else 0)
        self.values = {}
        self.compiled = {}

    def leaf(self, key):
        if key in HELD_LOW:
            return numpy.zeros(self.words, dtype=numpy.uint64)
        if self.leaves is not None:
            return self.leaves[key]
        values = self.draw(self.salt, key, self.drawn)
        if not self.forced:
            return values
        words, pins = self.forced
        added = self.draw("justify " + self.salt, key, words)
        if key in pins:
            mask, bits = pins[key]
            added = (added & ~mask) | bits
        return numpy.concatenate([values, added])

    def draw(self, seed, key, words):
        generator = numpy.random.default_rng(zlib.crc32((seed + key).encode()))
        if self.salt:
            bus = re.sub(r"\[\d+\]", "", key)
            choices = numpy.random.default_rng(zlib.crc32((seed + bus).encode()))
            chances = numpy.array(self.biases)[choices.integers(0, len(self.biases), size=words)]
        else:
            chances = numpy.array([self.biases[word % len(self.biases)] for word in range(words)])
        bits = generator.random((words, 64)) < chances[:, None]
        return numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(words)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, pending = self._evaluate(current)
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def _evaluate(self, net):
        if net in ("1'b0", "1'b1"):
            return self._constant(int(net[-1])), []
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return self.leaf(f"undriven {net}"), []
        name, pin = driver
        if name == "port":
            return self.leaf(pin), []
        cell, pins = self.netlist.instances[name]
        if LEAF_CELLS.match(cell):
            return self.leaf(f"{name}/{pin}"), []
        expression = self.functions.get(cell, {}).get(pin)
        if expression is None:
            raise SystemExit(f"no function for {cell}/{pin} ({name})")
        inputs = [pin_name for pin_name in pins if not self.netlist.is_output(cell, pin_name)]
        pending = [pins[pin_name] for pin_name in inputs if pins[pin_name] not in self.values]
        if pending:
            return None, pending
        scope = {pin_name: self.values[pins[pin_name]] for pin_name in inputs}
        scope["constant"] = self._constant
        return numpy.asarray(eval(self.code(cell, pin), {}, scope), dtype=numpy.uint64), []

    def code(self, cell, pin):
        if (cell, pin) not in self.compiled:
            self.compiled[(cell, pin)] = compile(self.functions[cell][pin], f"{cell}/{pin}", "eval")
        return self.compiled[(cell, pin)]

    def _constant(self, bit):
        return numpy.full(self.words, 2**64 - 1 if bit else 0, dtype=numpy.uint64)


def signature(values):
    return values.tobytes()


def ones(values):
    return int(numpy.unpackbits(values.view(numpy.uint8)).sum())


def matchable(values):
    """A net that takes each value on enough patterns for its signature to be trusted."""
    return MINORITY <= ones(values) <= values.size * 64 - MINORITY


def enumeration(support):
    """Leaf values that take every assignment of the support, pattern i holding the
    bits of i in the sorted order of the leaves."""
    count = 1 << len(support)
    words = max(count // 64, 1)
    index = numpy.arange(words * 64, dtype=numpy.uint64)
    leaves = {}
    for bit, key in enumerate(sorted(support)):
        bits = ((index >> numpy.uint64(bit)) & numpy.uint64(1)).astype(bool).reshape(words, 64)
        leaves[key] = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(words)
    return leaves


# DELTA
class Delta:
    def __init__(self, routed, synthesized, functions, positions, prefix, justify_rare=False, constant_mends=False):
        self.routed = routed
        self.synthesized = synthesized
        self.functions = functions
        self.prefix = prefix
        self.positions = positions
        self.justify_rare = justify_rare
        self.constant_mends = constant_mends
        self.conditions = {}         # rare net -> (its leaves, enumerated patterns that give the rare value)
        self.rare_nets = 0
        self.unenumerated = 0        # rare nets with too many leaves to enumerate
        self.simulate()
        self.fixed_sources = {}      # routed gate pin -> the synthesized net that now feeds it
        self.new_cells = {}          # synthesis name -> (ECO name, cell)
        self.new_nets = {}           # synthesis net -> ECO net
        self.connections = []        # (instance, pin, net or None, synthesis net)
        self.reconnected = []        # (instance, pin, old net, new net)
        self.added_registers = []
        self.mapped = {}
        self.inverters = []
        self.cone_sizes = []         # (register pin, cells that its cone added)
        self.added_loads = {}        # routed net -> loads that new cells put on it
        self.branch_pins = []        # (register, pin, routed net of its tree)
        self.levels = {}
        self.fixed_nets = set()      # routed nets downstream of those pins
        self.fix_points = []         # (register pin, routed net replaced, gate pins moved, new gates)

    def simulate(self, forced=None, check_forced=None):
        """Both draws of both netlists, and the routed nets by signature."""
        self.routed_sim = Simulation(self.routed, self.functions, forced=forced)
        self.new_sim = Simulation(self.synthesized, self.functions, forced=forced)
        self.routed_check = Simulation(self.routed, self.functions, "check ", CHECK_BIASES, forced=check_forced)
        self.new_check = Simulation(self.synthesized, self.functions, "check ", CHECK_BIASES, forced=check_forced)
        self.by_signature = {}
        for net in self.routed.drivers:
            if net in ("1'b0", "1'b1"):
                continue
            values = self.routed_sim.value(net)
            if matchable(values):
                self.by_signature.setdefault(signature(values), []).append(net)

    def pin_position(self, instance):
        return self.positions.get(instance)

    def level(self, net):
        """Cells between a routed net and the registers and ports that feed it."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.levels:
                stack.pop()
                continue
            driver = self.routed.drivers.get(current)
            if driver is None or driver[0] == "port":
                self.levels[current] = 0
                stack.pop()
                continue
            cell, pins = self.routed.instances[driver[0]]
            if LEAF_CELLS.match(cell):
                self.levels[current] = 0
                stack.pop()
                continue
            inputs = [pin_net for pin, pin_net in pins.items() if not self.routed.is_output(cell, pin)]
            pending = [pin_net for pin_net in inputs if pin_net not in self.levels]
            if pending:
                stack.extend(pending)
                continue
            self.levels[current] = 1 + max((self.levels[pin_net] for pin_net in inputs), default=0)
            stack.pop()
        return self.levels[net]

    def usable(self, candidates):
        """Routed nets that new logic may read. An input port reaches new logic
        through its own buffer only, and a net that an earlier mending point
        changed no longer carries its old function."""
        return [net for net in candidates or []
                if self.routed.drivers.get(net, ("",))[0] != "port" and net not in self.fixed_nets]

    def choose(self, candidates, near):
        """Routed net for a signal: one with room after the loads already added,
        at the fewest cells from its registers, with 25 um of distance to the
        load counted as one cell."""
        def distance(net):
            driver = self.routed.drivers.get(net)
            position = self.pin_position(driver[0]) if driver and driver[0] != "port" else None
            if position is None or near is None:
                return 0.0
            return abs(position[0] - near[0]) + abs(position[1] - near[1])

        def fanout(net):
            return (len(self.routed.loads.get(net, [])) + len(self.routed.port_of.get(net, []))
                    + self.added_loads.get(net, 0))

        inside = self.usable(candidates)
        if not inside:
            raise SystemExit(f"only the port {candidates[0]} carries a signal that new logic reads")
        with_room = [net for net in inside if fanout(net) < MAX_FANOUT]
        def cost(net):
            return (self.level(net) + distance(net) / 25.0, net)

        # where every branch is full, repair buffers the one taken
        chosen = min(with_room or inside, key=cost)
        self.added_loads[chosen] = self.added_loads.get(chosen, 0) + 1
        return chosen

    def routed_net(self, net, near):
        """The routed net that carries a synthesized net's function, or None."""
        if net in ("1'b0", "1'b1"):
            return None
        values = self.new_sim.value(net)
        if not matchable(values):
            return None
        candidates = self.counterparts(net)
        if not candidates:
            return None
        return self.choose(candidates, near)

    def counterparts(self, net, inverted=False):
        """Routed nets with the signature of a synthesized net or of its complement.
        Where rare conditions are justified, the check draw has to agree as well."""
        values = self.new_sim.value(net)
        candidates = self.by_signature.get(signature(~values if inverted else values))
        if not self.justify_rare or not candidates:
            return candidates
        check = self.new_check.value(net)
        required = signature(~check if inverted else check)
        return [routed for routed in candidates if signature(self.routed_check.value(routed)) == required]

    def build(self, net, near):
        """Routed or new net for a synthesized net, copying its cone where needed."""
        if net in self.new_nets:
            return self.new_nets[net]
        routed = self.routed_net(net, near)
        if routed is not None:
            self.mapped[net] = routed
            return routed
        # the edit stage places no tie cells
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"new logic needs the constant {net}, and the edit stage places no tie cell")

        # the complement of a routed net costs one inverter
        values = self.new_sim.value(net)
        candidates = self.counterparts(net, True) if matchable(values) else None
        if candidates:
            source = self.choose(candidates, near)
            eco_name = f"{self.prefix}_inverter_{len(self.inverters) + 1}"
            eco_net = f"{self.prefix}_net_{len(self.new_nets) + 1}"
            self.inverters.append(eco_name)
            self.new_nets[net] = eco_net
            self.new_cells[eco_name] = (eco_name, INVERTER)
            self.connections.append((eco_name, "A", source, None))
            self.connections.append((eco_name, "Y", eco_net, net))
            return eco_net
        driver = self.synthesized.drivers.get(net)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"net {net} has no counterpart in the routed netlist")
        name, pin = driver
        cell, pins = self.synthesized.instances[name]
        if LEAF_CELLS.match(cell):
            raise SystemExit(f"register output {name}/{pin} has no counterpart in the routed netlist")
        eco_name = f"{self.prefix}_{name.strip('_')}"
        eco_net = f"{self.prefix}_net_{len(self.new_nets) + 1}"
        self.new_nets[net] = eco_net
        self.new_cells[name] = (eco_name, cell)
        for pin_name, pin_net in pins.items():
            if pin_name == pin:
                self.connections.append((eco_name, pin_name, eco_net, net))
            elif not self.synthesized.is_output(cell, pin_name):
                self.connections.append((eco_name, pin_name, self.build(pin_net, near), pin_net))
        return eco_net

    def run(self):
        for name, (cell, pins) in sorted(self.synthesized.instances.items()):
            if LEAF_CELLS.match(cell) and name not in self.routed.instances:
                self.added_registers.append((name, cell))
        changed = self.changed_pins()
        if self.justify_rare:
            changed = self.justify(changed)
        for port, direction in sorted(self.synthesized.ports.items()):
            if direction != "output":
                continue
            if signature(self.new_sim.value(port)) != signature(self.routed_sim.value(port)):
                raise SystemExit(f"output {port} changes its function; the ECO script edits register inputs only")

        for name, cell in self.added_registers:
            for pin, net in sorted(self.synthesized.instances[name][1].items()):
                if self.synthesized.is_output(cell, pin):
                    self.new_nets[net] = f"{self.prefix}_net_{len(self.new_nets) + 1}"
                    self.connections.append((name, pin, self.new_nets[net], net))
        for name, cell in self.added_registers:
            before = len(self.new_cells)
            near = self.forward_position(name)
            for pin, net in sorted(self.synthesized.instances[name][1].items()):
                if self.synthesized.is_output(cell, pin):
                    continue
                if pin in TREE_PINS:
                    self.branch_pins.append((name, pin, self.sibling_net(name, pin, net)))
                    continue
                self.connections.append((name, pin, self.build(net, near), net))
            self.cone_sizes.append((name, len(self.new_cells) - before))
        for name, pin, old_net, net in changed:
            before = len(self.new_cells)
            self.rectify(name, pin, old_net, net)
            self.cone_sizes.append((f"{name}/{pin}", len(self.new_cells) - before))
        return changed

    def changed_pins(self):
        """Register inputs whose signature differs, and those that read a new register."""
        changed = []
        for name, (cell, pins) in sorted(self.synthesized.instances.items()):
            if not LEAF_CELLS.match(cell) or name not in self.routed.instances:
                continue
            routed_cell, routed_pins = self.routed.instances[name]
            for pin, net in sorted(pins.items()):
                if self.synthesized.is_output(cell, pin):
                    continue
                routed_pin_net = routed_pins.get(pin)
                if routed_pin_net is None:
                    raise SystemExit(f"{name} has no pin {pin} in the routed netlist")
                new_values = self.new_sim.value(net)
                if signature(new_values) != signature(self.routed_sim.value(routed_pin_net)):
                    changed.append((name, pin, routed_pin_net, net))
        # A new register's output can come true on too few random patterns
        # for the signatures to differ, as a decode of one address does, so
        # every register input that reads a new register is taken as changed.
        known = {(name, pin) for name, pin, _, _ in changed}
        for name, pin in sorted(self.reading_added_registers()):
            if (name, pin) not in known and name in self.routed.instances:
                net = self.synthesized.instances[name][1][pin]
                changed.append((name, pin, self.routed.instances[name][1][pin], net))
        changed.sort()
        return changed

    def reading_added_registers(self):
        """Register input pins of the new synthesis that a new register's output reaches through gates."""
        added = {name for name, _ in self.added_registers}
        pending = [net for name in added for pin, net in self.synthesized.instances[name][1].items()
                   if self.synthesized.is_output(self.synthesized.instances[name][0], pin)]
        seen, ends = set(), set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, load_pin in self.synthesized.loads.get(net, []):
                cell, pins = self.synthesized.instances[load]
                if LEAF_CELLS.match(cell):
                    if load not in added and load_pin not in TREE_PINS:
                        ends.add((load, load_pin))
                    continue
                pending += [out for out_pin, out in pins.items() if self.synthesized.is_output(cell, out_pin)]
        return ends

    # RARE CONDITIONS
    # A decode of one address is true on too few random patterns to tell a
    # mending point from the old net. Each rare net in the changed cones whose
    # leaves can be enumerated gets words in both draws where its leaves give
    # the rare value. These can show further changed inputs, justified in turn.
    def justify(self, changed):
        tried = set()
        while True:
            ends = [net for _, _, _, net in changed]
            for name, cell in self.added_registers:
                ends += [net for pin, net in self.synthesized.instances[name][1].items()
                         if not self.synthesized.is_output(cell, pin) and pin not in TREE_PINS]
            rare = sorted(net for net in self.cone_of(self.synthesized, ends)
                          if net not in tried and not matchable(self.new_sim.value(net)))
            tried.update(rare)
            found = self.rare_conditions(rare)
            if not found:
                return changed
            self.conditions.update(found)
            self.simulate(self.forcing(JUSTIFY_WORDS, ""), self.forcing(JUSTIFY_CHECK_WORDS, "check "))
            changed = self.changed_pins()

    def cone_of(self, netlist, nets):
        """Gate outputs that some nets depend on, back to the registers and ports."""
        found = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in found:
                continue
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            cell, pins = netlist.instances[driver[0]]
            if LEAF_CELLS.match(cell):
                continue
            found.add(net)
            pending.extend(pin_net for pin, pin_net in pins.items() if not netlist.is_output(cell, pin))
        return found

    def rare_conditions(self, nets):
        """Leaves of each rare net, and the enumerated patterns that give its rare value."""
        groups = {}
        for net in nets:
            support = self.leaves_of(self.synthesized, [net]) - set(HELD_LOW)
            self.rare_nets += 1
            if len(support) > JUSTIFY_LEAVES:
                self.unenumerated += 1
            elif support:
                groups.setdefault(tuple(sorted(support)), []).append(net)
        found = {}
        for support, group in sorted(groups.items()):
            simulation = Simulation(self.synthesized, self.functions, leaves=enumeration(support))
            for net in group:
                rare_value = ones(self.new_sim.value(net)) < MINORITY
                patterns = numpy.unpackbits(simulation.value(net).view(numpy.uint8), bitorder="little")
                hits = numpy.flatnonzero(patterns == rare_value)
                if hits.size:
                    found[net] = (support, hits.astype(numpy.uint64))
        return found

    def forcing(self, words, salt):
        """Words added to one draw, a block for each rare net in which its leaves
        take patterns that give the rare value."""
        nets = sorted(self.conditions)
        total = words * len(nets)
        pins = {}
        for block, net in enumerate(nets):
            support, hits = self.conditions[net]
            generator = numpy.random.default_rng(zlib.crc32((salt + "justify " + net).encode()))
            chosen = hits[generator.integers(0, hits.size, size=words * 64)]
            span = slice(block * words, (block + 1) * words)
            for bit, key in enumerate(support):
                if key not in pins:
                    pins[key] = (numpy.zeros(total, dtype=numpy.uint64), numpy.zeros(total, dtype=numpy.uint64))
                mask, values = pins[key]
                bits = ((chosen >> numpy.uint64(bit)) & numpy.uint64(1)).astype(bool).reshape(words, 64)
                mask[span] = numpy.uint64(2**64 - 1)
                values[span] = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(words)
        return total, pins

    # RECTIFICATION
    # A changed register input is mended at the routed net nearest the
    # register whose replacement by a net of the new synthesis gives the new
    # function, at the least cost in copied gates. Every register and port
    # that the moved pins reach must then read the new synthesis's function.
    # The register input itself is the fallback.
    def cone_nets(self, netlist, net, depth):
        found = [net]
        seen = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = netlist.drivers.get(current)
                if driver is None or driver[0] == "port":
                    continue
                cell, pins = netlist.instances[driver[0]]
                if LEAF_CELLS.match(cell):
                    continue
                for pin, pin_net in pins.items():
                    if not netlist.is_output(cell, pin) and pin_net not in seen and pin_net not in ("1'b0", "1'b1"):
                        seen.add(pin_net)
                        found.append(pin_net)
                        following.append(pin_net)
            frontier = following
        return found

    def forward(self, pins):
        """Routed nets and register or port pins downstream of some gate pins."""
        nets = set()
        ends = set()
        pending = [instance for instance, _ in pins]
        seen = set()
        while pending:
            instance = pending.pop()
            if instance in seen:
                continue
            seen.add(instance)
            cell, instance_pins = self.routed.instances[instance]
            for pin, net in instance_pins.items():
                if not self.routed.is_output(cell, pin) or net in nets:
                    continue
                nets.add(net)
                for port in self.routed.port_of.get(net, []):
                    ends.add(("port", port))
                for load, load_pin in self.routed.loads.get(net, []):
                    load_cell = self.routed.instances[load][0]
                    if LEAF_CELLS.match(load_cell) or load_cell.startswith("sg13g2_antennanp"):
                        ends.add((load, load_pin))
                    else:
                        pending.append(load)
        return nets, ends

    def fixed_value(self, net, substitutes, affected, memo, routed_sim=None):
        """A routed net's values with some gate pins fed from elsewhere."""
        routed_sim = routed_sim or self.routed_sim
        if net not in affected:
            return routed_sim.value(net)
        if net in memo:
            return memo[net]
        name, pin = self.routed.drivers[net]
        cell, pins = self.routed.instances[name]
        scope = {}
        for pin_name, pin_net in pins.items():
            if self.routed.is_output(cell, pin_name):
                continue
            if (name, pin_name) in substitutes:
                scope[pin_name] = substitutes[(name, pin_name)]
            else:
                scope[pin_name] = self.fixed_value(pin_net, substitutes, affected, memo, routed_sim)
        scope["constant"] = routed_sim._constant
        memo[net] = numpy.asarray(eval(self.routed_sim.code(cell, pin), {}, scope), dtype=numpy.uint64)
        return memo[net]

    def end_value(self, end, substitutes, affected, memo, routed_sim=None):
        name, pin = end
        if name == "port":
            net = pin
        else:
            if (name, pin) in substitutes:
                return substitutes[(name, pin)]
            net = self.routed.instances[name][1][pin]
        return self.fixed_value(net, substitutes, affected, memo, routed_sim)

    def required_value(self, end, new_sim=None):
        new_sim = new_sim or self.new_sim
        name, pin = end
        if name == "port":
            return new_sim.value(pin)
        if name not in self.synthesized.instances:
            return None
        net = self.synthesized.instances[name][1].get(pin)
        return None if net is None else new_sim.value(net)

    def fixed_values(self, new_sim):
        """Values that the pins moved so far receive, under one draw."""
        return {pin: new_sim.value(source) for pin, source in self.fixed_sources.items()}

    def mends(self, ends, moved, candidate, reach, second):
        """Every end reads the new function with the moved pins fed by the candidate."""
        routed_sim, new_sim = (self.routed_check, self.new_check) if second else (self.routed_sim, self.new_sim)
        values = new_sim.value(candidate)
        substitutes = self.fixed_values(new_sim)
        for moved_pin in moved:
            substitutes[moved_pin] = values
        memo = {}
        for end in ends:
            required = self.required_value(end, new_sim)
            if required is None:
                return False
            if signature(self.end_value(end, substitutes, reach, memo, routed_sim)) != signature(required):
                return False
        return True

    def copy_cost(self, net, seen):
        if net in ("1'b0", "1'b1"):
            return 10**6
        if net in seen or net in self.new_nets:
            return 0
        seen.add(net)
        values = self.new_sim.value(net)
        if matchable(values):
            if self.usable(self.counterparts(net)):
                return 0
            if self.usable(self.counterparts(net, True)):
                return 1
        driver = self.synthesized.drivers.get(net)
        if driver is None or driver[0] == "port" or LEAF_CELLS.match(self.synthesized.instances[driver[0]][0]):
            return 10**6
        cell, pins = self.synthesized.instances[driver[0]]
        return 1 + sum(self.copy_cost(pin_net, seen) for pin, pin_net in pins.items()
                       if not self.synthesized.is_output(cell, pin))

    def leaves_of(self, netlist, nets, stop=()):
        """Register, SRAM and port outputs that some nets depend on."""
        found = set()
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen or net in ("1'b0", "1'b1"):
                continue
            seen.add(net)
            driver = netlist.drivers.get(net)
            if driver is None:
                found.add(f"undriven {net}")
                continue
            if driver[0] == "port":
                found.add(driver[1])
                continue
            cell, pins = netlist.instances[driver[0]]
            if LEAF_CELLS.match(cell):
                found.add(f"{driver[0]}/{driver[1]}")
                continue
            pending.extend(pin_net for pin, pin_net in pins.items()
                           if not netlist.is_output(cell, pin) and (driver[0], pin) not in stop)
        return found

    def exhaustive(self, ends, moved, candidate, reach):
        """Every end reads the new function on every value of its inputs, or None
        where they are too many to try."""
        stop = set(self.fixed_sources) | set(moved)
        routed_nets = []
        new_nets = [candidate] + list(self.fixed_sources.values())
        for name, pin in ends:
            if name == "port":
                routed_nets.append(pin)
                new_nets.append(pin)
                continue
            if (name, pin) not in moved:
                routed_nets.append(self.routed.instances[name][1][pin])
            new_net = self.synthesized.instances.get(name, (None, {}))[1].get(pin)
            if new_net is None:
                return False
            new_nets.append(new_net)
        support = self.leaves_of(self.routed, routed_nets, stop) | self.leaves_of(self.synthesized, new_nets)
        support -= set(HELD_LOW)
        if len(support) > EXHAUSTIVE_LEAVES:
            return None
        leaves = enumeration(support)
        routed_sim = Simulation(self.routed, self.routed_sim.functions, leaves=leaves)
        new_sim = Simulation(self.synthesized, self.new_sim.functions, leaves=leaves)
        substitutes = self.fixed_values(new_sim)
        values = new_sim.value(candidate)
        for moved_pin in moved:
            substitutes[moved_pin] = values
        memo = {}
        for end in ends:
            required = self.required_value(end, new_sim)
            if signature(self.end_value(end, substitutes, reach, memo, routed_sim)) != signature(required):
                return False
        return True

    def rectify(self, name, pin, old_net, net):
        target = signature(self.new_sim.value(net))
        affected = self.fixed_nets
        if (signature(self.fixed_value(old_net, self.fixed_values(self.new_sim), affected, {})) == target
                and signature(self.fixed_value(old_net, self.fixed_values(self.new_check), affected, {},
                                               self.routed_check))
                == signature(self.new_check.value(net))):
            return
        best = None
        routed_cone = self.cone_nets(self.routed, old_net, RECTIFY_DEPTH)
        cone_gates = set()
        for cone_net in routed_cone:
            driver = self.routed.drivers.get(cone_net)
            if driver and driver[0] != "port" and not LEAF_CELLS.match(self.routed.instances[driver[0]][0]):
                cone_gates.add(driver[0])
        new_cone = self.cone_nets(self.synthesized, net, RECTIFY_DEPTH)
        costs = {candidate: self.copy_cost(candidate, set()) for candidate in new_cone}
        # A constant is tried first at each point, since a tie of the islands
        # takes the pin and no gate is added.
        constants = []
        if self.constant_mends:
            constants = ["1'b0", "1'b1"]
            costs.update({constant: 0 for constant in constants})
        for order, replaced in enumerate(routed_cone):
            if replaced == old_net:
                moved = [(name, pin)]
            else:
                moved = [(load, load_pin) for load, load_pin in self.routed.loads.get(replaced, [])
                         if load in cone_gates and (load, load_pin) not in self.fixed_sources]
            if not moved:
                continue
            nets, ends = self.forward([(load, load_pin) for load, load_pin in moved if load != name])
            ends.update((load, load_pin) for load, load_pin in moved if load == name)
            for candidate in constants + sorted(new_cone, key=lambda candidate: costs[candidate]):
                if costs[candidate] >= 10**6 or (best is not None and costs[candidate] >= best[0]):
                    break
                reach = affected | nets
                if (self.mends(ends, moved, candidate, reach, False) and self.mends(ends, moved, candidate, reach, True)
                        and self.exhaustive(ends, moved, candidate, reach) is not False):
                    best = (costs[candidate], order, replaced, moved, candidate, nets)
                    break
        if best is None:
            raise SystemExit(f"no mending point for {name}/{pin}")
        cost, _, replaced, moved, candidate, nets = best
        before = len(self.new_cells)
        new_net = candidate if candidate in constants else self.build(candidate, self.pin_position(name))
        # A candidate built back onto the net it replaces changes nothing. It
        # passed because the first draw never held the rare condition that
        # tells the two apart, so the old function stays wrong.
        if new_net == replaced:
            raise SystemExit(f"no mending point for {name}/{pin}: the one found is {replaced} itself "
                             "(see --justify-rare)")
        for instance, moved_pin in moved:
            self.reconnected.append((instance, moved_pin, replaced, new_net))
            self.fixed_sources[(instance, moved_pin)] = candidate
        self.fixed_nets |= nets
        self.fix_points.append((f"{name}/{pin}", replaced, len(moved), len(self.new_cells) - before))

    def sibling_net(self, name, pin, net):
        """The routed net on the same pin of a register that shares the synthesized net."""
        for load, load_pin in sorted(self.synthesized.loads.get(net, [])):
            if load_pin == pin and load != name and load in self.routed.instances:
                routed_net = self.routed.instances[load][1].get(pin)
                if routed_net is not None:
                    return routed_net
        raise SystemExit(f"no register of the start shares {name}/{pin}")

    def forward_position(self, name):
        """Mean position of the start registers that a new register's output reaches."""
        cell, pins = self.synthesized.instances[name]
        frontier = [net for pin, net in pins.items() if self.synthesized.is_output(cell, pin)]
        found = []
        seen = set()
        for _ in range(8):
            following = []
            for net in frontier:
                for load, _ in self.synthesized.loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    load_cell, load_pins = self.synthesized.instances[load]
                    if LEAF_CELLS.match(load_cell):
                        if load in self.positions and load in self.routed.instances:
                            found.append(self.positions[load])
                    else:
                        following.extend(net for pin, net in load_pins.items()
                                         if self.synthesized.is_output(load_cell, pin))
            frontier = following
        if not found:
            return None
        return (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))

    def dead_cells(self):
        """Routed cells whose every output is left without a load."""
        removed_loads = {(name, pin) for name, pin, _, _ in self.reconnected}
        added_loads = {}
        for instance, pin, net, _ in self.connections:
            if net in self.routed.drivers:
                added_loads[net] = added_loads.get(net, 0) + 1
        dead = set()
        changed = True
        while changed:
            changed = False
            for name, (cell, pins) in self.routed.instances.items():
                if name in dead or LEAF_CELLS.match(cell) or cell.startswith("sg13g2_antennanp"):
                    continue
                outputs = [net for pin, net in pins.items() if self.routed.is_output(cell, pin)]
                if not outputs:
                    continue
                alive = False
                for net in outputs:
                    if self.routed.port_of.get(net) or added_loads.get(net):
                        alive = True
                        break
                    for load, load_pin in self.routed.loads.get(net, []):
                        if load in dead or (load, load_pin) in removed_loads:
                            continue
                        if self.routed.instances[load][0].startswith("sg13g2_antennanp"):
                            continue
                        alive = True
                        break
                    if alive:
                        break
                if not alive:
                    dead.add(name)
                    changed = True
        # diodes left on dead nets
        dead_nets = set()
        for name in dead:
            cell, pins = self.routed.instances[name]
            dead_nets.update(net for pin, net in pins.items() if self.routed.is_output(cell, pin))
        for name, (cell, pins) in self.routed.instances.items():
            if cell.startswith("sg13g2_antennanp") and pins.get("A") in dead_nets:
                dead.add(name)
        return sorted(dead)


def quote(name):
    return "{" + name + "}"


def write_edits(delta, changed, dead, path, scan_twins):
    new_cells = sorted(delta.new_cells.values())
    nets = sorted(set(delta.new_nets.values()), key=lambda net: int(net.rsplit("_", 1)[1]))
    with open(path, "w") as handle:
        handle.write("# Generated by eco/delta.py from the ECO's synthesis and the routed netlist.\n\n")
        handle.write("# NEW REGISTERS\n")
        for name, cell in delta.added_registers:
            handle.write(f"add_cell {quote(name)} {scan_twins.get(cell, cell)}\n")
        handle.write("\n# NEW GATES\n")
        for name, cell in new_cells:
            handle.write(f"add_cell {name} {cell}\n")
        handle.write("\n# NEW NETS\n")
        for net in nets:
            handle.write(f"add_net {net}\n")
        handle.write("\n# PINS OF NEW CELLS\n")
        for instance, pin, net, _ in delta.connections:
            handle.write(f"connect_pin_to {quote(instance)} {pin} {quote(net)}\n")
        handle.write("\n# CLOCK AND RESET PINS, ON A BRANCH OF THESE TREES\n")
        for name, pin, net in delta.branch_pins:
            handle.write(f"branch_pin {quote(name)} {pin} {quote(net)}\n")
        handle.write("\n# REGISTER INPUTS THAT CHANGE\n")
        for name, pin, old_net, new_net in delta.reconnected:
            handle.write(f"move_pin {quote(name)} {pin} {quote(old_net)} {quote(new_net)}\n")
        handle.write("\n# CELLS LEFT WITHOUT LOADS\n")
        for name in dead:
            handle.write(f"remove_cell {quote(name)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for positions")
    parser.add_argument("--synthesized", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--justify-rare", action="store_true",
                        help="add patterns that hold the rare conditions of the changed cones")
    parser.add_argument("--constant-mends", action="store_true",
                        help="let a moved gate pin take a constant, which the mapping puts on a tie")
    arguments = parser.parse_args()

    functions = liberty_functions(arguments.liberty)
    routed = Netlist(arguments.routed)
    synthesized = Netlist(arguments.synthesized)
    positions = {}
    design = defread.read(arguments.def_file)
    for name, component in design.components.items():
        positions[name] = (component["x"], component["y"])
    delta = Delta(routed, synthesized, functions, positions, arguments.prefix, arguments.justify_rare,
                  arguments.constant_mends)
    changed = delta.run()
    dead = delta.dead_cells()
    scan_twins = {cell: re.sub(r"^sg13g2_df", "sg13g2_sdf", cell) for _, cell in delta.added_registers}
    write_edits(delta, changed, dead, arguments.edits, scan_twins)

    counts = {}
    for _, cell in delta.new_cells.values():
        counts[cell] = counts.get(cell, 0) + 1
    with open(arguments.report, "w") as handle:
        handle.write(f"registers added        {len(delta.added_registers)}\n")
        handle.write(f"gates added            {len(delta.new_cells)}\n")
        handle.write(f"register pins changed  {len(changed)}\n")
        handle.write(f"signals taken from the layout  {len(delta.mapped)}\n")
        handle.write(f"inverters of layout signals    {len(delta.inverters)}\n")
        handle.write(f"cells removed          {len(dead)}\n")
        handle.write(f"cells added in all     {len(delta.added_registers) + len(delta.new_cells)}\n")
        if delta.justify_rare:
            handle.write(f"rare nets justified    {len(delta.conditions)} of {delta.rare_nets}, "
                         f"{delta.unenumerated} with over {JUSTIFY_LEAVES} leaves\n")
        handle.write("\n")
        handle.write("gates added by cell\n")
        for cell in sorted(counts):
            handle.write(f"  {cell:24s} {counts[cell]}\n")
        handle.write("\ngates added for each register input, in the order built\n")
        for pin, size in delta.cone_sizes:
            handle.write(f"  {pin:48s} {size}\n")
        handle.write("\nmending points: register input, routed net replaced, gate pins moved, gates added\n")
        for pin, replaced, moved, added in delta.fix_points:
            handle.write(f"  {pin:48s} {replaced:24s} {moved:3d} {added:3d}\n")
        handle.write("\nregisters added\n")
        for name, cell in delta.added_registers:
            handle.write(f"  {name} {cell}\n")
        handle.write("\ncells removed\n")
        for name in dead:
            handle.write(f"  {name} {routed.instances[name][0]}\n")
    with open(arguments.report) as handle:
        print(handle.read().split("\ngates added by cell")[0])


if __name__ == "__main__":
    main()
