#!/usr/bin/env python3
# Base layer fingerprint of a DEF

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

FORMAT = "1"
BAND_UM = 27.2
FILL_MASTER = re.compile(r"__(fill|decap|tapvpwrvgnd)_\d+$")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRE_TYPES = ("ROUTED", "FIXED", "COVER", "SHIELD")
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK")
SECTIONS = ("outline", "components", "supply")


class Unreadable(Exception):
    pass


def digest(entries):
    hasher = hashlib.sha256()
    for entry in sorted(entries):
        hasher.update(entry.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()[:16]


# Token lists of one section's statements
def statements(lines, section):
    pending = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            if pending:
                raise Unreadable(f"{section} ends inside a statement")
            return
        for word in words:
            if word == ";":
                yield pending
                pending = []
            elif word.endswith(";") and word != ";":
                pending.append(word[:-1])
                yield pending
                pending = []
            else:
                pending.append(word)
    raise Unreadable(f"no END {section}")


def skip_section(lines, section):
    for line in lines:
        if line.split()[:2] == ["END", section]:
            return
    raise Unreadable(f"no END {section}")


# Point at a token, with '*' for the previous coordinate
def point(tokens, at, previous):
    if tokens[at] != "(":
        raise Unreadable(f"a point is expected at '{' '.join(tokens[at:at + 4])}'")
    end = tokens.index(")", at)
    values = tokens[at + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable(f"a point has {len(values)} values")
    x = previous[0] if values[0] == "*" else values[0]
    y = previous[1] if values[1] == "*" else values[1]
    if not (x.lstrip("-").isdigit() and y.lstrip("-").isdigit()):
        raise Unreadable(f"a point reads ( {' '.join(values)} )")
    extension = values[2] if len(values) == 3 else ""
    return (x, y, extension), end + 1


def read_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unreadable(f"a component reads '{' '.join(tokens[:6])}'")
    name = tokens[1].replace("\\", "")
    master = tokens[2]
    status = "UNPLACED"
    place = None
    at = 3
    while at < len(tokens):
        if tokens[at] != "+":
            at += 1
            continue
        keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
        if keyword in PLACEMENTS:
            (x, y, _), after = point(tokens, at + 2, ("0", "0"))
            if after >= len(tokens) or tokens[after] not in ORIENTATIONS:
                raise Unreadable(f"component {name} has no orientation")
            status = keyword
            place = (x, y, tokens[after])
            at = after + 1
        elif keyword == "UNPLACED":
            status = keyword
            at += 2
        else:
            at += 2
    return name, master, status, place


# Name, use, connections and wiring of one special net, the wiring as (group, entry) pairs
def read_special_net(tokens, vias):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"a special net reads '{' '.join(tokens[:6])}'")
    name = tokens[1].replace("\\", "")
    connections = []
    wiring = []
    use = ""
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        end = tokens.index(")", at)
        connections.append(" ".join(tokens[at + 1:end]))
        at = end + 1
    while at < len(tokens):
        if tokens[at] != "+":
            raise Unreadable(f"net {name} has '{tokens[at]}' where an option is expected")
        keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
        at += 2
        if keyword in WIRE_TYPES:
            if keyword == "SHIELD":
                at += 1
            at = read_wire(tokens, at, name, vias, wiring)
        elif keyword in ("RECT", "POLYGON"):
            layer = tokens[at]
            at += 1
            mask = ""
            if tokens[at:at + 2] == ["+", "MASK"]:
                mask = tokens[at + 2]
                at += 3
            corners = []
            while at < len(tokens) and tokens[at] == "(":
                corner, at = point(tokens, at, corners[-1] if corners else ("0", "0"))
                corners.append(corner)
            wiring.append((layer, f"{keyword} {layer} {mask} {corners}"))
        elif keyword == "VIA":
            via = tokens[at]
            at += 1
            if tokens[at:at + 2] == ["+", "MASK"]:
                via += " MASK " + tokens[at + 2]
                at += 3
            if at < len(tokens) and tokens[at] in ORIENTATIONS:
                via += " " + tokens[at]
                at += 1
            if tokens[at:at + 1] != ["("]:
                raise Unreadable(f"net {name} places via {via} at no point")
            while at < len(tokens) and tokens[at] == "(":
                corner, at = point(tokens, at, ("0", "0"))
                wiring.append((vias.get(via.split()[0], "via " + via.split()[0]), f"VIA {via} {corner}"))
        else:
            if keyword == "USE":
                use = tokens[at]
            while at < len(tokens) and tokens[at] != "+":
                at += 1
    return name, use, connections, wiring


# Segments and vias of one wiring statement and its NEW parts
def read_wire(tokens, at, net, vias, wiring):
    while True:
        if at + 1 >= len(tokens):
            raise Unreadable(f"net {net} ends inside its wiring")
        layer = tokens[at]
        width = tokens[at + 1]
        at += 2
        options = {}
        while tokens[at:at + 1] == ["+"] and at + 1 < len(tokens) and tokens[at + 1] in WIRE_OPTIONS:
            options[tokens[at + 1]] = tokens[at + 2]
            at += 3
        style = f"{width} {options.get('SHAPE', '')} {options.get('STYLE', '')} {options.get('MASK', '')}"
        previous = None
        while at < len(tokens) and tokens[at] not in ("NEW", "+"):
            if tokens[at] == "(":
                here, at = point(tokens, at, previous or ("0", "0"))
                if previous is not None:
                    ends = sorted([previous, here])
                    wiring.append((layer, f"{layer} {style} {ends}"))
                previous = here
            else:
                via = tokens[at]
                at += 1
                if tokens[at:at + 1] == ["DO"]:
                    via += " " + " ".join(tokens[at:at + 7])
                    at += 7
                if previous is None:
                    raise Unreadable(f"net {net} places via {via} before any point")
                name = via.split()[0]
                wiring.append((vias.get(name, "via " + name), f"{via} {style} {previous}"))
        if at >= len(tokens) or tokens[at] == "+":
            return at
        at += 1


# Groups of a DEF's base layers, as {(section, kind, where): (count, hash)}
def read_base(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    scale = None
    die = None
    rows = []
    vias = {}
    via_texts = {}
    components = None
    supply = {}
    supply_pins = defaultdict(list)
    band = None
    with handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                scale = int(words[3])
                band = round(BAND_UM * scale)
            elif head == "DIEAREA":
                die = " ".join(words[1:])
            elif head == "ROW":
                rows.append(" ".join(words[1:]))
            elif head == "VIAS":
                for tokens in statements(lines, "VIAS"):
                    text = " ".join(tokens)
                    via_texts[tokens[1]] = text
                    cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", text)
                    vias[tokens[1]] = cut.group(1) if cut else "via " + tokens[1]
            elif head == "COMPONENTS":
                if band is None:
                    raise Unreadable("COMPONENTS comes before UNITS DISTANCE MICRONS")
                components = defaultdict(list)
                declared = int(words[1])
                count = 0
                for tokens in statements(lines, "COMPONENTS"):
                    name, master, status, place = read_component(tokens)
                    count += 1
                    kind = "fill" if FILL_MASTER.search(master) else "cells"
                    if place is None:
                        components[(kind, "unplaced")].append(f"{name} {master} {status}")
                        continue
                    x, y, orient = place
                    index = int(y) // band
                    where = f"y={index * BAND_UM:.2f}:{(index + 1) * BAND_UM:.2f}"
                    components[(kind, where)].append(f"{name} {master} {status} {x} {y} {orient}")
                if count != declared:
                    raise Unreadable(f"COMPONENTS declares {declared} and holds {count}")
            elif head == "PINS":
                for tokens in statements(lines, "PINS"):
                    text = " ".join(tokens)
                    if re.search(r"\+ USE (POWER|GROUND)\b", text):
                        net = re.search(r"\+ NET (\S+)", text)
                        supply_pins[net.group(1) if net else tokens[1]].append(text)
            elif head == "SPECIALNETS":
                declared = int(words[1])
                count = 0
                for tokens in statements(lines, "SPECIALNETS"):
                    name, use, connections, wiring = read_special_net(tokens, vias)
                    count += 1
                    if use in ("POWER", "GROUND"):
                        supply[name] = (use, connections, wiring)
                if count != declared:
                    raise Unreadable(f"SPECIALNETS declares {declared} and holds {count}")
            elif head in ("NETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                          "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"):
                skip_section(lines, head)
    if scale is None or die is None:
        raise Unreadable(f"{path} gives no units or no die area")
    if components is None:
        raise Unreadable(f"{path} has no COMPONENTS section")

    groups = {}
    groups[("outline", "die", "-")] = (1, digest([die]))
    groups[("outline", "rows", "-")] = (len(rows), digest(rows))
    for (kind, where), entries in components.items():
        groups[("components", kind, where)] = (len(entries), digest(entries))
    used_vias = set()
    for name, (use, connections, wiring) in supply.items():
        groups[("supply", name, "net")] = (len(connections), digest([use] + connections))
        by_layer = defaultdict(list)
        for layer, entry in wiring:
            by_layer[layer].append(entry)
            words = entry.split()
            used_vias.add(words[1] if words[0] == "VIA" else words[0])
        for layer, entries in by_layer.items():
            groups[("supply", name, layer.replace(" ", ":"))] = (len(entries), digest(entries))
        if supply_pins.get(name):
            groups[("supply", name, "pins")] = (len(supply_pins[name]), digest(supply_pins[name]))
    defined = [via_texts[name] for name in sorted(used_vias) if name in via_texts]
    if defined:
        groups[("supply", "vias", "defined")] = (len(defined), digest(defined))
    return groups, len(supply)


def group_name(key):
    section, kind, where = key
    return f"{section} {kind}" if where == "-" else f"{section} {kind} {where}"


def read_fingerprint(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    settings = {}
    groups = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) == 2 and words[0] in ("format", "band_um"):
            settings[words[0]] = words[1]
            continue
        if len(words) != 5 or words[0] not in SECTIONS or not words[3].isdigit() \
                or not re.fullmatch(r"[0-9a-f]{16}", words[4]):
            raise Unreadable(f"{path} line {number} can't be parsed: {line[:80]}")
        groups[tuple(words[:3])] = (int(words[3]), words[4])
    if settings.get("format") != FORMAT:
        raise Unreadable(f"{path} is not a fingerprint of format {FORMAT}")
    if settings.get("band_um") != f"{BAND_UM}":
        raise Unreadable(f"{path} uses bands of {settings.get('band_um')} um, this script {BAND_UM} um")
    if not groups:
        raise Unreadable(f"{path} holds no group")
    return groups


def write(options, groups, supply_nets):
    cells = sum(count for (section, kind, _), (count, _) in groups.items() if section == "components")
    lines = [
        "# Base layer fingerprint",
        f"# Generated by scripts/base_fingerprint.py from the {options.label}.",
        "# Each line hashes one group: components by class and y band, supply wiring by net and layer.",
        f"# {cells} components, {supply_nets} supply nets, source sha256 {file_digest(options.def_file)}",
        f"format {FORMAT}",
        f"band_um {BAND_UM}",
    ]
    for key in sorted(groups, key=lambda key: (SECTIONS.index(key[0]), key[1], band_order(key[2]))):
        count, value = groups[key]
        lines.append(f"{key[0]} {key[1]} {key[2]} {count} {value}")
    temporary = options.write + ".part"
    try:
        with open(temporary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(temporary, options.write)
    except OSError as error:
        raise Unreadable(f"cannot write {options.write}: {error.strerror}")
    print(f"base: wrote {len(groups)} groups of {options.def_file} to {options.write}")


def file_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def band_order(where):
    match = re.match(r"y=(-?[0-9.]+):", where)
    return (0, float(match.group(1)), "") if match else (1, 0.0, where)


def check(options, groups):
    committed = read_fingerprint(options.check)
    if options.only:
        groups = {key: value for key, value in groups.items() if key[0] == options.only}
        committed = {key: value for key, value in committed.items() if key[0] == options.only}
        if not committed:
            raise Unreadable(f"{options.check} holds no {options.only} group")
    faults = []
    for key in sorted(set(groups) | set(committed), key=lambda key: (SECTIONS.index(key[0]), key[1], band_order(key[2]))):
        name = group_name(key)
        if key not in groups:
            faults.append(f"{name}: missing from the DEF, {committed[key][0]} in the fingerprint")
        elif key not in committed:
            faults.append(f"{name}: {groups[key][0]} in the DEF, none in the fingerprint")
        elif groups[key][0] != committed[key][0]:
            faults.append(f"{name}: {groups[key][0]} in the DEF, {committed[key][0]} in the fingerprint")
        elif groups[key][1] != committed[key][1]:
            faults.append(f"{name}: {groups[key][0]} in both, content differs")
    for fault in faults:
        print(f"base: FAIL {fault}")
    scope = f"{options.only} groups" if options.only else "groups"
    if faults:
        print(f"base: FAIL {len(faults)} of {len(committed)} {scope} differ from {options.check}")
        return 1
    print(f"base: PASS {len(committed)} {scope} equal to {options.check}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="write or check the base layer fingerprint of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE")
    action.add_argument("--check", metavar="FILE")
    parser.add_argument("--only", choices=SECTIONS, help="compare one section of the fingerprint alone")
    parser.add_argument("--label", help="source named in the written header, such as the release and run of the DEF")
    options = parser.parse_args()
    if options.only and not options.check:
        parser.error("--only goes with --check")
    if options.write and not options.label:
        parser.error("--write needs --label")

    print(f"base: reading {options.def_file}", flush=True)
    try:
        groups, supply_nets = read_base(options.def_file)
        cells = sum(count for (section, _, _), (count, _) in groups.items() if section == "components")
        print(f"base: {cells} components, {supply_nets} supply nets, {len(groups)} groups", flush=True)
        if options.write:
            if not supply_nets or not cells:
                raise Unreadable(f"{options.def_file} has no supply wiring or no components to fingerprint")
            write(options, groups, supply_nets)
            return 0
        return check(options, groups)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"base: cannot {'write' if options.write else 'check'}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
