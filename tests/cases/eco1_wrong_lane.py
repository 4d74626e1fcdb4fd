#!/usr/bin/env python3
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
LOGIC = ("BUF", "HB", "INV", "AND2", "NAND2")


def read_cells(text):
    cells = {}
    for match in CELL.finditer(text):
        kind, name, pins = match.groups()
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name.lstrip("\\")] = (kind, pins, match)
    return cells


def source(cells, drivers, net):
    while net in drivers:
        kind, pins, _ = cells[drivers[net]]
        if not kind.startswith(("BUF", "HB")):
            break
        net = pins["A"]
    return net


def gate_on_locked(cells, drivers, net, locked, depth=4):
    # the first NAND2 in the register's input cone that reads the lane's locked net
    net = source(cells, drivers, net)
    if depth == 0 or net not in drivers:
        return None
    name = drivers[net]
    kind, pins, _ = cells[name]
    if not kind.startswith(LOGIC):
        return None
    inputs = [pin for pin in pins if pin != "Y"]
    if kind.startswith("NAND2"):
        reading = [pin for pin in inputs if source(cells, drivers, pins[pin]) == locked]
        if len(reading) == 1:
            return name, reading[0]
    for pin in inputs:
        found = gate_on_locked(cells, drivers, pins[pin], locked, depth - 1)
        if found:
            return found
    return None


def first_gate(netlist, cells, drivers):
    for port in range(4):
        partition = cells.get(f"u_port{port}")
        if partition is None:
            sys.exit(f"{netlist}: no partition u_port{port}")
        locked = [partition[1].get(f"txs_l{lane}_locked") for lane in range(4)]
        if not all(locked):
            sys.exit(f"{netlist}: a locked pin of u_port{port} has no net")
        for lane in range(4):
            for bit in ("request", "acknowledge"):
                prefix = f"u_output_p{port}_l{lane}.txs_{bit}_q"
                registers = [name for name in cells if name.startswith(prefix)]
                if len(registers) != 1:
                    sys.exit(f"{netlist}: {len(registers)} registers of p{port}_l{lane} {bit}")
                found = gate_on_locked(cells, drivers, cells[registers[0]][1]["D"], locked[lane])
                if found:
                    return f"txs_p{port}_l{lane}_{bit}", found, locked[(lane + 1) % 4]
    sys.exit(f"{netlist}: no ECO gate is a NAND2 on a locked net")


# usage: eco1_wrong_lane.py ECO_NETLIST OUT
# Takes the first request or acknowledge bit whose ECO gate is a NAND2 on the lane's locked net,
# moves that input to the next lane's locked net in OUT, and prints the bit's output port.
def main():
    netlist, out = sys.argv[1], sys.argv[2]
    with open(netlist) as handle:
        text = handle.read()
    cells = read_cells(text)
    drivers = {pins["Y"]: name for name, (_, pins, _) in cells.items() if "Y" in pins}

    port, (gate, pin), wrong = first_gate(netlist, cells, drivers)
    kind, pins, match = cells[gate]
    instance = match.group(0)
    changed = instance.replace(f".{pin}({pins[pin]})", f".{pin}({wrong})", 1)
    if changed == instance:
        sys.exit(f"{netlist}: pin {pin} of {gate} is not written as .{pin}({pins[pin]})")
    with open(out, "w") as handle:
        handle.write(text[:match.start()] + changed + text[match.end():])

    sys.stderr.write(f"{port}: {gate} ({kind}) pin {pin} from {pins[pin]} to {wrong}\n")
    print(port)


if __name__ == "__main__":
    main()
