"""Copies a flat Verilog netlist with the given output ports turned into internal wires.

Usage: drop_ports.py NETLIST OUTPUT PORT..
"""
import re
import sys


def drop_ports(text, ports):
    if len(re.findall(r"^\s*module\s", text, re.MULTILINE)) != 1:
        raise SystemExit("expected a flat netlist with exactly one module")

    # Port list of the module header
    header = re.search(r"^(\s*module\s+\S+\s*\()([^;]*?)(\);)", text, re.MULTILINE)
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"not ports of the module: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]

    # Each declaration becomes a wire of the same range
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.MULTILINE)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
        if count != 1:
            raise SystemExit(f"{port}: {count} output declarations, expected one")
    return text


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__.strip())
    netlist, output, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(netlist) as source:
        text = source.read()
    with open(output, "w") as target:
        target.write(drop_ports(text, ports))


if __name__ == "__main__":
    main()
