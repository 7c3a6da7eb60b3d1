#!/usr/bin/env python3
"""Units of one RTL copy against another, file by file: each unit is the same text, or is named
as changed with the proof that covers it.

    same_units.py FROM_RTL TO_RTL [--proved UNIT=PROOF ...] [--only UNIT=NEW=>OLD ...]

A unit that differs and has no --proved entry fails, as does a file that only one side has. With
--only, a changed unit must equal the other side's, comments aside, once NEW is put back to OLD.
"""

import argparse
import os
import re
import sys


def code(text):
    """The text without its comments and blank lines."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    lines = [re.sub(r"//.*", "", line).rstrip() for line in text.splitlines()]
    return [line for line in lines if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--proved", action="append", default=[], help="UNIT=PROOF")
    parser.add_argument("--only", action="append", default=[], help="UNIT=NEW=>OLD")
    args = parser.parse_args()
    proved = dict(entry.split("=", 1) for entry in args.proved)
    only = {}
    for entry in args.only:
        unit, change = entry.split("=", 1)
        new, old = change.split("=>", 1)
        only[unit] = (new, old)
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
        with open(os.path.join(args.before, name)) as a, open(os.path.join(args.after, name)) as b:
            before_text = a.read()
            after_text = b.read()
        if before_text == after_text:
            print(f"pass  {unit}: the same text")
            continue
        if unit in only:
            new, old = only[unit]
            if new not in after_text or code(after_text.replace(new, old)) != code(before_text):
                print(f"FAIL  {unit}: changed beyond '{new}'")
                failed += 1
                continue
        if unit in proved:
            extent = f" ('{only[unit][1]}' to '{only[unit][0]}' alone)" if unit in only else ""
            print(f"pass  {unit}: changed{extent}, covered by {proved[unit]}")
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
