#!/usr/bin/env python3
# Spare cell list of a final layout

import argparse
import hashlib
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(
    r"^\s*-\s+(?P<name>\S+)\s+(?P<cell>\S+)(?P<rest>.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(?P<status>FIXED|PLACED|COVER)\s+\(\s*(?P<x>-?\d+)\s+(?P<y>-?\d+)\s*\)\s+(?P<orient>\S+)")
SPARE = re.compile(r"^spare_(?P<cluster>\d+)_(?P<kind>[a-z0-9]+)_(?P<index>\d+)$")
TIED_PIN = re.compile(r"^(spare_\d+_[a-z0-9]+_\d+)/(\S+)$")

# A used spare flop keeps SCD and SCE tied, so that the released chains stay as they are.
TIED_BY_KIND = {"flop": {"SCD", "SCE"}}


class Unreadable(Exception):
    pass


# Directions of the signal pins of some cells in a LEF, as {master: {pin: direction}}
def read_pins(path, masters):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    pins = {}
    macro = pin = None
    direction = use = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1] if words[1] in masters else None
            if macro:
                pins[macro] = {}
        elif macro and words[0] == "PIN" and len(words) > 1:
            pin, direction, use = words[1], None, "SIGNAL"
        elif macro and pin and words[0] == "DIRECTION":
            direction = words[1]
        elif macro and pin and words[0] == "USE":
            use = words[1]
        elif macro and words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                if direction is None:
                    raise Unreadable(f"{path} gives pin {pin} of {macro} no direction")
                if use not in ("POWER", "GROUND"):
                    pins[macro][pin] = direction
                pin = None
            elif words[1] == macro:
                macro = None
    missing = sorted(set(masters) - set(pins))
    if missing:
        raise Unreadable(f"{path} holds no cell {', '.join(missing)}")
    return pins


# Spares of a DEF, the net on each spare pin, and the members of every net
def read_layout(path):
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
    for statement in section.group(2).split(";"):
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

    # Read each net's connections, which stand before its first option
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no NETS section")
    declared = int(section.group(1))
    members = {}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", statement)
        if not head:
            raise Unreadable(f"a net statement can't be parsed: {statement.strip()[:80]}")
        rest = statement[head.end():].lstrip()
        if rest and not rest.startswith("+"):
            raise Unreadable(f"net {head.group(1)} has a connection that can't be parsed: {rest[:80]}")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
        members[head.group(1).replace("\\", "")] = pins
    if len(members) != declared:
        raise Unreadable(f"NETS declares {declared} and holds {len(members)} nets")
    net_of = {}
    for net, pins in members.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                net_of[(inst, pin)] = net
    return spares, net_of, members


# Give each spare its use, and return the faults of those connected only in part
# A free spare has every input on its own cluster's tie net and its output open. Any other
# spare is used, and must have every input on a net of the logic, apart from the pins tied by
# intent, and drive a load.
def classify(spares, pins, net_of, members, tied_inputs):
    tie_nets = {}
    for spare in spares:
        if spare["kind"] == "tie" and (spare["name"], "LO") in net_of:
            tie_nets[net_of[(spare["name"], "LO")]] = spare["cluster"]
    own_tie = {cluster: net for net, cluster in tie_nets.items()}
    faults = []
    for spare in spares:
        if spare["kind"] == "tie":
            spare["use"] = "tie"
            continue
        low = own_tie.get(spare["cluster"])
        free = True
        drives = False
        problems = []
        for pin, direction in sorted(pins[spare["cell"]].items()):
            net = net_of.get((spare["name"], pin))
            if direction in ("INPUT", "INOUT"):
                if net is None:
                    free = False
                    problems.append(f"input {pin} is open")
                elif net != low:
                    free = False
                    if net in tie_nets:
                        problems.append(f"input {pin} is on the tie net of cluster {tie_nets[net]}")
                elif pin not in TIED_BY_KIND.get(spare["kind"], set()) and f"{spare['name']}/{pin}" not in tied_inputs:
                    problems.append(f"input {pin} stays on its tie net")
            if direction != "INPUT" and net is not None and len(members[net]) > 1:
                free = False
                drives = True
        spare["use"] = "free" if free else "used"
        if free or low is None:
            continue
        if not drives:
            problems.append("its output drives no load")
        faults += [f"{spare['name']} is used, but {problem}" for problem in problems]
    return faults


