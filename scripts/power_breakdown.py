#!/usr/bin/env python3
"""Power of a signed-off layout at the workload, broken down by what spends it.

Reads the sign-off run's per-instance power table (power/instances.tsv), its report.json and the
final netlist, and prints a table in reStructuredText with one row for each part:

- SRAMs: the report's macro power (its own figure, which holds more than the macros' rows);
- the clock network: the tree's cells (their internal power) and the clock nets (the switching
  power of the cells that drive them, which holds the wire and every clock pin on it);
- clock gates and clock muxes;
- registers, with the part spent at the clock pin estimated from registers whose output never
  toggles in the workload (their internal power is their clock pin's);
- hold buffers, lane match buffers and repair buffers, by their names;
- the rest of the logic by module, each gate given to the module of the first register, SRAM or
  port that it feeds.

Every instance lands in exactly one row and the rows add up to the report's power_mw; the script
fails where they do not, where a file or column is missing, or where a line can't be read.
"""

import argparse
import collections
import csv
import json
import re
import statistics
import sys

REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL)')
CLOCK_CELL = re.compile(r'^(clkbuf_|clkload|core_clk_root_buffer$|axi_clk_delay_)|_(leaf|leaf_feed|test_clock)$')


def fail(message):
    print(f"FAIL  power_breakdown: {message}")
    sys.exit(1)


def module_of(name):
    """The unit an instance belongs to: its first two levels, with indices folded."""
    parts = re.split(r'\.(?![^\[]*\])', name)
    if len(parts) < 2:
        return None
    unit = '.'.join(parts[:2]) if len(parts) > 2 else parts[0]
    return re.sub(r'\[\d+\]', '[*]', unit)


def read_netlist(path):
    """Instances with their cell and pin nets, from a flat structural Verilog netlist."""
    text = open(path).read()
    body = text[text.index(');', text.index('module')) + 2:]
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for cell, name, pins in pattern.findall(body):
        if cell in ('input', 'output', 'wire', 'inout', 'assign', 'module', 'endmodule'):
            continue
        name = name[1:] if name.startswith('\\') else name
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins):
            if net:
                connections[pin] = net.lstrip('\\')
        instances[name] = (cell, connections)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


OUTPUT_PINS = re.compile(r'^(Y|QN|Q|GCLK|CON|SN|H|L|dout|rd_out|rdata.*|Q\d*)$')


