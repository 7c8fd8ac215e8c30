#!/usr/bin/env python3
# Wire length on each layer of some nets, before and after a change
# Reads the regular wiring of the named nets from two DEFs and prints, for each routing
# layer, the length in each and the difference, and the vias by cut layer.
# Exit 0 with the table printed, 1 when a named net is in neither DEF, 2 when a DEF can't be read.

import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


class Unreadable(Exception):
    pass


def net_statements(path, names):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise Unreadable(f"{path} has no UNITS or NETS section")
    statements = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match and match.group(1) in names:
            statements[match.group(1)] = statement
    return float(units.group(1)), statements


def via_layers(path):
    """Cut layer of each via that the DEF defines, by its first cut layer name."""
    with open(path) as handle:
        text = handle.read()
    layers = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if match:
                cut = re.search(r"\b(mcon|via[0-9]?)\b", match.group(2))
                layers[match.group(1)] = cut.group(1) if cut else "via"
    return layers


def measure(statement, scale, defined):
    """Length in um on each layer and vias on each cut layer of one net's regular wiring."""
    lengths = defaultdict(float)
    vias = defaultdict(int)
    routing = statement.split("+ ROUTED", 1)
    if len(routing) < 2:
        return lengths, vias
    for part in re.split(r"\bNEW\b", routing[1]):
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        for x, y in POINT.findall(part):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / scale
        tail = POINT.split(part)[-1].split()
        for token in tail:
            if token in defined or re.match(r"^(mcon|via|M\d+M\d+|L1M1)", token):
                vias[defined.get(token, token)] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser(description="wire length by layer of some nets in two DEFs")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True, help="net names, one a line, a tab before any note")
    options = parser.parse_args()
    try:
        with open(options.nets) as handle:
            names = [line.split("\t")[0].strip() for line in handle if line.strip()]
        scale_before, before = net_statements(options.before, set(names))
        scale_after, after = net_statements(options.after, set(names))
        defined = {**via_layers(options.before), **via_layers(options.after)}
    except (Unreadable, OSError) as error:
        print(f"layers: cannot measure: {error}")
        return 2
    missing = [name for name in names if name not in before and name not in after]
    if missing:
        print(f"layers: FAIL {len(missing)} nets are in neither DEF, such as {missing[0]}")
        return 1

    totals = {"before": defaultdict(float), "after": defaultdict(float)}
    cuts = {"before": defaultdict(int), "after": defaultdict(int)}
    for name in names:
        for side, statements, scale in (("before", before, scale_before), ("after", after, scale_after)):
            if name in statements:
                lengths, vias = measure(statements[name], scale, defined)
                for layer, length in lengths.items():
                    totals[side][layer] += length
                for layer, count in vias.items():
                    cuts[side][layer] += count
    print(f"layers: {len(names)} nets, {sum(1 for name in names if name in before)} of them in {options.before}")
    print(f"{'layer':<8} {'before_um':>10} {'after_um':>10} {'change_um':>10}")
    for layer in sorted(set(totals["before"]) | set(totals["after"])):
        old, new = totals["before"][layer], totals["after"][layer]
        print(f"{layer:<8} {old:>10.1f} {new:>10.1f} {new - old:>+10.1f}")
    print(f"{'via':<8} {'before':>10} {'after':>10} {'change':>10}")
    for layer in sorted(set(cuts["before"]) | set(cuts["after"])):
        old, new = cuts["before"][layer], cuts["after"][layer]
        print(f"{layer:<8} {old:>10d} {new:>10d} {new - old:>+10d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