# Shut-in spares of the spare report's access file, as {spare: [pin]}, and the count it judged
# The file must name the very DEF that is listed, by its hash.
def read_access(path, def_path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
        with open(def_path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise Unreadable(f"cannot read {error.filename}: {error.strerror}")
    recorded = None
    judged = None
    shut = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "def_sha256" and len(words) == 2:
            recorded = words[1]
        elif words[0] == "judged" and len(words) == 6 and words[1].isdigit() and words[2:4] == ["free", "spares"]:
            judged = int(words[1])
        elif words[0] == "shut_in" and len(words) == 3 and SPARE.match(words[1]):
            shut[words[1]] = words[2].split(",")
        else:
            raise Unreadable(f"{path} line {number} can't be parsed: {line[:80]}")
    if recorded is None or judged is None:
        raise Unreadable(f"{path} gives no def_sha256 or no judged line")
    if recorded != digest:
        raise Unreadable(f"{path} judged another layout than {def_path} (sha256 {recorded[:12]}, not {digest[:12]})")
    return shut, judged


def read_spares(path, cell_lef, tied_inputs):
    spares, net_of, members = read_layout(path)
    pins = read_pins(cell_lef, {spare["cell"] for spare in spares})
    faults = classify(spares, pins, net_of, members, tied_inputs)
    return spares, faults


def main():
    parser = argparse.ArgumentParser(description="list the spare cells of a final DEF with their use")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="cell LEF that gives the spares' pin directions")
    parser.add_argument("--output", required=True)
    parser.add_argument("--base", help="DEF of the base layout, to name the spares taken since")
    access = parser.add_mutually_exclusive_group(required=True)
    access.add_argument("--access", help="the spare report's pin access file of the same DEF, which names the shut-in spares")
    access.add_argument("--connections-only", action="store_true",
                        help="judge use by connections alone, for cases that change no metal")
    parser.add_argument("--tied-input", action="append", default=[], metavar="SPARE/PIN",
                        help="input that a used spare keeps on its tie net by intent")
    options = parser.parse_args()
    for pin in options.tied_input:
        if not TIED_PIN.match(pin):
            print(f"spare_list: cannot list: --tied-input {pin} does not read as spare_<cluster>_<kind>_<n>/PIN")
            return 2
    try:
        spares, use_faults = read_spares(options.def_file, options.lef, set(options.tied_input))
        shut, judged = read_access(options.access, options.def_file) if options.access else ({}, None)
        base = None
        if options.base:
            base_spares, _ = read_spares(options.base, options.lef, set(options.tied_input))
            base = {spare["name"]: spare["use"] for spare in base_spares}
    except Unreadable as error:
        print(f"spare_list: cannot list: {error}")
        return 2
    if not spares:
        print(f"spare_list: FAIL no spare cell in {options.def_file}")
        return 1
    names = {spare["name"] for spare in spares}

    # Mark the free spares that the report found shut in
    # The report and the list must agree on which spares are free, or the access file belongs
    # to another test of use.
    free_names = {spare["name"] for spare in spares if spare["use"] == "free"}
    if judged is not None and judged != len(free_names):
        print(f"spare_list: cannot list: {options.access} judged {judged} free spares, the list finds {len(free_names)}")
        return 2
    for name in sorted(set(shut) - free_names):
        print(f"spare_list: cannot list: {options.access} names {name} shut in, which the list does not find free")
        return 2
    for spare in spares:
        spare["shut"] = shut.get(spare["name"], [])
    for pin in options.tied_input:
        if pin.split("/")[0] not in names:
            print(f"spare_list: cannot list: --tied-input {pin} names no spare of {options.def_file}")
            return 2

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
    faults += use_faults

    # Compare the spares with the base's
    if base is not None:
        faults += [f"{name} is not in the base" for name in sorted(names - set(base))]
        faults += [f"{name} of the base is missing" for name in sorted(set(base) - names)]
        for spare in spares:
            before = base.get(spare["name"])
            if before is None or spare["use"] == before:
                spare["since"] = "-"
            else:
                spare["since"] = "taken" if spare["use"] == "used" else "freed"
    for fault in faults[:10]:
        print(f"spare_list: FAIL {fault}")
    if len(faults) > 10:
        print(f"spare_list: FAIL {len(faults) - 10} more faults")
    if faults:
        return 1

    # Write the list
    used = [spare for spare in spares if spare["use"] == "used"]
    closed = [spare for spare in spares if spare["use"] == "free" and spare["shut"]]
    free = [spare for spare in spares if spare["use"] == "free" and not spare["shut"]]
    taken = [spare for spare in spares if spare.get("since") == "taken"]
    ties = len(spares) - len(free) - len(closed) - len(used)
    with open(options.output, "w") as handle:
        handle.write(f"# Spare cells of {options.def_file.split('/')[-1]}: {len(spares)} cells in {len(clusters)} clusters, "
                     f"{len(free)} free, {len(closed)} shut in, {len(used)} used and {ties} tie cells\n")
        handle.write("# A free spare has every input on its cluster's tie net and its output open, every pin within\n")
        handle.write("# the router's reach, and can take a metal-only change. A shut-in spare is connected as a free\n")
        handle.write("# one, but the routed metal of other nets covers the pins in shut_pins, so it is not offered.\n")
        handle.write("# A used spare serves the logic and is not offered again.\n")
        if options.access:
            handle.write(f"# Pin access was judged by the spare report on this DEF ({options.access.split('/')[-1]}).\n")
        else:
            handle.write("# Pin access was not judged, so a spare listed free may still be shut in.\n")
        if base is not None:
            handle.write(f"# since_base reads 'taken' for a spare used here and free in the base layout "
                         f"({options.base.split('/')[-1]}, {len(taken)} taken), and 'freed' for the reverse.\n")
        handle.write("# x and y are the lower-left corner in um.\n")
        handle.write(f"{'name':<24} {'cluster':>7} {'kind':<6} {'cell':<28} {'x_um':>10} {'y_um':>10} orient status use  "
                     f"shut_pins")
        handle.write("  since_base\n" if base is not None else "\n")
        for spare in sorted(spares, key=lambda item: (item["cluster"], item["kind"], item["name"])):
            use = "shut" if spare["shut"] else spare["use"]
            pins = ",".join(spare["shut"]) or "-"
            handle.write(f"{spare['name']:<24} {spare['cluster']:>7} {spare['kind']:<6} {spare['cell']:<28} "
                         f"{spare['x']:>10.3f} {spare['y']:>10.3f} {spare['orient']:<6} {spare['status']:<6} {use:<4} ")
            handle.write(f"{pins:<9}  {spare['since']}\n" if base is not None else f"{pins}\n")
    print(f"spare_list: {len(spares)} spare cells in {len(clusters)} clusters, {len(kinds)} kinds, "
          f"{len(free)} free, {len(closed)} shut in, {len(used)} used, written to {options.output}")
    for spare in closed:
        print(f"spare_list: {spare['name']} is shut in at {', '.join(spare['shut'])}, and not offered")
    for spare in used:
        print(f"spare_list: {spare['name']} is used" + (", taken since the base" if spare.get("since") == "taken" else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
