#!/usr/bin/env python3
"""Clock gates' open share in the power activity against the enable duty of the RTL workload run."""

import argparse
import re
import sys


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line.strip())
            if not match:
                continue
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            rates[name] = float(match.group(2))
    return rates


def read_duties(path):
    duties = {}
    pattern = re.compile(r"gate duty (\S+) (\d+) (\d+)\s*$")
    with open(path) as lines:
        for line in lines:
            match = pattern.search(line)
            if match:
                gate, opened, cycles = match.group(1), int(match.group(2)), int(match.group(3))
                if cycles == 0:
                    raise SystemExit(f"FAIL  {gate}: no cycles counted in {path}")
                duties[gate] = opened / cycles
    return duties


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="the sign-off power run's activity")
    parser.add_argument("--duties", required=True, help="log of the RTL workload run with each gate's duty")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference of the two shares, absolute")
    parser.add_argument("--relative", type=float, default=0.02, help="and relative to the duty")
    parser.add_argument("--table", help="CSV of every gate's figures")
    arguments = parser.parse_args()

    rates = read_activity(arguments.activity)
    duties = read_duties(arguments.duties)
    gates = sorted({name[: -len(".u_cell.GCLK")] for name in rates if name.endswith(".u_cell.GCLK")})
    if not gates:
        print(f"FAIL  no clock gate's output in {arguments.activity}")
        return 1
    if not duties:
        print(f"FAIL  no gate duty in {arguments.duties}")
        return 1

    failures = []
    rows = []
    for gate in gates:
        clock = rates.get(gate + ".u_cell.CLK")
        gated = rates[gate + ".u_cell.GCLK"]
        if not clock:
            failures.append(f"{gate}: its clock input has no activity")
            continue
        share = gated / clock
        duty = duties.get(gate)
        if duty is None:
            failures.append(f"{gate}: no enable duty from the RTL workload run")
            continue
        rows.append((gate, duty, share))
        if abs(share - duty) > arguments.tolerance + arguments.relative * duty:
            failures.append(f"{gate}: open {share:.4f} of the clock in the power activity against enable duty {duty:.4f}")
    for gate in sorted(set(duties) - set(gates)):
        failures.append(f"{gate}: has a duty but no output in the power activity")

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("gate,enable_duty,activity_share\n")
            for gate, duty, share in rows:
                table.write(f"{gate},{duty:.4f},{share:.4f}\n")

    worst = max((abs(share - duty) for _, duty, share in rows), default=0.0)
    never = [gate for gate, duty, _ in rows if duty == 0.0]
    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print(f"pass  {len(rows)} clock gates open in the power activity as their enables in the RTL workload run, "
              f"largest difference {worst:.5f} against {arguments.tolerance} and {arguments.relative:.0%} of the duty")
    if never:
        print(f"note  {len(never)} gates never open in the workload: {' '.join(never[:8])}{' ...' if len(never) > 8 else ''}")
    print(f"gate_activity: {len(rows)} gates compared, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
