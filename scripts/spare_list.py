#!/usr/bin/env python3
# Spare cell list of a final layout, for the hand-off views
# One line a spare cell: name, cluster, kind, cell, lower-left corner in um, orientation and
# placement status. Every cluster must hold its tie cell and one cell of each kind that the
# others hold, and every spare must be FIXED.
# Exit 0 with the list written, 1 when the spares break that rule, 2 when the DEF can't be read.

import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(
    r"^\s*-\s+(?P<name>\S+)\s+(?P<cell>\S+)(?P<rest>.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(?P<status>FIXED|PLACED|COVER)\s+\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s+(?P<orient>\S+)")
SPARE = re.compile(r"^spare_(?P<cluster>\d+)_(?P<kind>[a-z0-9]+)_(?P<index>\d+)$")


class Unreadable(Exception):
    pass


def read_spares(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path} gives no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    spares = []
    statements = section.group(2).split(";")
    for statement in statements:
        if not statement.strip():
            continue
        match = COMPONENT.match(statement + ";")
        if not match:
            raise Unreadable(f"a component statement can't be parsed: {statement.strip()[:80]}")
        name = match.group("name").replace("\\", "")
        if not name.startswith("spare_"):
            continue
        kind = SPARE.match(name)
        if not kind:
            raise Unreadable(f"spare {name} does not follow spare_<cluster>_<kind>_<n>")
        place = PLACEMENT.search(match.group("rest"))
        if not place:
            raise Unreadable(f"spare {name} has no placement")
        spares.append({
            "name": name, "cell": match.group("cell"), "cluster": int(kind.group("cluster")),
            "kind": kind.group("kind"), "x": int(place.group("x")) / scale, "y": int(place.group("y")) / scale,
            "orient": place.group("orient"), "status": place.group("status")})
    return spares


def main():
    parser = argparse.ArgumentParser(description="list the spare cells of a final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    try:
        spares = read_spares(options.def_file)
    except Unreadable as error:
        print(f"spare_list: cannot list: {error}")
        return 2
    if not spares:
        print(f"spare_list: FAIL no spare cell in {options.def_file}")
        return 1

    # Each cluster holds a tie and the same mix
    clusters = defaultdict(lambda: defaultdict(int))
    for spare in spares:
        clusters[spare["cluster"]][spare["kind"]] += 1
    kinds = sorted({kind for mix in clusters.values() for kind in mix})
    faults = []
    for cluster, mix in sorted(clusters.items()):
        if "tie" not in mix:
            faults.append(f"cluster {cluster} has no tie cell")
        missing = [kind for kind in kinds if kind not in mix]
        if missing:
            faults.append(f"cluster {cluster} lacks {', '.join(missing)}")
    faults += [f"{spare['name']} is {spare['status']}, not FIXED" for spare in spares if spare["status"] != "FIXED"]
    for fault in faults[:10]:
        print(f"spare_list: FAIL {fault}")
    if faults:
        return 1

    with open(options.output, "w") as handle:
        handle.write(f"# Spare cells of {options.def_file.split('/')[-1]}: {len(spares)} cells in {len(clusters)} clusters\n")
        handle.write("# Inputs are tied to the cluster's tie cell and outputs are open. A metal-only change\n")
        handle.write("# reconnects them; x and y are the lower-left corner in um.\n")
        handle.write(f"{'name':<24} {'cluster':>7} {'kind':<6} {'cell':<28} {'x_um':>10} {'y_um':>10} orient status\n")
        for spare in sorted(spares, key=lambda item: (item["cluster"], item["kind"], item["name"])):
            handle.write(f"{spare['name']:<24} {spare['cluster']:>7} {spare['kind']:<6} {spare['cell']:<28} "
                         f"{spare['x']:>10.3f} {spare['y']:>10.3f} {spare['orient']:<6} {spare['status']}\n")
    print(f"spare_list: {len(spares)} spare cells in {len(clusters)} clusters, {len(kinds)} kinds, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
