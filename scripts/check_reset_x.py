#!/usr/bin/env python3
"""Four-state reset check."""

import argparse
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time
import traceback

SUMMARY = re.compile(r"^reset_x: (ok|FAIL) +(\S+) (.*)$", re.M)
WINDOW = re.compile(r"^reset_x: checked (clk_\w+) edges .*$", re.M)
DATA = re.compile(r"^reset_x: data .*$", re.M)
POINTER_START = re.compile(r"^reset_x: pointers of (\d+) channels start at .*, taken in (\d+)$", re.M)
POINTER_HOLD = re.compile(r"^reset_x: rst_line_n held low for (\d+) clk_line edges, (\d+) changes of the line reset", re.M)
CONTROL_OUTPUTS = 7
TIMEOUT_S = 600


class CheckError(Exception):
    pass


def say(text):
    print(f"reset_x: {text}", flush=True)


def list_files(list_paths, root):
    # Read file lists, whose paths count from the repository root
    files = []
    for list_path in list_paths:
        text = re.sub(r"(//|#)[^\n]*", "", pathlib.Path(list_path).read_text())
        for word in text.split():
            if word.startswith(("-", "+")):
                raise CheckError(f"{list_path}: option {word} in a file list")
            files.append(root / word)
    if not files:
        raise CheckError("no source files listed")
    return files


def copy_with_patch(patch, folder):
    # Copy the RTL into the folder and apply the case's patch there
    shutil.copytree("rtl", folder / "rtl")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(folder), "-i",
                             str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
    say(f"case: {patch}: {result.stdout.strip()}")
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply: {result.stdout}{result.stderr}")
    return folder


def check_pointer_report(text, summary, log):
    # Make sure that the pointer case started as chosen and held the reset without an edge
    start = POINTER_START.search(text)
    hold = POINTER_HOLD.search(text)
    if not start or not hold or len(summary) != int(start[1]):
        raise CheckError(f"the testbench did not finish the pointer report, see {log}")
    if int(start[2]) != int(start[1]):
        raise CheckError(f"the chosen start took in {start[2]} of {start[1]} channels, see {log}")
    if int(hold[2]) != 0:
        raise CheckError(f"the line reset changed {hold[2]} times after the start, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--file-lists", nargs="+", help="RTL file lists")
    source.add_argument("--netlist")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--top", default="reset_x_tb")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--simulate", required=True, help="command with {list} and {top}")
    parser.add_argument("--case", help="patch applied to a copy of the RTL")
    parser.add_argument("--pointers", action="store_true",
                        help="read the pointer case's report: nonzero payload pointers held in reset with no edge")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # Collect the sources
    if args.case and not args.file_lists:
        raise CheckError("a case patches the RTL, so it needs --file-lists")
    if args.pointers and not args.file_lists:
        raise CheckError("the pointer case reads the RTL's pointers by name, so it needs --file-lists")
    root = copy_with_patch(args.case, folder) if args.case else pathlib.Path(".")
    sources = list_files(args.file_lists, root) if args.file_lists else [pathlib.Path(args.netlist)]
    files = [pathlib.Path(path) for path in args.models] + sources + [pathlib.Path(args.testbench)]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    file_list = folder / "files.f"
    file_list.write_text("\n".join(str(path.resolve()) for path in files) + "\n")
    say(f"{'netlist ' + args.netlist if args.netlist else 'RTL'}, {len(sources)} source files")

    # Run the testbench, in four states or from the two-valued start that the command gives
    command = shlex.split(args.simulate.format(list=file_list, top=args.top))
    if args.pointers:
        say(f"pointer case {args.top}, rst_line_n held low from time 0")
    log = folder / "sim.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation stopped after {TIMEOUT_S} s")
    seconds = time.monotonic() - start
    say(f"simulation exit {status} in {seconds:.1f} s, log {log}")

    # Read the testbench's own summary
    text = log.read_text(errors="replace")
    summary = SUMMARY.findall(text)
    windows = WINDOW.findall(text)
    lines = [line for line in text.splitlines() if line.startswith("reset_x: ")]
    (folder / "result.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    if args.pointers:
        check_pointer_report(text, summary, log)
    elif len(summary) != CONTROL_OUTPUTS or len(windows) != 2 or not DATA.search(text):
        raise CheckError(f"the testbench did not finish its report, see {log}")
    failed = [name for verdict, name, _ in summary if verdict == "FAIL"]
    passed = status == 0 and not failed and "reset_x: PASS" in lines
    if not passed and not failed:
        raise CheckError(f"simulation exit {status} with no output unknown, see {log}")
    print(f"check: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"reset_x: cannot run: {error}", flush=True)
        print("check: FAIL")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("reset_x: cannot run: the script stopped", flush=True)
        print("check: FAIL")
        sys.exit(2)
