#!/usr/bin/env python3
"""Scan shift check."""

import argparse
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time
import traceback

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
STATEMENT = re.compile(r"^\s*(?:(?:module|input|output|inout|wire|reg|supply0|supply1|assign)\b[^;]*;|endmodule\b)",
                       re.M)
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^[ \t]*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({IDENTIFIER}(?:\[\d+\])?)\s*=\s*({IDENTIFIER}(?:\[\d+\])?)\s*;", re.M)
RESULT = re.compile(
    r"^scan_shift: chain (\d+) (\S+) length (\d+) walking_one (\d+) pattern_0011 (\d+)/(\d+) "
    r"idle_changes (\d+)\s+(ok|FAIL)\s*$", re.M)
CASE_LINE = re.compile(r"^swap\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)$")
TIMEOUT_S = 1200


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.pins = {}
        self.pin_spans = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self.ports_of = {}
        self._read()

    def _find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        self.alias[net] = root
        return root

    def _read(self):
        # Read every instance and its pin connections
        for match in INSTANCE.finditer(self.text):
            cell, instance, body = match.group(1), plain(match.group(2)), match.group(3)
            if cell in KEYWORDS:
                continue
            pins = {}
            spans = {}
            for pin in PIN.finditer(body):
                pins[pin.group(1)] = plain(pin.group(2))
                spans[pin.group(1)] = (match.start(3) + pin.start(2), match.start(3) + pin.end(2))
            if not pins and body.strip():
                raise CheckError(f"unparsed connections of {instance}")
            self.cells[instance] = plain(cell)
            self.pins[instance] = pins
            self.pin_spans[instance] = spans
        if not self.cells:
            raise CheckError("no instances read")
        self._check_read()

        # Join the nets of each assign
        for left, right in ASSIGN.findall(self.text):
            self.alias[self._find(plain(left))] = self._find(plain(right))
        assigns = len(re.findall(r"^\s*assign\b", self.text, re.M))
        if assigns != len(ASSIGN.findall(self.text)):
            raise CheckError("an assign that is not a plain net")

        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if net:
                    self.loads.setdefault(self._find(net), []).append((instance, pin))
                if net and pin in ("X", "Y", "GCLK"):
                    self.drivers[self._find(net)] = instance
        for net in list(self.alias):
            if net.startswith("scan_out["):
                self.ports_of.setdefault(self._find(net), []).append(net)

    def _check_read(self):
        # Fail on any text that is neither a declaration, an assign nor a read instance
        rest = INSTANCE.sub(lambda match: "" if match.group(1) not in KEYWORDS else match.group(0), self.text)
        rest = STATEMENT.sub("", rest)
        for line in rest.splitlines():
            if line.strip():
                raise CheckError(f"unparsed netlist text: {line.strip()[:80]}")

    def net(self, name):
        return self._find(name)

    def is_scan_flop(self, instance):
        return "SCD" in self.pins[instance] and "Q" in self.pins[instance]

    def repeater(self, instance):
        # Return the output pin and inversion of a buffer or inverter, else None
        names = set(self.pins[instance])
        if names == {"A", "X"}:
            return "X", 0
        if names == {"A", "Y"}:
            return "Y", 1
        return None

    def links(self, net):
        # Follow a net through buffers and inverters to scan data pins and scan outputs
        found = []
        stack = [(self.net(net), 0)]
        seen = set()
        while stack:
            current, inversion = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.ports_of.get(current, []):
                found.append(("port", port, inversion))
            for instance, pin in self.loads.get(current, []):
                if pin == "SCD" and self.is_scan_flop(instance):
                    found.append(("flop", instance, inversion))
                    continue
                repeater = self.repeater(instance)
                if repeater and pin == "A":
                    output = self.pins[instance].get(repeater[0])
                    if output:
                        stack.append((self.net(output), inversion ^ repeater[1]))
        return found

    def source(self, net):
        # Follow a net back through buffers and inverters to the port or cell that drives it
        net = self.net(net)
        inversions = 0
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return net, inversions
            if not self.repeater(driver):
                return driver, inversions
            inversions += self.repeater(driver)[1]
            net = self.net(self.pins[driver].get("A", ""))
        return net, inversions

    def clock_source(self, instance):
        # Follow a flop's clock back through buffers and clock gates to a port
        net = self.net(self.pins[instance].get("CLK", ""))
        gated = False
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return net, gated
            if "GCLK" in self.pins[driver]:
                gated = True
                net = self.net(self.pins[driver].get("CLK", ""))
            elif self.repeater(driver):
                net = self.net(self.pins[driver].get("A", ""))
            else:
                return f"logic at {driver}", gated
        return "a clock path of more than 64 cells", gated

    def trace(self, chain):
        # Walk one chain from its scan input, flop by flop, to a scan output
        order = []
        visited = set()
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            links = self.links(net)
            if not links:
                return order, inversions, "ends without reaching a scan output"
            if len(links) > 1:
                targets = ", ".join(target for _, target, _ in links[:3])
                return order, inversions, f"forks after {len(order)} flops to {targets}"
            kind, target, inversion = links[0]
            inversions += inversion
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    return order, inversions, f"comes out on {target}"
                return order, inversions, None
            if target in visited:
                return order, inversions, f"loops back to {target}"
            visited.add(target)
            order.append(target)
            net = self.pins[target]["Q"]


