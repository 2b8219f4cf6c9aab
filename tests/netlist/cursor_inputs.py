#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist, NetlistError, is_plain_register, is_scan_flop, source

# The cursor SRAM keeps its contents across a core reset, so nothing that an
# asynchronous reset moves may reach its pins within one register stage. The
# pin registers and the registers that feed them must have their asynchronous
# reset and set pins tied off.
DEFAULT_MACRO = "u_input.u_cursor.u_macro"
ASYNC_PINS = ("RESET_B", "SET_B")
CONSTANT_CELLS = re.compile(r"sg13g2_tie(hi|lo)")


def is_register(cell):
    return is_plain_register(cell) or is_scan_flop(cell)


def constant(netlist, net):
    """True when a net is a literal or comes from a tie cell through buffers."""
    if net is None:
        return False
    if net.startswith("1'b"):
        return True
    driver, _ = source(netlist, net)
    if driver is None or "/" not in driver:
        return False
    return CONSTANT_CELLS.match(netlist.instances[driver.rsplit("/", 1)[0]][0]) is not None


def fan_in(netlist, nets):
    """Registers, ports and macros met going back from nets through logic."""
    registers = set()
    others = set()
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            raise NetlistError(f"net {net} has no driver")
        name, pin = driver
        if name == "port":
            others.add(f"port {pin}")
            continue
        cell, pins = netlist.instances[name]
        if is_register(cell):
            registers.add(name)
            continue
        if cell.startswith("RM_IHPSG13") or cell.startswith("sg13g2_slgcp"):
            others.add(f"{cell} {name}")
            continue
        for input_pin, input_net in pins.items():
            if not netlist.is_output(cell, input_pin):
                pending.append(input_net)
    return registers, others


def main():
    parser = argparse.ArgumentParser(description="Check the cursor SRAM's inputs for asynchronous resets.")
    parser.add_argument("netlist")
    parser.add_argument("--macro", default=DEFAULT_MACRO)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
    except (NetlistError, OSError) as error:
        print(f"CURSOR INPUTS FAIL: {error}")
        return 1

    macros = [name for name, (cell, _) in netlist.instances.items()
              if cell.startswith("RM_IHPSG13") and name.startswith(arguments.macro)]
    if len(macros) != 1:
        print(f"CURSOR INPUTS FAIL: {len(macros)} macros named {arguments.macro}")
        return 1
    macro = macros[0]
    cell, pins = netlist.instances[macro]
    inputs = [net for pin, net in pins.items()
              if not netlist.is_output(cell, pin) and pin != "A_CLK" and not pin.startswith("A_DLY")]

    failures = []
    try:
        first, first_others = fan_in(netlist, inputs)
        feeding = [netlist.instances[name][1]["D"] for name in sorted(first) if "D" in netlist.instances[name][1]]
        second, second_others = fan_in(netlist, feeding)
    except NetlistError as error:
        print(f"CURSOR INPUTS FAIL: {error}")
        return 1

    if not first:
        failures.append("no register drives the macro's inputs")
    for level, registers in (("pin register", first), ("feeding register", second - first)):
        for name in sorted(registers):
            register_cell, register_pins = netlist.instances[name]
            for pin in ASYNC_PINS:
                if pin in register_pins and not constant(netlist, register_pins[pin]):
                    failures.append(f"{level} {name} ({register_cell}) has {pin} on {register_pins[pin]}")
    for other in sorted(first_others | second_others):
        if not other.startswith("port scan_en") and not other.startswith("port test_mode"):
            failures.append(f"input cone reaches {other}")

    print(f"{macro}: {len(inputs)} input pins, {len(first)} pin registers, "
          f"{len(second - first)} feeding registers")
    for failure in failures[:40]:
        print(f"- {failure}")
    if len(failures) > 40:
        print(f"- and {len(failures) - 40} more")
    print("CURSOR INPUTS PASS" if not failures else f"CURSOR INPUTS FAIL: {len(failures)} findings")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
