#!/usr/bin/env python3
# Abstract comparison of two hand-off LEFs
# The outline, every pin's direction, use and shapes, and the obstructions cut round the
# keep-out must be equal. Antenna figures follow the routing inside and are not compared.
# Exit 0 when equal, 1 when they differ, 2 when a file can't be read or parsed.

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def statement(tokens, position):
    words = []
    while position < len(tokens) and tokens[position] != ";":
        words.append(tokens[position])
        position += 1
    if position == len(tokens):
        raise Unreadable("a statement has no ';'")
    return words, position + 1


def shapes(tokens, position, end_word):
    found = []
    layer = None
    while position < len(tokens):
        word = tokens[position]
        if word == end_word:
            return sorted(found), position + 1
        if word == "LAYER":
            words, position = statement(tokens, position)
            layer = words[1]
        elif word == "RECT":
            words, position = statement(tokens, position)
            if layer is None:
                raise Unreadable("a RECT comes before any LAYER")
            try:
                box = tuple(round(float(value), 3) for value in words[-4:])
            except ValueError:
                raise Unreadable(f"RECT {' '.join(words[1:])} is not four numbers")
            found.append((layer,) + box)
        elif word in ("POLYGON", "VIA", "PATH"):
            raise Unreadable(f"{word} shapes are not read")
        else:
            words, position = statement(tokens, position)
    raise Unreadable(f"no {end_word} closes a shape list")


def read_abstract(path):
    try:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    try:
        macro_at = tokens.index("MACRO")
    except ValueError:
        raise Unreadable(f"{path} has no MACRO")
    name = tokens[macro_at + 1]
    abstract = {"name": name, "outline": None, "origin": (0.0, 0.0), "class": None,
                "pins": {}, "obstructions": None}
    position = macro_at + 2
    while position < len(tokens):
        word = tokens[position]
        if word == "END" and tokens[position + 1] == name:
            break
        if word == "PIN":
            pin = tokens[position + 1]
            position += 2
            entry = {"direction": None, "use": None, "ports": []}
            while True:
                if position >= len(tokens):
                    raise Unreadable(f"pin {pin} has no END")
                word = tokens[position]
                if word == "END" and tokens[position + 1] == pin:
                    position += 2
                    break
                if word == "PORT":
                    port, position = shapes(tokens, position + 1, "END")
                    entry["ports"].append(port)
                    continue
                words, position = statement(tokens, position)
                if words[0] == "DIRECTION":
                    entry["direction"] = words[1]
                elif words[0] == "USE":
                    entry["use"] = words[1]
            entry["ports"].sort()
            if pin in abstract["pins"]:
                raise Unreadable(f"pin {pin} appears twice")
            abstract["pins"][pin] = entry
        elif word == "OBS":
            abstract["obstructions"], position = shapes(tokens, position + 1, "END")
        else:
            words, position = statement(tokens, position)
            if words[0] == "SIZE":
                abstract["outline"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                abstract["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "CLASS":
                abstract["class"] = " ".join(words[1:])
    else:
        raise Unreadable(f"macro {name} has no END")
    if abstract["outline"] is None:
        raise Unreadable(f"{path} gives no SIZE")
    if not abstract["pins"]:
        raise Unreadable(f"{path} has no pin")
    if abstract["obstructions"] is None:
        raise Unreadable(f"{path} has no OBS, so the keep-out can't be compared")
    return abstract


def compare(old, new):
    faults = []
    for key in ("name", "class", "outline", "origin"):
        if old[key] != new[key]:
            faults.append(f"{key}: {old[key]} against {new[key]}")
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        if pin not in new["pins"]:
            faults.append(f"pin {pin}: missing")
            continue
        if pin not in old["pins"]:
            faults.append(f"pin {pin}: new")
            continue
        for key in ("direction", "use", "ports"):
            if old["pins"][pin][key] != new["pins"][pin][key]:
                faults.append(f"pin {pin}: {key} {old['pins'][pin][key]} against {new['pins'][pin][key]}")
    if old["obstructions"] != new["obstructions"]:
        lost = sorted(set(old["obstructions"]) - set(new["obstructions"]))
        added = sorted(set(new["obstructions"]) - set(old["obstructions"]))
        faults.append(f"obstructions: {len(lost)} shapes only in the first, {len(added)} only in the second"
                      + (f", such as {(lost or added)[0]}" if lost or added else ""))
    return faults


def main():
    parser = argparse.ArgumentParser(description="compare the outline, pins and obstructions of two LEF abstracts")
    parser.add_argument("--old", required=True, help="the earlier release's LEF")
    parser.add_argument("--new", required=True, help="the LEF under test")
    options = parser.parse_args()
    try:
        old = read_abstract(options.old)
        new = read_abstract(options.new)
    except Unreadable as error:
        print(f"lef_compare: cannot compare: {error}")
        return 2
    shapes_of = lambda abstract: sum(len(port) for pin in abstract["pins"].values() for port in pin["ports"])
    print(f"lef_compare: {options.old}: {old['outline'][0]:.2f} x {old['outline'][1]:.2f} um, "
          f"{len(old['pins'])} pins, {shapes_of(old)} pin shapes, {len(old['obstructions'])} obstructions")
    print(f"lef_compare: {options.new}: {new['outline'][0]:.2f} x {new['outline'][1]:.2f} um, "
          f"{len(new['pins'])} pins, {shapes_of(new)} pin shapes, {len(new['obstructions'])} obstructions")
    faults = compare(old, new)
    for fault in faults[:20]:
        print(f"lef_compare: FAIL {fault}")
    if len(faults) > 20:
        print(f"lef_compare: FAIL and {len(faults) - 20} more differences")
    if faults:
        return 1
    print("lef_compare: PASS outline, pins and keep-out obstructions are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
