"""Cuts the clock-and-reset part of the two glitch-free muxes out of the routed netlist.

Usage: clock_part.py NETLIST SDF OUTPUT_DIR [--cut-interlock]

Writes OUTPUT_DIR/clock_part.v (the muxes with the logic before them, the clock trees below them
down to the registers' clock pins, a few leaf registers of each domain), cells.v (the kit models
with their specify blocks), clock_part.sdf (the SDF entries of the kept cells and wires) and
probes.svh (the observed pins, for the bench).
"""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scan"))
import netlist  # noqa: E402

MUXES = {"core": "u_clk_rst/u_core_mux", "dp": "u_clk_rst/u_dp_mux"}
RESET_SYNCS = {"core": "u_clk_rst/u_core_rst", "dp": "u_clk_rst/u_dp_rst"}
PORTS = ["core_clk_full", "core_clk_half", "core_clk_sel", "core_rst_n", "dp_clk_full", "dp_clk_half",
         "dp_clk_sel", "dp_rst_n", "test_mode", "scan_clk", "scan_en"]
TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")


def output_pins(cell, models):
    base = netlist.CELL_NAME.match(cell)
    if base and base.group(1) in models:
        return set(models[base.group(1)][1])
    return {"Q", "QN", "Y", "GCLK", "H", "L", "CON", "SN"} | {f"rd_out{i}" for i in range(256)}


def connectivity(instances, models):
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        outputs = output_pins(cell, models)
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def clock_tree(instances, loads, models, start):
    """Cells of the tree below one mux output, and its leaf clock pins with their depth."""
    cells, leaves = [], []
    pending = [(start, 0)]
    while pending:
        net, depth = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if TREE_CELL.match(cell) or "_scan/u_mux" in name or (cell.startswith("ICG") and pin == "CLK"):
                cells.append(name)
                for output in output_pins(cell, models) & set(pins):
                    for next_net in pins[output]:
                        pending.append((next_net, depth + 1))
            elif SEQUENTIAL.match(cell):
                leaves.append((depth, name, pin))
            else:
                raise SystemExit(f"unexpected cell on the clock tree: {name} ({cell}) pin {pin}")
    return cells, leaves


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def sdf_name(name):
    return re.sub(r"(\W)", r"\\\1", name)


def sdf_instance(end):
    """The instance of an SDF pin path, or None for a port."""
    match = re.fullmatch(r"((?:\\.|[^\\/])+)/(\w+)", end)
    return match.group(1) if match else None


