#!/usr/bin/env python3
"""Holds one clock gate of the gated RTL open: open_gate.py RTL_DIR [key|value|running|cycles|response]"""
import pathlib
import sys

# file, text of the gate's enable connection, and what it becomes
EDITS = {
    "key": ("rumilly_peak_list.sv",
            ".enable      (key_write[j]),",
            ".enable      (j == 3 ? 1'b1 : key_write[j]),"),
    "value": ("rumilly_peak_list.sv",
              ".enable      (value_write[j]),",
              ".enable      (j == 3 ? 1'b1 : value_write[j]),"),
    "running": ("rumilly_acq_ctrl.sv",
                ".enable      (running_write),",
                ".enable      (1'b1),"),
    "cycles": ("rumilly_acq_ctrl.sv",
               ".enable      (cycles_write),",
               ".enable      (1'b1),"),
    # the mutant of the response gate's enable that the function bench leaves alive
    "response": ("rumilly_axi_regs.sv",
                 "take && !(pilot_space && !busy)",
                 "1'b1 && !(pilot_space && !busy)"),
}


def main():
    if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and sys.argv[2] not in EDITS):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    folder = pathlib.Path(sys.argv[1])
    if (folder / "rtl").is_dir():
        folder = folder / "rtl"
    gate = sys.argv[2] if len(sys.argv) == 3 else "key"
    name, old, new = EDITS[gate]
    path = folder / name
    if not path.is_file():
        print(f"open_gate: no {path}", file=sys.stderr)
        return 1
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        print(f"open_gate: '{old}' found {count} times in {path}, expected once", file=sys.stderr)
        return 1
    path.write_text(text.replace(old, new))
    print(f"{path}: {old.strip()} -> {new.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
