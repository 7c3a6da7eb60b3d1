#!/usr/bin/env python3
"""Swaps the names of polarization X's and Y's first FFT bank in a DEF, so that each polarization's
bank sits in the other's half: swap_banks.py DEF OUTPUT"""
import sys

X_BANK = r"g_polarization\[0\].u_engine.u_bank0."
Y_BANK = r"g_polarization\[1\].u_engine.u_bank0."


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    text = open(sys.argv[1]).read()
    if X_BANK not in text or Y_BANK not in text:
        print(f"swap_banks: {sys.argv[1]} lacks one of the banks", file=sys.stderr)
        return 1
    swapped = text.replace(X_BANK, "\0").replace(Y_BANK, X_BANK).replace("\0", Y_BANK)
    open(sys.argv[2], "w").write(swapped)
    print(f"swap_banks: {X_BANK} and {Y_BANK} change places in {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
