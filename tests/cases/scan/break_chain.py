"""Copies a netlist with one scan flop cut out of a chain.

Usage: break_chain.py NETLIST OUTPUT [CHAIN]

The flop in the middle of CHAIN (3 by default) is bypassed: the next flop's SI is moved to the cut
flop's own SI net. The chain is then one flop shorter and of the other polarity, while the flow's
report still gives the old length, so the shift bench must fail on this chain and on no other.
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scan"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402


def chain_flops(instances, drivers, aliases, chain):
    """The chain's flops from its scan-out end back to its scan-in end."""
    _, pins = instances[f"u_scan_out_and_{chain}"]
    for pin in ("A", "B"):
        start, _, _ = scan_chains.trace(pins[pin][0], instances, drivers, aliases)
        if start == f"u_scan_in_and_{chain}":
            net = pins[pin][0]
            break
    else:
        raise SystemExit(f"chain {chain} cannot be traced")
    flops = []
    while True:
        if net not in drivers:
            net = aliases[net]
            continue
        name, _ = drivers[net]
        cell, connections = instances[name]
        if name == f"u_scan_in_and_{chain}":
            return flops
        if scan_chains.FLOPS.match(cell):
            flops.append(name)
            net = connections["SI"][0]
        else:
            net = connections["A"][0]


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__.strip())
    source_path, output = sys.argv[1], sys.argv[2]
    chain = int(sys.argv[3]) if len(sys.argv) == 4 else 3
    instances, assigns = netlist.read_instances(source_path)
    drivers, aliases = scan_chains.drivers_of(instances, assigns)
    flops = chain_flops(instances, drivers, aliases, chain)
    middle = len(flops) // 2
    downstream, cut = flops[middle], flops[middle + 1]
    cut_input = instances[cut][1]["SI"][0]

    with open(source_path) as source:
        text = source.read()
    cell = instances[downstream][0]
    start = text.index(f"{cell} {verilog_name(downstream)}")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\((?:\\\S+\s|[^()\s]+)\s*\)", lambda _: f".SI({verilog_name(cut_input)})",
                               text[start:end])
    if count != 1:
        raise SystemExit(f"no single SI connection on {downstream}")
    with open(output, "w") as target:
        target.write(text[:start] + statement + text[end:])
    print(f"chain {chain}: {cut} cut out, {downstream} now shifts from {cut_input} ({len(flops) - 1} flops left)")


if __name__ == "__main__":
    main()
