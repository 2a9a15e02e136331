"""Copies a netlist with one reset input cut off inside the block.

Usage: cut_reset.py NETLIST OUTPUT [PORT]

Every instance pin on the reset port PORT (dp_rst_n by default) is tied high instead, so that the
domain behind it is never reset while the port itself stays. The four-state bench must then see that
domain's outputs unknown after reset and fail.
"""
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__.strip())
    source_path, output = sys.argv[1], sys.argv[2]
    port = sys.argv[3] if len(sys.argv) == 4 else "dp_rst_n"
    pin = re.compile(r"(\.\w+\s*\(\s*)" + re.escape(port) + r"(\s*\))")
    with open(source_path) as source:
        text = source.read()
    cut, count = pin.subn(r"\g<1>1'b1\g<2>", text)
    if count == 0:
        raise SystemExit(f"no instance pin is on {port} in {source_path}")
    with open(output, "w") as out:
        out.write(cut)
    print(f"{count} instance pins on {port} tied high")


if __name__ == "__main__":
    main()
