#!/usr/bin/env python3
"""Fault patch dry run."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import tomllib
import traceback


class CheckError(Exception):
    pass


def say(text):
    print(f"fault_patches: {text}", flush=True)


def read_faults(config):
    # Read the planted faults of a sign-off configuration
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    faults = data.get("fault", [])
    if not isinstance(faults, list):
        raise CheckError(f"{config}: fault is not a list of tables")
    return [fault["patch"] for fault in faults if "patch" in fault]


def dry_run(patch, root):
    # Apply one patch with no fuzz and change nothing
    # A patch that looks applied already is refused, so that it is not taken in reverse.
    command = ["patch", "-p1", "--fuzz=0", "--dry-run", "--batch", "--forward", "-d", str(root), "-i",
               str(patch.resolve())]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    checked = [line for line in lines if line.startswith("checking file")]
    return result.returncode, checked, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("configs", nargs="+", help="sign-off configurations whose [[fault]] patches are tried")
    parser.add_argument("--root", default=".", help="the tree that the patches apply to")
    args = parser.parse_args()

    if shutil.which("patch") is None:
        raise CheckError("patch is not installed")
    root = pathlib.Path(args.root)
    failed = 0
    tried = 0

    for config in args.configs:
        patches = read_faults(config)
        say(f"{config}: {len(patches)} fault patches")
        if not patches:
            raise CheckError(f"{config} names no fault patch")

        # Try each named patch on the tree
        for name in patches:
            tried += 1
            patch = root / name
            if not patch.is_file():
                failed += 1
                say(f"FAIL {name}: missing")
                continue
            status, checked, lines = dry_run(patch, root)
            if status != 0 or not checked:
                failed += 1
                say(f"FAIL {name}: does not apply (exit {status})")
                for line in lines[-6:]:
                    print(f"  {line}")
                continue
            files = ", ".join(line.split(" ", 2)[2] for line in checked)
            say(f"ok   {name}: {files}")

    say(f"{tried} patches tried, {failed} failed")
    print(f"check: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"fault_patches: cannot run: {error}", flush=True)
        print("check: FAIL")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("fault_patches: cannot run: the script stopped", flush=True)
        print("check: FAIL")
        sys.exit(2)
