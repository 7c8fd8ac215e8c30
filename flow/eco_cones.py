#!/usr/bin/env python3
# Clock gate cones of a patched synthesis

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"cones: FAIL {message}", flush=True)
    sys.exit(1)


# Read pin directions and sequential cells from Liberty
def read_liberty(paths):
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as source:
            for line in source:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    if match:
                        pin = match.group(1)
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match and pin is not None:
                        directions[cell][pin] = match.group(1)
                    if re.match(r'(ff|latch|ff_bank|latch_bank)\s*\(', text):
                        sequential.add(cell)
                depth += text.count("{") - text.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    if not directions:
        fail("no cells in the Liberty files")
    return directions, sequential


# Read a flat structural netlist
def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, flags=re.S)
    if not match:
        fail(f"no module in {path}")
    body = match.group(3)
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            rest = statement[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name.strip()}[{bit}]"] = head
            else:
                for name in rest.split(","):
                    ports[name.strip()] = head
            continue
        if head in ("wire", "assign"):
            if head == "assign":
                fail(f"assign statement in the netlist: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("\\"):
                net = re.sub(r"\s+", "", net[1:])
            pins[pin] = net
        instances[name] = (master, pins)
    return ports, instances


def read_record(path):
    record = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                fail(f"unparsed line in {path}: {line.strip()}")
            record[fields[0]] = fields[2]
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="register record of the patched synthesis")
    parser.add_argument("--base-registers", required=True, help="register record of the base release")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--gate-master", default="sky130_fd_sc_hd__sdlclkp_")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions, sequential = read_liberty(args.liberty)
    print(f"cones: {len(directions)} Liberty cells, {len(sequential)} sequential", flush=True)
    ports, instances = read_netlist(args.netlist)
    print(f"cones: {len(instances)} instances and {len(ports)} port bits in {args.netlist}", flush=True)

    # Map every net to its driver
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"{name} is of {master}, which no Liberty file gives")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{name}/{pin} is not a pin of {master}")
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Registers of the patched synthesis and those that the base already holds
    patched = read_record(args.registers)
    base = read_record(args.base_registers)
    new_registers = {patched[rtl] for rtl in patched if rtl not in base}
    base_instance = {patched[rtl]: base[rtl] for rtl in patched if rtl in base}
    print(f"cones: {len(new_registers)} registers that the base does not hold", flush=True)

    # Find the clock gates whose output clocks a macro pin
    gates = []
    for name, (master, pins) in instances.items():
        if not master.startswith(args.gate_master):
            continue
        targets = [(load, pin) for load, pin in loads[pins["GCLK"]]
                   if instances[load][0] not in sequential and not instances[load][0].startswith("sky130_fd_sc_hd__")]
        if targets:
            if len(targets) != 1 or len(loads[pins["GCLK"]]) != 1:
                fail(f"clock gate {name} drives {len(loads[pins['GCLK']])} pins")
            gates.append((name, master, pins, targets[0]))
    print(f"cones: {len(gates)} clock gates drive macro pins", flush=True)
    if not gates:
        fail("no clock gate drives a macro pin")

    # Trace each gate enable and each new register's inputs back to registers, ports and constants
    cone_cells = {}
    leaves = {}
    registers = {}
    pending = []
    for name, master, pins, target in gates:
        pending.append(pins["GATE"])
    for name in sorted(new_registers):
        if name not in instances:
            fail(f"new register {name} is not in the netlist")
        master, pins = instances[name]
        registers[name] = ("new", name)
        for pin, net in pins.items():
            if directions[master][pin] == "input" and pin != "CLK":
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'b[01]", net):
            leaves[net] = ("constant", net[-1])
            continue
        if net not in drivers:
            if ports.get(net) != "input":
                fail(f"net {net} has no driver")
            leaves[net] = ("port", net)
            continue
        name, pin = drivers[net]
        master, pins = instances[name]
        if master in sequential:
            if name in new_registers:
                leaves[net] = ("register", name, pin, "new")
            elif name in base_instance:
                leaves[net] = ("register", base_instance[name], pin, "base")
            else:
                fail(f"register {name} is in neither register record")
            continue
        if not master.startswith("sky130_fd_sc_hd__") and not master.startswith("sg13g2_"):
            fail(f"cone reaches the macro {name}")
        cone_cells[name] = (master, pins)
        for pin, input_net in pins.items():
            if directions[master][pin] == "input":
                pending.append(input_net)
    print(f"cones: {len(cone_cells)} cells and {len(leaves)} leaf nets", flush=True)

    # Write the cones for the ECO stage
    with open(args.output, "w") as table:
        print("# generated by flow/eco_cones.py from the patched synthesis", file=table)
        for name, master, pins, (macro, macro_pin) in sorted(gates):
            pin_list = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            print(f"gate\t{name}\t{master}\t{macro}\t{macro_pin}\t{pin_list}", file=table)
        for name in sorted(new_registers):
            master, pins = instances[name]
            pin_list = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            print(f"register\t{name}\t{master}\t{pin_list}", file=table)
        for name, (master, pins) in sorted(cone_cells.items()):
            pin_list = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            print(f"cell\t{name}\t{master}\t{pin_list}", file=table)
        for net, leaf in sorted(leaves.items()):
            print("leaf\t" + net + "\t" + "\t".join(leaf), file=table)
    print(f"cones: PASS {len(gates)} gates, {len(new_registers)} new registers, {len(cone_cells)} cells written to {args.output}", flush=True)


if __name__ == "__main__":
    main()
