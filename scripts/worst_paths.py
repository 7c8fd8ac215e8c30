#!/usr/bin/env python3
"""Worst paths of a sign-off run"""

import argparse
import pathlib
import re
import sys


# Read the paths of one timing report
# Recovery and removal checks are left out, so that setup and hold are ranked alone.
def read_paths(report):
    paths = []
    start = end = group = None
    asynchronous = False
    lines = report.read_text().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
            following = lines[number + 1] if number + 1 < len(lines) else ""
            asynchronous = "recovery check" in following or "removal check" in following
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        else:
            match = re.match(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if None in (start, end, group):
                    raise ValueError(f"{report}:{number + 1}: slack without start, end or group")
                if not asynchronous:
                    paths.append((float(match.group(1)), start, end, group))
                start = end = group = None
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, type=pathlib.Path, help="the run's timing folder")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--setup-corner", default="ss_100C_1v60")
    parser.add_argument("--hold-corner", default="ff_n40C_1v95")
    arguments = parser.parse_args()

    modes = sorted(path.name for path in arguments.timing.iterdir() if path.is_dir())
    if not modes:
        print(f"worst_paths: FAIL no modes in {arguments.timing}")
        return 1
    for kind, corner in (("setup", arguments.setup_corner), ("hold", arguments.hold_corner)):
        for mode in modes:
            report = arguments.timing / mode / corner / f"{kind}.rpt"
            if not report.is_file():
                print(f"worst_paths: FAIL no report {report}")
                return 1
            paths = sorted(read_paths(report))
            if not paths:
                print(f"worst_paths: FAIL no {kind} path in {report}")
                return 1
            print(f"{kind}, mode {mode}, {corner}: {min(arguments.count, len(paths))} worst")
            print(f"{'slack':>8}  start -> end")
            for slack, start, end, group in paths[: arguments.count]:
                print(f"{slack:8.3f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
