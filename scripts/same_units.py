#!/usr/bin/env python3
"""Units of one RTL copy against another, file by file: each unit is the same text, or is named
as changed with the proof that covers it.

    same_units.py FROM_RTL TO_RTL [--proved UNIT=PROOF ...]

A unit that differs and has no --proved entry fails, as does a file that only one side has.
"""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--proved", action="append", default=[], help="UNIT=PROOF")
    args = parser.parse_args()
    proved = dict(entry.split("=", 1) for entry in args.proved)
    before = {name for name in os.listdir(args.before) if name.endswith(".sv")}
    after = {name for name in os.listdir(args.after) if name.endswith(".sv")}
    if not before:
        raise ValueError(f"{args.before} holds no units")
    failed = 0
    for name in sorted(before | after):
        unit = name[:-3]
        if name not in before or name not in after:
            print(f"FAIL  {unit}: only in {args.after if name in after else args.before}")
            failed += 1
            continue
        with open(os.path.join(args.before, name), "rb") as a, open(os.path.join(args.after, name), "rb") as b:
            same = a.read() == b.read()
        if same:
            print(f"pass  {unit}: the same text")
        elif unit in proved:
            print(f"pass  {unit}: changed, covered by {proved[unit]}")
        else:
            print(f"FAIL  {unit}: changed, and no proof covers it")
            failed += 1
    print(f"same_units: {len(before | after)} units, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL  same_units could not run: {error}")
        sys.exit(2)
