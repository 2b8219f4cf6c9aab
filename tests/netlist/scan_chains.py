#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist, NetlistError, is_plain_register, is_scan_flop, source, stage

CHAIN_CLOCKS = ["core_clk"] * 7 + ["ring_clk"]
OUTPUT_POLARITY = {"Q": False, "Q_N": True}


def sinks(netlist, net, inverted):
    """Scan data pins and ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.port_of.get(net, []):
            found.append(("port", port, inverted))
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            passing = stage(cell)
            if passing and pin == passing[0] and passing[1] in pins:
                pending.append((pins[passing[1]], inverted ^ passing[2]))
            elif is_scan_flop(cell) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif re.match(r"sg13g2_and2_", cell) and pin in ("A", "B"):
                # the chain's end gated by the scan enable passes in shift mode
                other = "B" if pin == "A" else "A"
                if source(netlist, pins.get(other))[0] == "scan_en":
                    pending.append((pins["X"], inverted))
    return found


def describe(driver, inverted):
    if driver is None:
        return "a constant or nothing"
    return f"{'inverted ' if inverted else ''}{driver}"


def flop_output(netlist, name):
    cell, pins = netlist.instances[name]
    outputs = [(pins[pin], polarity) for pin, polarity in OUTPUT_POLARITY.items() if pin in pins]
    return outputs


def trace(netlist, chain, faults):
    start = f"scan_in[{chain}]"
    target = f"scan_out[{chain}]"
    if netlist.ports.get(start) != "input" or netlist.ports.get(target) != "output":
        faults.append(f"chain {chain}: the netlist has no {start} or {target}")
        return None
    members = []
    inverted = False
    frontier = [(start, False)]
    while True:
        reached = []
        for net, polarity in frontier:
            reached.extend(sinks(netlist, net, polarity))
        flops = [item for item in reached if item[0] == "flop"]
        ports = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out")]
        where = members[-1] if members else start
        if len(flops) + len(ports) == 0:
            faults.append(f"chain {chain}: {where} reaches no scan input and no scan output")
            return None
        if len(flops) + len(ports) > 1:
            names = ", ".join(item[1] for item in flops + ports)
            faults.append(f"chain {chain}: {where} fans out to several scan inputs ({names})")
            return None
        kind, name, inverted = (flops + ports)[0]
        if kind == "port":
            if name != target:
                faults.append(f"chain {chain}: {where} reaches {name} instead of {target}")
                return None
            return members, inverted
        if name in members:
            faults.append(f"chain {chain}: the chain closes on itself at {name}")
            return None
        members.append(name)
        frontier = [(net, inverted ^ polarity) for net, polarity in flop_output(netlist, name)]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="hoarfrost_me")
    parser.add_argument("--plusargs", help="write the chain lengths and clocks for the testbench")
    parser.add_argument("--stitched", help="chain report of the stitching step, to compare lengths with")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, NetlistError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    faults = []
    scan_flops = set()
    clock_gates = 0
    for name, (cell, pins) in netlist.instances.items():
        if is_plain_register(cell):
            faults.append(f"{name} is a {cell}, not a scan flip-flop")
        elif is_scan_flop(cell):
            scan_flops.add(name)
        elif cell.startswith("sg13g2_slgcp"):
            clock_gates += 1
            enable, enable_inverted = source(netlist, pins.get("SCE"))
            if enable != "scan_en" or enable_inverted:
                faults.append(f"test enable of clock gate {name} comes from {describe(enable, enable_inverted)}")

    # CHAINS
    chains = []
    stitched = set()
    for chain, expected_clock in enumerate(CHAIN_CLOCKS):
        result = trace(netlist, chain, faults)
        if result is None:
            chains.append(None)
            continue
        members, inverted = result
        if not members:
            faults.append(f"chain {chain} has no flip-flop")
        clocks = {}
        for name in members:
            clock, _ = source(netlist, netlist.instances[name][1].get("CLK"), through_clock_gates=True)
            clocks.setdefault(clock, []).append(name)
            enable, enable_inverted = source(netlist, netlist.instances[name][1].get("SCE"))
            if enable != "scan_en" or enable_inverted:
                faults.append(f"chain {chain}: scan enable of {name} comes from {describe(enable, enable_inverted)}")
        if len(clocks) > 1:
            summary = ", ".join(f"{len(names)} on {clock}" for clock, names in clocks.items())
            faults.append(f"chain {chain} mixes clocks: {summary}")
        clock = next(iter(clocks)) if clocks else None
        if members and clock != expected_clock:
            faults.append(f"chain {chain} runs on {clock}, not {expected_clock}")
        overlap = stitched.intersection(members)
        if overlap:
            faults.append(f"chain {chain} shares {len(overlap)} flip-flops with another chain")
        stitched.update(members)
        chains.append((members, clock, inverted))

    if arguments.stitched:
        with open(arguments.stitched) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) < 3 or not fields[0].isdigit():
                    continue
                chain, length = int(fields[0]), int(fields[2])
                entry = chains[chain] if chain < len(chains) else None
                if entry is not None and len(entry[0]) != length:
                    faults.append(f"chain {chain} has {len(entry[0])} flip-flops, the stitching step reported {length}")

    # Spare flip-flops hold their scan enable and reset on tie cells and sit
    # on no chain until a metal change puts them to use.
    spares = set()
    for name in scan_flops - stitched:
        pins = netlist.instances[name][1]
        tied = [source(netlist, pins.get(pin))[0] for pin in ("SCE", "RESET_B")]
        if all(driver and "/" in driver and netlist.instances[driver.split("/")[0]][0].startswith("sg13g2_tie")
               for driver in tied):
            spares.add(name)
    missing = sorted(scan_flops - stitched - spares)
    if missing:
        faults.append(f"{len(missing)} scan flip-flops are on no chain, for example {missing[0]}")

    # REPORT
    print(f"{'chain':>5}  {'clock':<9} {'length':>6}  {'inverted':<8}  first / last")
    for chain, entry in enumerate(chains):
        if entry is None:
            print(f"{chain:>5}  {'-':<9} {'-':>6}  {'-':<8}  broken")
            continue
        members, clock, inverted = entry
        ends = f"{members[0]} / {members[-1]}" if members else "-"
        print(f"{chain:>5}  {clock or '-':<9} {len(members):>6}  {'yes' if inverted else 'no':<8}  {ends}")
    print(f"{len(stitched)} of {len(scan_flops)} scan flip-flops on chains, {len(spares)} spares with tied scan enable "
          f"and reset, {clock_gates} clock gates")

    if arguments.plusargs and not faults:
        with open(arguments.plusargs, "w") as handle:
            for chain, (members, clock, inverted) in enumerate(chains):
                handle.write(f"+chain{chain}_length={len(members)}\n")
                handle.write(f"+chain{chain}_inverted={int(inverted)}\n")

    for fault in faults:
        print(f"SCAN CHAINS FAIL: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
