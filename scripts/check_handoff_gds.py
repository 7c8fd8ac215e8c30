#!/usr/bin/env python3
"""Hand-off GDS read-back."""

import argparse
import collections
import re
import sys

import klayout.db as db


def say(text):
    print(f"gds: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_def(path):
    text = open(path, errors="replace").read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not area or not section:
        stop(f"{path} lacks its units, die area or components")
    scale = int(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    outline = tuple(round(value / scale, 3) for value in (min(xs), min(ys), max(xs), max(ys)))
    masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        stop(f"{path} lists {section.group(1)} components, {sum(masters.values())} were read")
    return outline, masters


def macro_names(paths):
    if not paths:
        stop("no macro LEF named")
    names = []
    for path in paths:
        found = re.findall(r"^\s*MACRO\s+(\S+)", open(path, errors="replace").read(), re.M)
        if not found:
            stop(f"{path} holds no macro")
        names.extend(found)
    return names


def shape_counts(layout, cell):
    """Shapes on each layer, summed over the cell and every cell below it."""
    counts = collections.Counter()
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        for layer in layout.layer_indexes():
            size = child.shapes(layer).size()
            if size:
                info = layout.get_info(layer)
                counts[(info.layer, info.datatype)] += size
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro-lefs", required=True, help="LEF views of the macros, space-separated")
    parser.add_argument("--macro-gds", required=True, help="the kit's layouts of the macros, space-separated")
    arguments = parser.parse_args()
    faults = []

    # Read the layout
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    say(f"read {arguments.gds}, top cells {' '.join(tops)}")
    if tops != [arguments.top]:
        stop(f"the GDS has top cells {tops}, not {arguments.top} alone")
    top = layout.top_cell()

    # Compare the outline with the final DEF
    outline, masters = read_def(arguments.def_file)
    box = top.dbbox()
    extent = tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))
    say(f"outline {extent[2] - extent[0]:.2f} x {extent[3] - extent[1]:.2f} um, DEF die {outline}")
    if extent != outline:
        faults.append(f"the GDS spans {extent} um, the DEF's die area is {outline} um")

    # Count placed cells by master against the DEF
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    for master, count in sorted(masters.items()):
        if placed[master] != count:
            faults.append(f"{master}: {placed[master]} instances in the GDS, {count} in the DEF")
        elif layout.cell(master).bbox().empty():
            faults.append(f"{master} is placed but empty")
    say(f"{sum(masters.values())} instances of {len(masters)} masters match the DEF")

    # Compare each macro with the kit's own layout
    references = arguments.macro_gds.split()
    for name in macro_names(arguments.macro_lefs.split()):
        cell = layout.cell(name)
        if cell is None or masters[name] == 0:
            faults.append(f"macro {name} is not placed in the GDS")
            continue
        sources = [path for path in references if re.search(rf"(^|/){re.escape(name)}\.gds$", path)]
        if len(sources) != 1:
            faults.append(f"no single kit layout of {name} among the macro layouts")
            continue
        kit = db.Layout()
        kit.read(sources[0])
        kit_cell = kit.cell(name)
        if kit_cell is None:
            faults.append(f"{sources[0]} holds no cell {name}")
            continue
        counts = shape_counts(layout, cell)
        kit_counts = shape_counts(kit, kit_cell)
        if counts != kit_counts:
            differing = sorted(set(counts) ^ set(kit_counts) | {key for key in counts if counts[key] != kit_counts[key]})
            faults.append(f"macro {name} differs from the kit's layout on layers {differing[:5]}")
        else:
            say(f"macro {name}: {masters[name]} placed, {sum(counts.values())} shapes on {len(counts)} layers "
                f"as in the kit's layout")

    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        say(f"FAIL, {len(faults)} faults")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
