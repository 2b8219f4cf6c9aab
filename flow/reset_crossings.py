#!/usr/bin/env python3
"""Reset crossings inside a clock domain, read from a gate-level netlist.

A reset that is asserted asynchronously to a domain's clock, other than the
domain's own reset, may clear a register just before a clock edge. A register
or clock gate enable of that domain that takes data from such a register, and
is not cleared by the same reset, can then see the change in its setup window,
and two of them can see it differently. For every register data input and
every clock gate enable, this check follows the logic back to the registers
that feed it (scan inputs left out: the functional mode holds scan enable
low) and fails where:

  - a source register is cleared, at once, by a reset pin that is neither the
    destination domain's own reset nor one that also clears the destination,
  - and the destination is not the first stage of a synchronizer
    (an instance whose name holds '.first_stage'),
  - and the pair is not one of the allowed pairs given with --allow.

A register's reset is followed back through logic and through the resets of
reset synchronizers to the input pins that assert it, so the ring's view of
the core reset counts as asserted by both reset pins. An input named with
--static (a test mode pin, held still in the functional mode) asserts nothing.
The clock of a register
is followed back through buffers and clock gates to an input pin, and one
that reaches none of the given clock pins fails. A register whose clock is a
tie cell's output (an unused spare) never takes data and is counted apart.

Usage: reset_crossings.py NETLIST --liberty LIB [--liberty LIB ...]
           --domain CLOCK_PIN=RESET_PIN [...] [--static PIN ...]
           [--allow SOURCE:DEST:REASON ...]
           [--report FILE]

SOURCE and DEST are instance names with '*' as a wildcard. The report lists
every crossing found, allowed or not; the exit status is 1 if any is not
allowed, and 2 if the netlist or a library can't be read.
"""

import argparse
import fnmatch
import re
import sys


