#!/usr/bin/env python3
"""Writes bad_chains.def: the outline, macros, pins and M7 obstructions of a placed layout, with
sixteen small scan chains of which four break the scan rules."""

import argparse
import pathlib
import re

HERE = pathlib.Path(__file__).resolve().parent

# Each chain is a list of (cell, clock); the latch of a lock-up stands between two flops.
RISE = "SDFHx1_ASAP7_75t_L"
FALL = "SDFLx1_ASAP7_75t_L"
LOW = "DLLx1_ASAP7_75t_L"
HIGH = "DHLx1_ASAP7_75t_L"
CHAINS = {
    0: [(RISE, "core_clk")] * 12,
    1: [(RISE, "lclk_xi"), (RISE, "core_clk")],
    2: [(RISE, "core_clk"), (LOW, "core_clk"), (FALL, "lclk_xi")],
    3: [(RISE, "lclk_xi"), (HIGH, "lclk_xi"), (RISE, "core_clk")],
}
WRONG = {
    0: "twelve flops against two in every other chain",
    1: "lclk_xi to core_clk with no lock-up latch",
    2: "a rising-edge flop ahead of a falling-edge one",
    3: "a high-transparent latch after a rising-edge flop",
}


def sections(text):
    """The statements before COMPONENTS, and each named section's lines."""
    head, found, name, lines = [], {}, None, []
    for line in text.splitlines():
        word = line.split(" ", 1)[0]
        if name is None and word in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS", "REGIONS"):
            name, lines = word, [line]
        elif name is not None:
            lines.append(line)
            if line.startswith(f"END {name}"):
                found[name] = lines
                name = None
        elif not found:
            head.append(line)
    return head, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="a placed DEF of the block")
    parser.add_argument("--out", default=str(HERE / "bad_chains.def"))
    arguments = parser.parse_args()
    head, found = sections(pathlib.Path(arguments.layout).read_text())

    # rows at the bottom and top, and the one reaching furthest east, give the core outline
    rows = [line for line in head if line.startswith("ROW ")]
    def row_box(line):
        fields = line.split()
        x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
        return x, y, x + count * step
    ys = [row_box(row)[1] for row in rows]
    kept = [row for row in rows if row_box(row)[1] in (min(ys), max(ys))]
    kept.append(max(rows, key=lambda row: row_box(row)[2]))
    header = [line for line in head if not line.startswith(("ROW ", "TRACKS ", "GCELLGRID "))]
    tracks = [line for line in head if line.startswith("TRACKS ") and line.endswith("LAYER M7 ;")]

    macros = [line for line in found["COMPONENTS"] if re.search(r" fake(ram|regfile)\w* \+ FIXED", line)]
    places = [re.search(r"\+ PLACED \( (\d+) (\d+) \) (\w+)", line).groups()
              for line in found["COMPONENTS"] if f" {RISE} + PLACED" in line]

    # cells and connections
    components = []
    nets = {}
    index = 0
    for chain in range(16):
        cells = CHAINS.get(chain, [(RISE, "core_clk")] * 2)
        driver = ("PIN", f"scan_in[{chain}]")
        for position, (cell, clock) in enumerate(cells):
            name = f"chain_{chain}_cell_{position}"
            x, y, orient = places[index * 7]
            index += 1
            components.append(f"    - {name} {cell} + PLACED ( {x} {y} ) {orient} ;")
            nets.setdefault(clock, [("PIN", clock)]).append((name, "CLK"))
            source = f"{driver[0]}_{driver[1]}" if driver[0] != "PIN" else driver[1]
            nets.setdefault(source, [driver]).append((name, "D" if cell in (LOW, HIGH) else "SI"))
            driver = (name, "Q" if cell in (LOW, HIGH) else "QN")
        x, y, orient = places[index * 7]
        index += 1
        buffer = f"scan_out_buffer_{chain}"
        components.append(f"    - {buffer} BUFx4_ASAP7_75t_L + PLACED ( {x} {y} ) {orient} ;")
        nets.setdefault(f"{driver[0]}_{driver[1]}", [driver]).append((buffer, "A"))
        nets[f"scan_out[{chain}]"] = [(buffer, "Y"), ("PIN", f"scan_out[{chain}]")]
    components = macros + components

    # lane clocks to the capture buffers, and each polarization's buffers to its banks, which is
    # how the check tells the macros apart
    names = [re.match(r"\s+- (\S+) (\S+)", line).groups() for line in macros]
    buffers = sorted(name for name, master in names if master == "fakeregfile_128x64")
    for lane, buffer in zip(("xi", "xq", "yi", "yq"), buffers):
        nets.setdefault(f"lclk_{lane}", [("PIN", f"lclk_{lane}")]).append((buffer, "wclk"))
    for polarization, buffer in ((0, buffers[0]), (1, buffers[2])):
        banks = [name for name, master in names if master == "fakeram7_64x256" and f"polarization\\[{polarization}\\]" in name]
        nets[f"bank_load_{polarization}"] = [(buffer, "rdata_out[0]")] + [(bank, "wd_in[0]") for bank in banks]

    pins = [re.match(r"\s+- (\S+) \+ NET", line).group(1) for line in found["PINS"] if re.match(r"\s+- \S+ \+ NET", line)]
    for pin in pins:
        if pin not in ("VDD", "VSS"):
            nets.setdefault(pin, [("PIN", pin)])

    def connection(pin):
        return f"( PIN {pin[1]} )" if pin[0] == "PIN" else f"( {pin[0]} {pin[1]} )"

    lines = [f"# Generated by bad_chains.py from {pathlib.Path(arguments.layout).name}: the check must reject its scan chains,"]
    lines += [f"# chain {chain} for {reason}." for chain, reason in WRONG.items()]
    lines += header + kept + tracks + [""]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", ""]
    lines += found["PINS"] + [""] + found["BLOCKAGES"] + [""]
    lines += ["SPECIALNETS 2 ;", "    - VDD ( PIN VDD ) + USE POWER ;", "    - VSS ( PIN VSS ) + USE GROUND ;", "END SPECIALNETS", ""]
    lines += [f"NETS {len(nets)} ;"]
    lines += [f"    - {name} {' '.join(connection(pin) for pin in pins)} + USE SIGNAL ;" for name, pins in nets.items()]
    lines += ["END NETS", "", "END DESIGN", ""]
    pathlib.Path(arguments.out).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