def logic_modules(instances):
    """Each gate's module: that of the first register, SRAM or output it feeds, by breadth."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if OUTPUT_PINS.match(pin) and not cell.startswith('fake'):
                drivers[net] = name
    label = {}
    frontier = []
    for name, (cell, pins) in instances.items():
        if REGISTER.match(cell) or cell.startswith('fake'):
            unit = module_of(name)
            if unit is None:
                continue
            label[name] = unit
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            cell, pins = instances[name]
            for pin, net in pins.items():
                if OUTPUT_PINS.match(pin) and not cell.startswith('fake'):
                    continue
                driver = drivers.get(net)
                if driver and driver not in label:
                    label[driver] = label[name]
                    following.append(driver)
        frontier = following
    return label


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('signoff_dir', help="the sign-off run's folder (power/, report.json)")
    parser.add_argument('netlist', help='the final netlist that the run judged')
    parser.add_argument('--title', default='', help='the run that the table comes from')
    parser.add_argument('--csv', help='also write the rows here')
    args = parser.parse_args()

    try:
        report = json.load(open(f'{args.signoff_dir}/report.json'))
        figures = report['figures']
        total = figures['power_mw']
        macro = figures['macro_power_mw']
    except (OSError, KeyError, ValueError) as error:
        fail(f"no power figures in {args.signoff_dir}/report.json: {error}")

    try:
        rows = list(csv.DictReader(open(f'{args.signoff_dir}/power/instances.tsv'), delimiter='\t'))
    except OSError as error:
        fail(f"no instance table: {error}")
    if not rows or set(rows[0]) != {'instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w'}:
        fail("the instance table does not have the columns instance, cell, internal_w, switching_w, leakage_w, total_w")

    instances = read_netlist(args.netlist)
    modules = logic_modules(instances)

    parts = collections.OrderedDict()

    def add(part, cells, internal, switching, leakage):
        entry = parts.setdefault(part, [0, 0.0, 0.0, 0.0])
        entry[0] += cells
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    idle_registers = collections.defaultdict(list)
    registers = collections.Counter()
    register_sum = [0, 0.0, 0.0, 0.0]
    macro_rows = 0.0
    unmatched = 0
    for row in rows:
        try:
            internal, switching, leakage = (float(row[k]) * 1e3 for k in ('internal_w', 'switching_w', 'leakage_w'))
        except ValueError:
            fail(f"unreadable line for {row['instance']}")
        name, cell = row['instance'], row['cell']
        if cell.startswith('fake'):
            macro_rows += internal + switching + leakage
            continue
        if cell.startswith(('FILLER', 'TAPCELL', 'DECAP')):
            add('fill and taps', 1, internal, switching, leakage)
        elif name.startswith('spare_'):
            add('spare cells', 1, internal, switching, leakage)
        elif cell.startswith('ICG'):
            add('clock gates', 1, internal, switching, leakage)
        elif CLOCK_CELL.search(name) or re.search(r'clock_mux', name):
            add('clock tree cells (internal power and leakage)', 1, internal, 0.0, leakage)
            add('clock nets, wire and clock pins (switching of their drivers)', 0, 0.0, switching, 0.0)
        elif REGISTER.match(cell) or name.startswith('scan_lockup'):
            registers[cell] += 1
            register_sum[0] += 1
            register_sum[1] += internal
            register_sum[2] += switching
            register_sum[3] += leakage
            if switching == 0.0:
                idle_registers[cell].append(internal)
        elif re.match(r'hold\d+$', name):
            add('hold buffers', 1, internal, switching, leakage)
        elif re.match(r'lane_\w+_match_', name):
            add('lane data match buffers', 1, internal, switching, leakage)
        elif re.match(r'(rebuffer|split|load_slew|max_length|wire)\d+$', name):
            add('timing and slew repair buffers', 1, internal, switching, leakage)
        elif re.match(r'(input|output)\d+$', name) or name.startswith('scan_out_buffer'):
            add('port buffers', 1, internal, switching, leakage)
        else:
            unit = modules.get(name)
            if unit is None:
                unmatched += 1
                unit = 'no register or SRAM in its fan-out'
            add(f'logic of {unit}', 1, internal, switching, leakage)

    # The clock pin's share of the registers: the internal power of registers whose output never
    # toggles, by cell, taken for every register of that cell.
    clock_pin = 0.0
    for cell, count in registers.items():
        samples = idle_registers.get(cell)
        if not samples:
            samples = [value for values in idle_registers.values() for value in values]
        if not samples:
            fail("no register is idle in the workload, so the clock pin's share can't be estimated")
        clock_pin += count * statistics.median(samples)
    clock_pin = min(clock_pin, register_sum[1])
    add('register clock pins (internal, estimated)', 0, clock_pin, 0.0, 0.0)
    add('registers, the rest (data, output, leakage)', register_sum[0], register_sum[1] - clock_pin,
        register_sum[2], register_sum[3])

    outside = sum(sum(v[1:]) for v in parts.values())
    table = [('SRAMs (sign-off figure)', 10, macro, 0.0, 0.0, macro)]
    for part, (cells, internal, switching, leakage) in parts.items():
        table.append((part, cells, internal, switching, leakage, internal + switching + leakage))
    summed = macro + outside
    if abs(summed - total) > 0.01 * total:
        fail(f"the parts add up to {summed:.2f} mW against the report's {total:.2f} mW")

    order = sorted(table[1:], key=lambda r: -r[5])
    print(f".. Generated by scripts/power_breakdown.py from {args.title or args.signoff_dir}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for head in ('part', 'cells', 'internal mW', 'switching mW', 'leakage mW', 'total mW', 'share of the rest'):
        print(f"   * - {head}" if head == 'part' else f"     - {head}")
    for part, cells, internal, switching, leakage, row_total in [table[0]] + order:
        share = '' if part.startswith('SRAM') else f"{100 * row_total / outside:.1f}%"
        print(f"   * - {part}")
        for value in (f"{cells:,}" if cells else '', f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                      f"{row_total:.3f}", share):
            print(f"     - {value}")
    print(f"   * - all")
    for value in ('', '', '', '', f"{summed:.3f}", f"{outside:.3f} mW outside the SRAMs"):
        print(f"     - {value}")
    print()
    print(f"power_breakdown: {total:.3f} mW, SRAMs {macro:.3f} mW ({macro_rows:.3f} mW in their own rows), "
          f"the rest {outside:.3f} mW; {unmatched} gates feed no register or SRAM")
    if args.csv:
        with open(args.csv, 'w', newline='') as handle:
            writer = csv.writer(handle)
            writer.writerow(['part', 'cells', 'internal_mw', 'switching_mw', 'leakage_mw', 'total_mw'])
            for entry in [table[0]] + order:
                writer.writerow([entry[0], entry[1]] + [f"{v:.4f}" for v in entry[2:]])


if __name__ == '__main__':
    main()
