#!/usr/bin/env python3
"""The design description of a copy at another speed grade, from the description of the copy it
is made from: source paths moved to the new copy, every clock at the grade's period, the grade's
functional constraints, and the bench's core period passed to every run.

    grade_design.py FROM.json FROM_SRC TO_SRC PERIOD_NS SDC > TO.json

axi_clk runs at twice the core period, as in the chip's clock controller; the bench derives the
lane and AXI clocks from its core period (+period_ns).
"""

import json
import sys


def main():
    if len(sys.argv) != 6:
        print(__doc__, file=sys.stderr)
        return 2
    source, from_src, to_src, period, sdc = sys.argv[1:]
    period = float(period)
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        if not path.startswith(from_src + "/"):
            return path
        return to_src + path[len(from_src):]

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    seen = set()
    for clock in design["clocks"]:
        scale = 2.0 if clock["port"] == "axi_clk" else 1.0
        clock["period_ns"] = round(period * scale, 5)
        clock["target_ns"] = round(period * scale, 5)
        seen.add(clock["port"])
    wanted = {"core_clk", "axi_clk", "lclk_xi", "lclk_xq", "lclk_yi", "lclk_yq"}
    if seen != wanted:
        raise ValueError(f"clocks {sorted(seen)}, where {sorted(wanted)} are wanted")
    runs = design["bench"]["plusargs"]
    if not runs or any("period_ns=" in run for run in runs):
        raise ValueError("the bench runs are missing or already set a period")
    design["bench"]["plusargs"] = [f"{run} +period_ns={period:g}" for run in runs]
    design["flow"]["sdc"] = [sdc]
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  grade_design could not run: {error}", file=sys.stderr)
        sys.exit(2)