def main():
    arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
    cut = "--cut-interlock" in sys.argv
    if len(arguments) != 3:
        raise SystemExit(__doc__.strip())
    netlist_path, sdf_path, output = arguments
    os.makedirs(output, exist_ok=True)

    instances, assigns = netlist.read_instances(netlist_path)
    if assigns:
        raise SystemExit("the netlist has assigns, which this cut does not follow")
    models, primitives = netlist.kit_library()
    drivers, loads = connectivity(instances, models)

    # Muxes, trees and leaves
    kept = set()
    ties = {}
    probes = {}
    for domain, mux in MUXES.items():
        members = [name for name in instances if name.startswith(mux + "/")]
        if not members:
            raise SystemExit(f"no cells of {mux} in the netlist")
        kept.update(members)
        mux_out = instances[f"{mux}/u_or"][1]["Y"][0]
        tree, leaves = clock_tree(instances, loads, models, mux_out)
        kept.update(tree)
        # Clock gates in the tree stay open, and the leaves other than the reset synchronizer's hold still
        for name in tree:
            cell, pins = instances[name]
            if cell.startswith("ICG"):
                ties[(name, "ENA")] = "1'b1"
                ties[(name, "SE")] = "1'b0"
        flops = [leaf for leaf in leaves if leaf[1].startswith(RESET_SYNCS[domain] + "/")]
        if not flops:
            raise SystemExit(f"no reset synchronizer flop under {mux}")
        deepest = max(leaves, key=lambda leaf: (leaf[0], leaf[1]))
        for _, name, pin in flops + [deepest]:
            kept.add(name)
            if not name.startswith(RESET_SYNCS[domain] + "/"):
                for other in instances[name][1]:
                    if other != pin and other not in output_pins(instances[name][0], models):
                        ties[(name, other)] = "1'b0"
        probes[f"{domain}_mux_out"] = (f"{mux}/u_or", "Y")
        probes[f"{domain}_leaf_clk"] = (deepest[1], deepest[2])
        probes[f"{domain}_is_half"] = (f"{mux}/u_b_enable", "QN")
        print(f"{domain}: {len(tree)} tree cells, {len(leaves)} leaves, deepest {deepest[1]} "
              f"at level {deepest[0]}")

    # Logic before the kept cells, back to ports, tie cells and flops
    pending = list(kept)
    while pending:
        name = pending.pop()
        cell, pins = instances[name]
        for pin, nets in pins.items():
            if pin in output_pins(cell, models) or (name, pin) in ties:
                continue
            for net in nets:
                if net in drivers:
                    driver = drivers[net][0]
                    if driver not in kept:
                        if SEQUENTIAL.match(instances[driver][0]):
                            ties[(name, pin)] = "1'b0"
                            print(f"{name}/{pin} tied low: driven by {driver}, outside the part")
                            continue
                        kept.add(driver)
                        pending.append(driver)
                elif net not in PORTS and net not in ("1'b0", "1'b1"):
                    raise SystemExit(f"{name}/{pin}: net {net} has no driver and is no port")

    # A bad copy: each side's gate enabled straight from the select, without the interlock
    extra = []
    if cut:
        for domain, mux in MUXES.items():
            select = f"{domain}_clk_sel"
            buffer_out = [instances[n][1]["Y"][0] for n, _ in loads[select] if n in kept]
            if len(buffer_out) != 1:
                raise SystemExit(f"{select} does not reach the mux through one buffer")
            ties[(f"{mux}/u_b_gate", "ENA")] = buffer_out[0]
            ties[(f"{mux}/u_a_gate", "ENA")] = f"{domain}_select_n"
            extra.append(f"  INVx1_ASAP7_75t_L {domain}_select_inverter (.A({verilog_name(buffer_out[0])}), "
                         f".Y({domain}_select_n));")
            extra.insert(0, f"  wire {domain}_select_n;")

    # Netlist of the part
    nets = set()
    lines = []
    for name in sorted(kept):
        cell, pins = instances[name]
        connections = []
        for pin, pin_nets in pins.items():
            if (name, pin) in ties:
                value = ties[(name, pin)]
                value = value if value.startswith("1'b") or value.endswith("_select_n") else verilog_name(value)
            else:
                if len(pin_nets) != 1:
                    raise SystemExit(f"{name}/{pin}: bus pins are not expected here")
                value = verilog_name(pin_nets[0]) if pin_nets[0] not in ("1'b0", "1'b1") else pin_nets[0]
                if pin_nets[0] not in PORTS and not pin_nets[0].startswith("1'b"):
                    nets.add(pin_nets[0])
            connections.append(f".{pin}({value})")
        lines.append(f"  {cell} {verilog_name(name)} ({', '.join(connections)});")
    with open(os.path.join(output, "clock_part.v"), "w") as target:
        target.write(f"module rajang_pcon ({', '.join(PORTS)});\n")
        for port in PORTS:
            target.write(f"  input {port};\n")
        for net in sorted(nets):
            target.write(f"  wire {verilog_name(net)};\n")
        target.write("\n".join(extra + lines) + "\nendmodule\n")

    # Kit models, with their specify blocks and nothing added
    cells = sorted({instances[name][0] for name in kept} | ({"INVx1_ASAP7_75t_L"} if cut else set()))
    with open(os.path.join(output, "cells.v"), "w") as target:
        target.write("`timescale 1ns/1fs\n`celldefine\n\n")
        for primitive in primitives:
            target.write(primitive + "\n\n")
        for cell in cells:
            base = netlist.CELL_NAME.match(cell).group(1)
            if base not in models:
                raise SystemExit(f"no kit model for {cell}")
            target.write(models[base][0].replace(f"{base}_ASAP7_75t_R", cell, 1) + "\n\n")
        target.write("`endcelldefine\n")

    # SDF entries of the kept cells and of the wires between them and the ports
    known = {sdf_name(name) for name in kept}
    # The first stages of each side's synchronizers sample the select and the other tap's pass bit,
    # both asynchronous, so their setup and hold windows are dropped: a violation there would turn the
    # flop to x, where the real flop settles to either value within the cycle.
    first_stages = {f"{mux}/u_{side}_{stage}" for mux in MUXES.values() for side in "ab"
                    for stage in ("sel1", "pass_seen1")}
    annotated = set()
    wires = 0
    with open(sdf_path) as source, open(os.path.join(output, "clock_part.sdf"), "w") as target:
        header, block, depth = True, [], 0
        for line in source:
            if header:
                if line.strip() == "(CELL":
                    header = False
                else:
                    target.write(line)
                    continue
            if depth == 0 and line.strip() == ")":
                target.write(line)
                continue
            block.append(line)
            depth += line.count("(") - line.count(")")
            if depth > 0:
                continue
            text = "".join(block)
            block = []
            instance = re.search(r"\(INSTANCE\s*([^)]*)\)", text).group(1).strip()
            if instance == "":
                kept_lines = []
                for entry in text.splitlines(keepends=True):
                    match = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) ", entry)
                    if match:
                        ends = [sdf_instance(end) for end in match.groups()]
                        if all(end is None or end in known for end in ends):
                            kept_lines.append(entry)
                            wires += 1
                    else:
                        kept_lines.append(entry)
                target.write("".join(kept_lines))
            elif instance in known:
                if re.sub(r"\\(.)", r"\1", instance) in first_stages:
                    text = re.sub(r"\n  \(TIMINGCHECK.*?\n  \)\n", "\n", text, flags=re.DOTALL)
                target.write(text)
                annotated.add(instance)

    # Tie cells have no timing arcs, so no SDF entry
    missing = sorted(name for name in kept - {re.sub(r"\\(.)", r"\1", n) for n in annotated}
                     if not instances[name][0].startswith("TIE"))
    if missing:
        raise SystemExit(f"no SDF entry for: {' '.join(missing)}")

    with open(os.path.join(output, "probes.svh"), "w") as target:
        for probe, (name, pin) in probes.items():
            target.write(f"wire {probe} = u_dut.{verilog_name(name)}.{pin};\n")
    print(f"{len(kept)} cells kept, {len(annotated)} cell entries and {wires} wires of the SDF")


if __name__ == "__main__":
    main()
