"""Writes a copy of a placed DEF with one spare scan flop stitched behind a chain's scan-in gate.

Usage: stitch_spare.py IN.def OUT.def SPARE CHAIN
"""
import re
import sys


def main():
    source, target, spare, chain = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    pin = f"( {spare} SI )"
    if pin not in text:
        sys.exit(f"{spare} has no scan input in {source}")
    text = text.replace(pin, "", 1)
    gate = f"( u_scan_in_and_{chain} Y )"
    start = text.index("\nNETS ")
    position = text.find(gate, start)
    if position < 0:
        sys.exit(f"no scan-in gate {chain} in {source}")
    net_start = [match for match in re.finditer(r"\n\s*- \S+", text[start:position])][-1]
    name_end = start + net_start.end()
    text = text[:name_end] + f" {pin}" + text[name_end:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target}: {spare} SI moved onto chain {chain}")


main()
