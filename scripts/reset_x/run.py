#!/usr/bin/env python3
"""Four-state simulation of both resets at their minimum length, on the RTL or on a netlist."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from simulation import SimulationError, simulate, write_cell_models  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="a synthesized or final netlist in place of the RTL")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL files")
    parser.add_argument("--replace", action="append", default=[],
                        help="a source that stands in for the RTL file of the same name")
    parser.add_argument("--work", default=str(ROOT / "build/rumilly_pta/reset_x"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    # design: the RTL with any stand-ins, or a netlist
    if arguments.netlist:
        design = [pathlib.Path(arguments.netlist)]
    else:
        design = sorted(pathlib.Path(arguments.rtl).glob("*.sv"))
        for replacement in map(pathlib.Path, arguments.replace):
            names = [source.name for source in design]
            if replacement.name not in names:
                print(f"FAIL  reset_x could not run: no RTL file {replacement.name} for {replacement} to replace")
                return 2
            design[names.index(replacement.name)] = replacement
    if not design:
        print(f"FAIL  reset_x could not run: no RTL in {arguments.rtl}")
        return 2
    for source in design:
        if not source.is_file():
            print(f"FAIL  reset_x could not run: no {source}")
            return 2

    # testbench, design, macro models, cell models
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    sources = [pathlib.Path(__file__).parent / "reset_x_tb.sv", *design]
    sources += sorted((ROOT / "macros").glob("*.sv"))
    try:
        sources += write_cell_models(work / "cells")
        status, lines, log = simulate(sources, "reset_x_tb", work, arguments.timeout)
    except (OSError, SimulationError) as error:
        print(f"FAIL  reset_x could not run: {error}")
        return 2
    print(f"reset_x on {arguments.netlist or 'the RTL'}{''.join(f', with {path}' for path in arguments.replace)}")
    for line in lines:
        if line.startswith(("pass ", "FAIL ", "note ", "reset_x:")):
            print(line)
    if status == 0 and "reset_x: 7 control outputs known after reset" in lines:
        return 0
    if not any(line.startswith("reset_x:") for line in lines):
        print(f"FAIL  reset_x could not run: the simulation ended with {status}, see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
