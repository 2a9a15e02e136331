"""Copies a flat netlist with one gate swapped for a gate of another function on the same pins.

Usage: swap_gate.py NETLIST OUTPUT REGISTER

The gate is the one that drives the D pin of the flop named REGISTER (u_regs/rdata_q[0], say), so
the change is found by the register's own name and not by a name that synthesis made up.
"""
import re
import sys

# Each function and its twin, with the same pins
TWINS = {"NOR2": "NAND2", "NAND2": "NOR2", "AND2": "OR2", "OR2": "AND2", "XOR2": "XNOR2", "XNOR2": "XOR2",
         "AO21": "OA21", "OA21": "AO21", "AOI21": "OAI21", "OAI21": "AOI21", "AO22": "OA22", "OA22": "AO22",
         "AND3": "OR3", "OR3": "AND3", "AND4": "OR4", "OR4": "AND4"}

INSTANCE = re.compile(r"^ (\w+) (\S+)\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__.strip())
    netlist, output, register = sys.argv[1:]
    with open(netlist) as source:
        text = source.read()

    # Flop of the register, written as \REGISTER or \REGISTER$<kind> by synthesis
    flop = None
    data = None
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        if name == register or name.startswith(register + "$"):
            pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
            if "D" not in pins:
                raise SystemExit(f"{name} has no D pin")
            flop, data = name, pins["D"]
            break
    if flop is None:
        raise SystemExit(f"no flop named {register}")

    # Its driver, turned into the twin of the same drive and threshold voltage
    for match in INSTANCE.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
        if pins.get("Y") != data:
            continue
        cell = match.group(1)
        function, _, rest = cell.partition("x")
        if function not in TWINS:
            raise SystemExit(f"the driver of {flop}/D is a {cell}, which has no twin here")
        twin = f"{TWINS[function]}x{rest}"
        text = text[:match.start(1)] + twin + text[match.end(1):]
        with open(output, "w") as target:
            target.write(text)
        print(f"{match.group(2).lstrip(chr(92))} (drives {flop}/D): {cell} -> {twin}")
        return
    raise SystemExit(f"nothing drives {data}, the D pin of {flop}")


if __name__ == "__main__":
    main()
