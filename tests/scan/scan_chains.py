"""Traces the scan chains of a netlist and writes the shift bench's arguments.

Usage: scan_chains.py NETLIST REPORT OUTPUT

Each chain is followed backwards from its scan-out gate (u_scan_out_and_<i>) through scan flops (SI to
QN), buffers and inverters to its scan-in gate (u_scan_in_and_<i>). The expected length is the one in
the flow's chain report, so that a netlist whose chain has lost or gained a flop fails the shift; the
polarity is counted along the traced path, since every SDFH inverts and repair may add inverters.
"""
import glob
import os
import re
import sys

import netlist

BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
FLOPS = re.compile(r"^SDF")


def macro_outputs():
    outputs = {}
    for path in glob.glob(os.path.join(os.path.dirname(__file__), "..", "..", "tb", "ram", "*.sv")):
        with open(path) as source:
            text = source.read()
        name = re.search(r"module\s+(\w+)", text).group(1)
        outputs[name] = re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text)
    return outputs


def drivers_of(instances, assigns):
    kit, _ = netlist.kit_library()
    macros = macro_outputs()
    drivers = {}
    for name, (cell, pins) in instances.items():
        match = netlist.CELL_NAME.match(cell)
        if match and match.group(1) in kit:
            outputs = kit[match.group(1)][1]
        elif cell in macros:
            outputs = macros[cell]
        else:
            raise SystemExit(f"no model for cell {cell} of {name}")
        for pin in outputs:
            for net in pins.get(pin, []):
                if net in drivers:
                    raise SystemExit(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    aliases = dict(assigns)
    return drivers, aliases


def trace(net, instances, drivers, aliases):
    """Walks back from net; returns (start instance or port, flops, inversions, cells on the way)."""
    flops = inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise SystemExit(f"loop on the scan path at {net}")
        seen.add(net)
        if net in aliases and net not in drivers:
            net = aliases[net]
            continue
        if net not in drivers:
            return net, flops, inversions
        name, pin = drivers[net]
        cell, pins = instances[name]
        if re.fullmatch(r"u_scan_in_and_\d+", name):
            return name, flops, inversions
        if FLOPS.match(cell) and pin == "QN":
            flops += 1
            inversions += 1
            net = pins["SI"][0]
        elif BUFFERS.match(cell):
            net = pins["A"][0]
        elif INVERTERS.match(cell):
            inversions += 1
            net = pins["A"][0]
        else:
            return f"{cell} {name}", flops, inversions


def report_lengths(path):
    lengths = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                lengths[int(fields[0])] = (fields[1], int(fields[2]))
    return lengths


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__.strip())
    netlist_path, report_path, output = sys.argv[1:]
    instances, assigns = netlist.read_instances(netlist_path)
    drivers, aliases = drivers_of(instances, assigns)
    expected = report_lengths(report_path)

    chains = sorted(int(m.group(1)) for name in instances if (m := re.fullmatch(r"u_scan_out_and_(\d+)", name)))
    if not chains or chains != sorted(expected):
        raise SystemExit(f"scan-out gates {chains} do not match the report's chains {sorted(expected)}")

    arguments = [f"+scan_chains={len(chains)}"]
    on_chains = 0
    for chain in chains:
        _, pins = instances[f"u_scan_out_and_{chain}"]
        ends = {}
        for pin in ("A", "B"):
            ends[pin] = trace(pins[pin][0], instances, drivers, aliases)
        control = [pin for pin, end in ends.items() if end[0] == "test_mode"]
        if len(control) != 1:
            raise SystemExit(f"chain {chain}: the scan-out gate has no single test_mode input ({ends})")
        start, flops, inversions = ends["B" if control[0] == "A" else "A"]
        if start != f"u_scan_in_and_{chain}":
            raise SystemExit(f"chain {chain}: traced back to {start} after {flops} flops, not to its scan-in gate")
        domain, length = expected[chain]
        note = "" if flops == length else f"  (the netlist has {flops}, the report {length})"
        print(f"chain {chain} {domain:5s} {length:5d} flops, {inversions:5d} inversions, "
              f"{'inverting' if inversions % 2 else 'non-inverting'}{note}")
        arguments += [f"+scan_length_{chain}={length}", f"+scan_invert_{chain}={inversions % 2}"]
        on_chains += flops

    # Spare scan flops stand apart, off every chain
    scan_flops = sum(1 for name, (cell, _) in instances.items() if FLOPS.match(cell) and not name.startswith("spare_"))
    spare_flops = sum(1 for name, (cell, _) in instances.items() if FLOPS.match(cell) and name.startswith("spare_"))
    print(f"{on_chains} of {scan_flops} scan flops on the chains, {spare_flops} spare scan flops apart")
    with open(output, "w") as target:
        target.write("\n".join(arguments) + "\n")


if __name__ == "__main__":
    main()
