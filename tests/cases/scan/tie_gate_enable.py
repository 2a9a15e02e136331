"""Copies a netlist with the test enable of one clock gate tied low.

Usage: tie_gate_enable.py NETLIST OUTPUT [PATTERN]

The first clock gate (ICG cell) whose instance name contains PATTERN (clockgate by default, a gate that
synthesis inferred) gets 1'b0 on SE in place of scan_en. Its registers then take a shift edge only when
the gate's functional enable happens to read 1, so the shift bench must fail on a chain through them.
Prints the gate's name.
"""
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    pattern = sys.argv[3] if len(sys.argv) == 4 else "clockgate"
    with open(sys.argv[1]) as source:
        text = source.read()
    gate = re.compile(r"(ICGx\w+\s+(\\?\S+)\s*\((?:[^;]*?))\.SE\(([^()]*)\)", re.S)
    for match in gate.finditer(text):
        name = match.group(2)
        if pattern in name:
            if match.group(3).strip() in ("1'b0", "1'b1", ""):
                sys.exit(f"{name} has SE on a constant already")
            text = text[:match.start()] + match.group(1) + ".SE(1'b0)" + text[match.end():]
            with open(sys.argv[2], "w") as output:
                output.write(text)
            print(f"tied low: SE of {name.lstrip(chr(92))}")
            return
    sys.exit(f"no clock gate matches {pattern}")


main()
