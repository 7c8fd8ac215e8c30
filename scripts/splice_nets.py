#!/usr/bin/env python3
# Splice routed nets into a DEF
# The nets named in the list take their statements from the routed DEF, and every other
# line of the target DEF stays as it is. A net must keep its connections, and a via that
# the routed nets use is added to the VIAS section when the target lacks it. With --base,
# every other net must also read exactly as in that DEF, the layout before the edit.
# Exit 0 with the spliced DEF written, 1 when the inputs disagree, 2 when one can't be read.

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def section(lines, name, path):
    start = next((index for index, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        raise Unreadable(f"{path} has no {name} section")
    return start, end


def statements(lines, start, end, path):
    """Statements of a section as (name, first line, last line), in order."""
    found = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        match = re.match(r"^\s*-\s+(\S+)", line)
        if not match:
            raise Unreadable(f"{path}:{index + 1}: a statement does not start with '- NAME'")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise Unreadable(f"{path}: statement {match.group(1)} has no end")
        found.append((match.group(1), first, index))
        index += 1
    return found


def connections(text):
    """The connection part of a net statement, before its first option."""
    head = text.split("+", 1)[0]
    return " ".join(head.split())


def main():
    parser = argparse.ArgumentParser(description="splice routed nets into a DEF")
    parser.add_argument("--target", required=True, help="DEF whose other nets are kept")
    parser.add_argument("--routed", required=True, help="DEF that holds the routed nets")
    parser.add_argument("--nets", required=True, help="list of net names, one a line, a tab before any note")
    parser.add_argument("--output", required=True)
    parser.add_argument("--base", help="DEF before the edit, whose other nets must be unchanged")
    options = parser.parse_args()
    try:
        target = read_lines(options.target)
        routed = read_lines(options.routed)
        names = [line.split("\t")[0] for line in read_lines(options.nets) if line.strip()]
        target_start, target_end = section(target, "NETS", options.target)
        routed_start, routed_end = section(routed, "NETS", options.routed)
        target_nets = statements(target, target_start, target_end, options.target)
        routed_nets = {name: (first, last) for name, first, last in statements(routed, routed_start, routed_end, options.routed)}
        target_vias = section(target, "VIAS", options.target)
        routed_vias = section(routed, "VIAS", options.routed)
    except Unreadable as error:
        print(f"splice: cannot splice: {error}")
        return 2
    if not names:
        print(f"splice: FAIL no net named in {options.nets}")
        return 1

    # Take each named net's statement from the routed DEF
    wanted = set(names)
    replaced = {}
    faults = []
    for name, first, last in target_nets:
        if name not in wanted:
            continue
        if name not in routed_nets:
            faults.append(f"net {name} is not in {options.routed}")
            continue
        routed_first, routed_last = routed_nets[name]
        old = "\n".join(target[first:last + 1])
        new = "\n".join(routed[routed_first:routed_last + 1])
        if connections(old) != connections(new):
            faults.append(f"net {name} has other connections in {options.routed}")
        if "+ ROUTED" in old or "+ FIXED" in old or "+ COVER" in old:
            faults.append(f"net {name} is already routed in {options.target}")
        replaced[first] = (last, routed[routed_first:routed_last + 1])
    if options.base:
        try:
            base = read_lines(options.base)
            base_start, base_end = section(base, "NETS", options.base)
            base_nets = {name: base[first:last + 1] for name, first, last in statements(base, base_start, base_end, options.base)}
        except Unreadable as error:
            print(f"splice: cannot splice: {error}")
            return 2
        held = 0
        for name, first, last in target_nets:
            if name in wanted:
                continue
            if base_nets.get(name) != target[first:last + 1]:
                faults.append(f"net {name} is not in the list but differs from {options.base}")
            held += 1
        gone = set(base_nets) - {name for name, _, _ in target_nets}
        faults += [f"net {name} of {options.base} is gone" for name in sorted(gone)]
        print(f"splice: {held} other nets read exactly as in {options.base}")
    missing = wanted - {name for name, _, _ in target_nets}
    faults += [f"net {name} is not in {options.target}" for name in sorted(missing)]

    # Add the vias that the routed nets use and the target lacks
    def via_statements(lines, bounds, path):
        return {name: lines[first:last + 1] for name, first, last in statements(lines, bounds[0], bounds[1], path)}
    try:
        target_via_defs = via_statements(target, target_vias, options.target)
        routed_via_defs = via_statements(routed, routed_vias, options.routed)
    except Unreadable as error:
        print(f"splice: cannot splice: {error}")
        return 2
    used = set()
    for last, lines in replaced.values():
        for line in lines:
            for token in re.findall(r"\)\s+([A-Za-z_][\w\[\]$.]*)", line):
                used.add(token)
    added = []
    for name in sorted(used & set(routed_via_defs)):
        if name not in target_via_defs:
            added.extend(routed_via_defs[name])
        elif target_via_defs[name] != routed_via_defs[name]:
            faults.append(f"via {name} differs between the two DEFs")
    for fault in faults[:10]:
        print(f"splice: FAIL {fault}")
    if faults:
        return 1

    # Write the target with the routed statements and any new vias
    output = []
    index = 0
    while index < len(target):
        if index in replaced:
            last, lines = replaced[index]
            output.extend(lines)
            index = last + 1
            continue
        if index == target_vias[0] and added:
            count = len(target_via_defs) + sum(1 for line in added if re.match(r"^\s*-\s+", line))
            output.append(f"VIAS {count} ;")
            index += 1
            continue
        if index == target_vias[1]:
            output.extend(added)
        output.append(target[index])
        index += 1
    with open(options.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {len(replaced)} nets spliced into {options.output}, {sum(1 for line in added if line.lstrip().startswith('-'))} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