def read_liberty_directions(paths):
    """Cell name -> {pin: direction} for every cell of the libraries."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text):
            name = match.group(1)
            start = match.end()
            following = re.search(r'\bcell\s*\(', text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', body[pin.end():])
                if direction:
                    pins[pin.group(1)] = direction.group(1)
            cells[name] = pins
    if not cells:
        raise ValueError("no cells in the libraries")
    return cells


IDENT = r'(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?'


def normal(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\s+', '', name)


def split_expression(expr):
    """Nets of a connection expression: a net, a bit, a constant or a concatenation."""
    expr = expr.strip()
    if not expr:
        return []
    if expr.startswith('{') and expr.endswith('}'):
        parts = []
        for item in re.findall(r"\\\S+(?:\s*\[\d+\])?|[^,\s{}]+(?:\s*\[\d+\])?", expr[1:-1]):
            parts.extend(split_expression(item))
        return parts
    if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", expr):
        return []
    return [normal(expr)]


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        self.inputs = set()
        self.cells = {}                       # instance -> (type, {pin: [nets]})
        self.driver = {}                      # net -> (instance, pin) or ('<input>', name)
        self.aliases = {}                     # net -> net it is assigned from
        modules = re.findall(r'\bmodule\b.*?\bendmodule\b', text, flags=re.S)
        if len(modules) != 1:
            raise ValueError(f"{path}: expected one module, found {len(modules)}")
        body = modules[0]
        for statement in re.split(r';', body):
            statement = statement.strip()
            if not statement or statement.startswith('module') or statement == 'endmodule':
                continue
            head = statement.split(None, 1)[0]
            if head in ('input', 'output', 'wire', 'inout'):
                if head == 'input':
                    rest = statement.split(None, 1)[1]
                    width = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest, flags=re.S)
                    names = width.group(3) if width else rest
                    for name in re.split(r'\s*,\s*', names.strip()):
                        if width:
                            high, low = int(width.group(1)), int(width.group(2))
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.inputs.add(f"{normal(name)}[{bit}]")
                        else:
                            self.inputs.add(normal(name))
                continue
            if head == 'assign':
                match = re.fullmatch(r'assign\s+(.+?)\s*=\s*(.+)', statement, flags=re.S)
                if not match:
                    raise ValueError(f"unread statement: {statement[:80]}")
                left = split_expression(match.group(1))
                right = split_expression(match.group(2))
                if len(left) == 1 and len(right) == 1:
                    self.aliases[left[0]] = right[0]
                elif len(left) == 1 and not right:
                    self.aliases[left[0]] = None
                else:
                    raise ValueError(f"unread assign: {statement[:80]}")
                continue
            match = re.fullmatch(r'([\w$]+)\s+(' + r'\\\S+|[\w$]+' + r')\s*\((.*)\)', statement, flags=re.S)
            if not match:
                raise ValueError(f"unread statement: {statement[:80]}")
            kind, instance, ports = match.group(1), normal(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', ports):
                pins[pin.group(1)] = split_expression(pin.group(2))
            self.cells[instance] = (kind, pins)
        self.library = library
        for name in self.inputs:
            self.driver[name] = ('<input>', name)
        for instance, (kind, pins) in self.cells.items():
            directions = library.get(kind)
            for pin, nets in pins.items():
                if directions is None:
                    continue                   # a macro: its outputs end every cone
                if directions.get(pin) == 'output':
                    for net in nets:
                        self.driver[net] = (instance, pin)
        for instance, (kind, pins) in self.cells.items():
            if kind not in library:
                for nets in pins.values():
                    for net in nets:
                        self.driver.setdefault(net, (instance, '<macro>'))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
            if net is None:
                return None
        return net

    def source_of(self, net):
        net = self.resolve(net)
        if net is None:
            return None
        return self.driver.get(net)

    def kind(self, instance):
        return self.cells[instance][0]

    def is_register(self, instance):
        pins = self.library.get(self.kind(instance), {})
        return 'CLK' in pins and 'D' in pins and 'Q' in pins

    def is_clock_gate(self, instance):
        pins = self.library.get(self.kind(instance), {})
        return 'GATE' in pins and 'GCLK' in pins

    def inputs_of(self, instance):
        kind, pins = self.cells[instance]
        directions = self.library.get(kind, {})
        return [(pin, nets) for pin, nets in pins.items() if directions.get(pin) == 'input']


TIED = '<tie>'


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--domain', action='append', required=True, help='CLOCK_PIN=RESET_PIN')
    parser.add_argument('--static', action='append', default=[], help='an input pin held still in the mode checked')
    parser.add_argument('--allow', action='append', default=[], help='SOURCE:DEST:REASON')
    parser.add_argument('--report')
    args = parser.parse_args()

    try:
        library = read_liberty_directions(args.liberty)
        netlist = Netlist(args.netlist, library)
    except (OSError, ValueError) as error:
        print(f"reset_crossings: cannot read the input: {error}", file=sys.stderr)
        return 2

    own_reset = dict(item.split('=', 1) for item in args.domain)
    allowed = []
    for item in args.allow:
        source, dest, reason = item.split(':', 2)
        allowed.append((source, dest, reason, [0]))

    reset_memo = {}

    def asserted_by(net, stack=()):
        """Input pins that assert a reset net at once."""
        net = netlist.resolve(net)
        if net is None:
            return frozenset()
        if net in reset_memo:
            return reset_memo[net]
        if net in stack:
            return frozenset()
        source = netlist.source_of(net)
        result = frozenset()
        if source is None:
            result = frozenset()
        elif source[0] == '<input>':
            result = frozenset() if source[1] in args.static else frozenset([source[1]])
        elif source[1] == '<macro>':
            result = frozenset()
        else:
            instance = source[0]
            if netlist.is_register(instance):
                result = register_reset(instance, stack + (net,))
            else:
                parts = set()
                for _, nets in netlist.inputs_of(instance):
                    for input_net in nets:
                        parts |= asserted_by(input_net, stack + (net,))
                result = frozenset(parts)
        reset_memo[net] = result
        return result

    def register_reset(instance, stack=()):
        pins = netlist.cells[instance][1]
        nets = pins.get('RESET_B') or pins.get('RESET') or pins.get('SET_B') or []
        parts = set()
        for net in nets:
            parts |= asserted_by(net, stack)
        return frozenset(parts)

    clock_memo = {}

    def clock_of(net, depth=0):
        net = netlist.resolve(net)
        if net in clock_memo:
            return clock_memo[net]
        source = netlist.source_of(net) if net is not None else None
        result = None
        if depth > 64 or source is None:
            result = None
        elif source[0] == '<input>':
            result = source[1]
        elif source[1] == '<macro>':
            result = None
        elif netlist.is_clock_gate(source[0]):
            result = clock_of(netlist.cells[source[0]][1]['CLK'][0], depth + 1)
        else:
            inputs = netlist.inputs_of(source[0])
            if not inputs:
                result = TIED
            elif len(inputs) == 1 and len(inputs[0][1]) == 1:
                result = clock_of(inputs[0][1][0], depth + 1)
        clock_memo[net] = result
        return result

    cone_memo = {}

    def source_registers(net):
        """Registers whose outputs reach a net through logic alone."""
        net = netlist.resolve(net)
        if net is None:
            return frozenset()
        if net in cone_memo:
            return cone_memo[net]
        cone_memo[net] = frozenset()           # cuts a combinational loop
        source = netlist.source_of(net)
        result = frozenset()
        if source is None or source[0] == '<input>' or source[1] == '<macro>':
            result = frozenset()
        elif netlist.is_register(source[0]):
            result = frozenset([source[0]])
        elif netlist.is_clock_gate(source[0]):
            result = frozenset()
        else:
            parts = set()
            for _, nets in netlist.inputs_of(source[0]):
                for input_net in nets:
                    parts |= source_registers(input_net)
            result = frozenset(parts)
        cone_memo[net] = result
        return result

    destinations = []
    for instance in netlist.cells:
        if netlist.is_register(instance):
            clock = clock_of(netlist.cells[instance][1]['CLK'][0])
            data_pins = [pin for pin, _ in netlist.inputs_of(instance)
                         if pin not in ('CLK', 'RESET_B', 'RESET', 'SET_B', 'SCD', 'SCE')]
            destinations.append((instance, clock, data_pins, register_reset(instance)))
        elif netlist.is_clock_gate(instance):
            clock = clock_of(netlist.cells[instance][1]['CLK'][0])
            destinations.append((instance, clock, ['GATE'], frozenset()))

    lines = []
    failures = 0
    crossings = 0
    allowed_count = 0
    for instance, clock, data_pins, dest_reset in sorted(destinations):
        if clock not in own_reset:
            continue
        if '.first_stage' in instance:
            continue
        pins = netlist.cells[instance][1]
        sources = set()
        for pin in data_pins:
            for net in pins.get(pin, []):
                sources |= source_registers(net)
        for source in sorted(sources):
            foreign = register_reset(source) - {own_reset[clock]} - dest_reset
            if not foreign:
                continue
            crossings += 1
            reason = None
            for pattern_source, pattern_dest, why, count in allowed:
                if fnmatch.fnmatchcase(source, pattern_source) and fnmatch.fnmatchcase(instance, pattern_dest):
                    reason = why
                    count[0] += 1
                    break
            status = f"allowed: {reason}" if reason else "FAIL"
            failures += reason is None
            allowed_count += reason is not None
            lines.append(f"{status}: {instance} ({clock}, reset by {', '.join(sorted(dest_reset)) or 'none'}) "
                         f"takes data from {source}, cleared at once by {', '.join(sorted(foreign))}")
    tied = sum(1 for _, clock, _, _ in destinations if clock == TIED)
    for instance, clock, _, _ in sorted(destinations):
        if clock == TIED:
            continue
        if clock not in own_reset:
            lines.append(f"FAIL: {instance} has a clock traced to {clock or 'no input pin'}, which is no domain given")
            failures += 1
    for pattern_source, pattern_dest, why, count in allowed:
        if count[0] == 0:
            lines.append(f"FAIL: the allowed pair {pattern_source} -> {pattern_dest} matches no crossing")
            failures += 1
    checked = sum(1 for _, clock, _, _ in destinations if clock in own_reset)
    summary = (f"reset crossings: {checked} registers and clock gates in the domains "
               f"{', '.join(f'{c} (own reset {r})' for c, r in sorted(own_reset.items()))} read from "
               f"{args.netlist}; {crossings} crossings, {allowed_count} allowed, "
               f"{failures} failures")
    if tied:
        summary += f"; {tied} registers with a clock on a tie cell, which never take data, not checked"
    output = '\n'.join(lines + [summary, 'RESET CROSSINGS ' + ('FAIL' if failures else 'PASS')]) + '\n'
    sys.stdout.write(output)
    if args.report:
        with open(args.report, 'w') as report:
            report.write(output)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