def read_report(path, chains):
    order = {chain: [] for chain in range(chains)}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2 or not words[0].isdigit() or int(words[0]) >= chains:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        order[int(words[0])].append(words[1].replace("\\", ""))
    if not any(order.values()):
        raise CheckError(f"{path}: no chains listed")
    return order


def apply_case(netlist, traced, case_path, output):
    # Exchange the scan data connections of two flops given by chain and position
    text = netlist.text
    edits = []
    for line in pathlib.Path(case_path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = CASE_LINE.match(line)
        if not match:
            raise CheckError(f"{case_path}: unparsed line: {line}")
        first_chain, first_place, second_chain, second_place = map(int, match.groups())
        flops = []
        for chain, place in ((first_chain, first_place), (second_chain, second_place)):
            if chain not in traced or not 1 <= place <= len(traced[chain]):
                raise CheckError(f"{case_path}: no flop {place} in chain {chain}")
            flops.append(traced[chain][place - 1])
        spans = [netlist.pin_spans[flop]["SCD"] for flop in flops]
        values = [text[start:end] for start, end in spans]
        edits.append((spans[0], values[1]))
        edits.append((spans[1], values[0]))
        say(f"case: swap scan data of {flops[0]} (chain {first_chain} flop {first_place}) "
            f"and {flops[1]} (chain {second_chain} flop {second_place})")
    if not edits:
        raise CheckError(f"{case_path}: no change given")
    for (start, end), value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    pathlib.Path(output).write_text(text)
    return output


def run(command, log, label):
    say(f"{label}: started")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{label} stopped after {TIMEOUT_S} s")
    say(f"{label}: exit {status} in {time.monotonic() - start:.1f} s, log {log}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain order written by the stitch")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--top", default="scan_shift_tb")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--build", required=True, help="build command with {list}, {top} and {folder}")
    parser.add_argument("--run", required=True, help="run command with {folder} and {plusargs}")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--case")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for path in [args.netlist, args.report, args.testbench, *args.models]:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"missing file {path}")

    # Read the stitch report and trace the netlist
    say(f"netlist {args.netlist}")
    report = read_report(args.report, args.chains)
    netlist = Netlist(pathlib.Path(args.netlist).read_text())
    # Spare flops and clock gates stand off the chains with every input tied low until an ECO
    # takes one, so they are left out by name. Any other flop off a chain still fails.
    spares = {instance for instance in netlist.cells if instance.startswith("spare_")}
    flops = sum(netlist.is_scan_flop(instance) for instance in netlist.cells if instance not in spares)
    say(f"{len(netlist.cells)} instances, {flops} scan flops, {len(spares)} spare cells")

    # Make the bad input from the traced chains
    netlist_path = pathlib.Path(args.netlist).resolve()
    if args.case:
        traced = {chain: netlist.trace(chain)[0] for chain in range(args.chains)}
        netlist_path = apply_case(netlist, traced, args.case, folder / "netlist.v").resolve()
        netlist = Netlist(netlist_path.read_text())

    # Compare each traced chain with the report

    faults = []
    trace = {}
    behind_gates = {}
    for chain in range(args.chains):
        order, inversions, fault = netlist.trace(chain)
        trace[chain] = order
        if fault:
            faults.append(f"chain {chain}: trace {fault}")
        if inversions % 2:
            faults.append(f"chain {chain}: inverts")
        expected = report[chain]
        if order != expected:
            place = next((index for index, pair in enumerate(zip(order, expected)) if pair[0] != pair[1]),
                         min(len(order), len(expected)))
            faults.append(f"chain {chain}: traced order leaves the report at flop {place + 1}")
        sources = [netlist.clock_source(flop) for flop in order]
        clocks = sorted({source for source, _ in sources})
        gated = sum(gate for _, gate in sources)
        behind_gates[chain] = gated
        expected_clock = "clk_reg" if chain == args.chains - 1 else "clk_line"
        if clocks and clocks != [netlist.net(expected_clock)]:
            faults.append(f"chain {chain}: flops clocked from {', '.join(clocks)}")
        say(f"chain {chain}: traced {len(order)} flops, report {len(expected)}, "
            f"clocks {', '.join(clocks) or 'none'}, {gated} behind clock gates")
    # Check that every clock gate takes scan_en as its test enable
    gates = [instance for instance, pins in netlist.pins.items() if "GCLK" in pins and instance not in spares]
    for gate in gates:
        source, inversions = netlist.source(netlist.pins[gate].get("SCE", ""))
        if source != netlist.net("scan_en") or inversions % 2:
            inverted = "inverted " if inversions % 2 else ""
            faults.append(f"clock gate {gate}: test enable from {inverted}{source or 'nothing'}")
    say(f"{len(gates)} clock gates, test enable checked")

    listed = sum(len(order) for order in report.values())
    if listed != flops:
        faults.append(f"report lists {listed} flops, netlist has {flops} scan flops")

    # Build the simulation with the kit's cell models
    window = max(len(order) for order in list(trace.values()) + list(report.values())) + args.margin
    file_list = folder / "files.f"
    file_list.write_text("\n".join([*(str(pathlib.Path(path).resolve()) for path in args.models),
                                    str(netlist_path), str(pathlib.Path(args.testbench).resolve())]) + "\n")
    objects = folder / "obj"
    build = shlex.split(args.build.format(list=file_list, top=args.top, folder=objects))
    if run(build, folder / "build.log", "build") != 0:
        raise CheckError(f"build failed, see {folder / 'build.log'}")

    # Shift the patterns through every chain
    command = shlex.split(args.run.format(folder=objects, plusargs=f"+window={window}"))
    status = run(command, folder / "sim.log", "shift")
    results = {int(match[0]): match for match in RESULT.findall((folder / "sim.log").read_text())}
    if sorted(results) != list(range(args.chains)):
        raise CheckError(f"simulation reported chains {sorted(results)}, see {folder / 'sim.log'}")

    # Compare measured lengths with the report and the trace
    rows = ["chain  clock     measured  report  traced  gated  walking_one  pattern_0011  idle  result"]
    for chain in range(args.chains):
        _, clock, length, ones, errors, checked, idle, verdict = results[chain]
        length = int(length)
        expected_clock = "clk_reg" if chain == args.chains - 1 else "clk_line"
        good = (verdict == "ok" and clock == expected_clock and length == len(report[chain])
                and length == len(trace[chain]))
        if verdict != "ok":
            faults.append(f"chain {chain}: shift failed (walking one seen {ones} times, "
                          f"{errors} of {checked} pattern bits wrong, {idle} idle changes)")
        if length != len(report[chain]):
            faults.append(f"chain {chain}: measured {length} flops, report {len(report[chain])}")
        rows.append(f"{chain:5d}  {clock:8s}  {length:8d}  {len(report[chain]):6d}  {len(trace[chain]):6d}  "
                    f"{behind_gates[chain]:5d}  "
                    f"{ones:>11s}  {errors + '/' + checked:>12s}  {idle:>4s}  {'ok' if good else 'FAIL'}")
    if status != 0 and not faults:
        faults.append(f"simulation exit {status}")

    summary = "\n".join(rows + [f"FAIL {fault}" for fault in faults]
                        + [f"check: {'FAIL' if faults else 'PASS'}"])
    (folder / "result.txt").write_text(summary + "\n")
    print(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"scan_shift: cannot run: {error}", flush=True)
        print("check: FAIL")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("scan_shift: cannot run: the script stopped", flush=True)
        print("check: FAIL")
        sys.exit(2)
