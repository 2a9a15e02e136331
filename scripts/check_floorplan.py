"""Holds a placed rajang_pcon and the flow's settings to the floorplan and scan targets.

Run by the layout tool's Python: check_floorplan.py PLACED.def [CONFIG_DIR [SPARES_USED]]. Prints one
line per check and exits 1 if any fails. SPARES_USED lists the spare cells that a metal change used.
"""
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

import spare_use

# Targets of the specification
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 3.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
MACRO_EDGE_MIN_UM = 14.0
SCAN_CHAINS = 8
LAYERS = ("M1", "M7")
EDGE_TOLERANCE_UM = 0.5

results = []


def check(name, ok, detail):
    results.append((name, ok))
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")


def read_config(folder):
    settings = {}
    for file_name in sorted(os.listdir(folder)):
        if not file_name.endswith(".mk"):
            continue
        with open(os.path.join(folder, file_name)) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def plain(name):
    return name.replace("\\", "")


def load(def_file):
    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    return tech, design


def output_loads(net, seen=None):
    """Input pins reached from a net, through buffers and inverters."""
    seen = seen if seen is not None else set()
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.match(r"(BUF|INV|HB)", master) and iterm.getMTerm().getName() == "A":
            loads += output_loads(iterm.getInst().findITerm("Y").getNet(), seen)
        else:
            loads.append(iterm)
    return loads


domain_of_net = {}


def clock_domain(net, depth=0):
    if net is None or depth > 64:
        return ""
    if net.getName() in domain_of_net:
        return domain_of_net[net.getName()]
    domain = ""
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        driver = iterm.getInst()
        match = re.match(r"u_clk_rst/u_(\w+)_scan/u_mux$", plain(driver.getName()))
        if match:
            domain = match.group(1)
            break
        for pin in ("CLK", "A"):
            source = driver.findITerm(pin)
            if source is not None:
                domain = clock_domain(source.getNet(), depth + 1)
                break
    domain_of_net[net.getName()] = domain
    return domain


def main():
    def_file = sys.argv[1]
    config_dir = sys.argv[2] if len(sys.argv) > 2 else "flow/config"
    config = read_config(config_dir)
    used = spare_use.read_used(sys.argv[3]) if len(sys.argv) > 3 else []
    tech, design = load(def_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    um = lambda value: value / dbu

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]

    # Utilization of cells, taps and macros over the core
    area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in insts)
    core_area = um(core.dx()) * um(core.dy())
    utilization = 100.0 * area / core_area
    check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of {core_area:.0f} um2 (target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE:.0f})")

    # Outline
    ratio = die.dx() / die.dy()
    check("outline", abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, {ratio:.3f}:1 east-west (target {ASPECT}:1), "
          f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um")

    # Macro keep-outs and edges
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    intruders = []
    edge_faults = []
    for macro in macros:
        box = macro.getBBox()
        keep_out = (box.xMin() - halo_x * dbu, box.yMin() - halo_y * dbu,
                    box.xMax() + halo_x * dbu, box.yMax() + halo_y * dbu)
        for cell in cells:
            cell_box = cell.getBBox()
            if (cell_box.xMin() < keep_out[2] and keep_out[0] < cell_box.xMax()
                    and cell_box.yMin() < keep_out[3] and keep_out[1] < cell_box.yMax()):
                intruders.append(f"{plain(cell.getName())} in {plain(macro.getName())}")
        for gap in (box.xMin() - core.xMin(), core.xMax() - box.xMax(),
                    box.yMin() - core.yMin(), core.yMax() - box.yMax()):
            if gap < 0 or 0.001 * dbu < gap < MACRO_EDGE_MIN_UM * dbu:
                edge_faults.append(f"{plain(macro.getName())} {um(gap):.2f} um from a core edge")
    check("keep-outs", halo_x >= 1.0 and halo_y >= 1.0 and not intruders,
          f"halo {halo_x} x {halo_y} um, {len(intruders)} cells inside" + (f": {intruders[:3]}" if intruders else ""))
    check("macro edges", not edge_faults and len(macros) == 7,
          f"{len(macros)} macros, flush or {MACRO_EDGE_MIN_UM:.0f} um and more from the core edges"
          + (f": {edge_faults[:3]}" if edge_faults else ""))

    # Macro orientation: pins face a channel of rows, and the cells beside the macro that its own nets
    # reach lie on its pin side
    facing_faults = []
    for macro in macros:
        name = plain(macro.getName())
        orient = macro.getOrient()
        if orient not in ("R0", "MY"):
            facing_faults.append(f"{name} turned {orient}")
            continue
        pins_east = orient == "MY"
        box = macro.getBBox()
        centre = (box.xMin() + box.xMax()) / 2
        if pins_east:
            walls = [m.getBBox().xMin() for m in macros if m.getBBox().xMin() >= box.xMax()
                     and m.getBBox().yMin() < box.yMax() and box.yMin() < m.getBBox().yMax()]
            channel = min(walls + [core.xMax()]) - box.xMax()
        else:
            walls = [m.getBBox().xMax() for m in macros if m.getBBox().xMax() <= box.xMin()
                     and m.getBBox().yMin() < box.yMax() and box.yMin() < m.getBBox().yMax()]
            channel = box.xMin() - max(walls + [core.xMin()])
        if channel < MACRO_EDGE_MIN_UM * dbu:
            facing_faults.append(f"{name} has {um(channel):.1f} um of channel on its pin side")
        beside = [0, 0]
        for iterm in macro.getITerms():
            net = iterm.getNet()
            if iterm.getSigType() in ("POWER", "GROUND") or net is None:
                continue
            others = [other.getInst() for other in net.getITerms()]
            if any(inst.getMaster().isBlock() and inst.getName() != macro.getName() for inst in others):
                continue
            for inst in others:
                if inst.getMaster().isBlock():
                    continue
                cell_box = inst.getBBox()
                if box.yMin() <= (cell_box.yMin() + cell_box.yMax()) / 2 <= box.yMax():
                    beside[(cell_box.xMin() > centre) == pins_east] += 1
        if beside[0] > beside[1]:
            facing_faults.append(f"{name} {'FN' if pins_east else 'N'}, {beside[0]} of its cells beside it on its back")
    check("macro orientation", not facing_faults,
          "every macro N or FN, pins towards a channel and its logic" + (f": {facing_faults}" if facing_faults else ""))

    # Pin sides and layers
    side_faults = []
    layer_faults = []
    low, high = (int(layer[1:]) for layer in LAYERS)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if not low <= level <= high:
                    layer_faults.append(f"{name} on {box.getTechLayer().getName()}")
                if name.startswith("frl_rx_"):
                    side = abs(box.xMin() - die.xMin()) <= EDGE_TOLERANCE_UM * dbu
                    wanted = "west"
                elif name.startswith("dp_tx_"):
                    side = abs(box.xMax() - die.xMax()) <= EDGE_TOLERANCE_UM * dbu
                    wanted = "east"
                else:
                    side = abs(box.yMax() - die.yMax()) <= EDGE_TOLERANCE_UM * dbu
                    wanted = "north"
                if not side:
                    side_faults.append(f"{name} not on the {wanted} edge")
    check("pin sides", not side_faults,
          "frl_rx_* west, dp_tx_* east, the rest north" + (f": {side_faults[:4]}" if side_faults else ""))

    # Routing layers in the settings and on the pins
    settings_ok = config.get("MIN_ROUTING_LAYER", "") >= LAYERS[0] and \
        int(config.get("MAX_ROUTING_LAYER", "M99")[1:]) <= high
    check("routing layers", settings_ok and not layer_faults,
          f"settings {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, pins within "
          f"{LAYERS[0]} to {LAYERS[1]}" + (f": {layer_faults[:3]}" if layer_faults else ""))

    # Spare cells that a change used
    reasons = spare_use.classify(*spare_use.from_block(block))
    faults = spare_use.list_faults(reasons, used)
    check("spare use", not faults, spare_use.summary(reasons, used, faults))

    # Scan chains
    # Spare scan flops stay off the chains, and so do those that a change used, whose scan test is lost
    scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
    flops = {inst.getName(): inst for inst in scan_flops if not inst.getName().startswith("spare_")}
    spare_flops = [inst for inst in scan_flops if inst.getName().startswith("spare_")]
    domains = {name: clock_domain(inst.findITerm("CLK").getNet()) for name, inst in flops.items()}
    first_stage = config.get("SCAN_EXCLUDE", "*/stage1_q*").split()
    chain_faults = []
    lengths = []
    visited = set()
    reached = {}
    for index in range(SCAN_CHAINS):
        gate_in = block.findInst(f"u_scan_in_and_{index}")
        gate_out = block.findInst(f"u_scan_out_and_{index}")
        if gate_in is None or gate_out is None:
            chain_faults.append(f"chain {index} has no scan gates")
            continue
        chain = []
        net = gate_in.findITerm("Y").getNet()
        ended = False
        while net is not None and len(chain) <= len(flops):
            loads = output_loads(net)
            if any(load.getInst().getName() == gate_out.getName() for load in loads):
                ended = True
                break
            scan_inputs = [load for load in loads if load.getMTerm().getName() == "SI"]
            reached.update((load.getInst().getName(), index) for load in scan_inputs)
            if len(scan_inputs) != 1:
                break
            flop = scan_inputs[0].getInst()
            chain.append(flop.getName())
            net = flop.findITerm("QN").getNet()
        if not ended or not chain:
            chain_faults.append(f"chain {index} does not run from u_scan_in_and_{index} to u_scan_out_and_{index}")
            continue
        chain_domains = {domains.get(name, "?") for name in chain}
        if len(chain_domains) != 1:
            chain_faults.append(f"chain {index} crosses domains {sorted(chain_domains)}")
        last = plain(chain[-1])
        if any(fnmatch.fnmatch(last, pattern) for pattern in first_stage):
            chain_faults.append(f"chain {index} ends on synchronizer first stage {last}")
        visited.update(chain)
        lengths.append((index, chain_domains.pop() if len(chain_domains) == 1 else "mixed", len(chain)))
    missing = set(flops) - visited
    if missing:
        chain_faults.append(f"{len(missing)} scan flops on no chain")
    spare_faults = []
    for inst in spare_flops:
        name = plain(inst.getName())
        if inst.getName() in reached:
            spare_faults.append(f"{name} on chain {reached[inst.getName()]}")
        elif reasons.get(name) and name not in used:
            spare_faults.append(f"{name} {reasons[name][0]}")
    used_flops = sum(1 for inst in spare_flops if reasons.get(plain(inst.getName())))

    # Lengths as even as the domains allow: the longest chain no longer than the best split gives
    counts = {}
    for name, domain in domains.items():
        counts[domain] = counts.get(domain, 0) + 1
    share = {domain: 1 for domain in counts}
    for _ in range(SCAN_CHAINS - len(share)):
        longest = max(share, key=lambda domain: counts[domain] / share[domain])
        share[longest] += 1
    best = max(-(-counts[domain] // share[domain]) for domain in counts) if counts else 0
    longest_chain = max((length for _, _, length in lengths), default=0)
    if longest_chain > best:
        chain_faults.append(f"longest chain {longest_chain} flops where {best} would do")
    summary = ", ".join(f"{index}:{domain}:{length}" for index, domain, length in lengths)
    check("scan chains", not chain_faults and len(lengths) == SCAN_CHAINS,
          f"{len(lengths)} chains ({summary})" + (f": {chain_faults[:4]}" if chain_faults else ""))
    check("spare scan flops", not spare_faults,
          f"{len(spare_flops)} spare scan flops apart, {used_flops} of them used"
          + (f", on a chain or off their cluster's ties: {spare_faults[:4]}" if spare_faults else ", none on a chain"))

    # Clock pins above their domains
    pin_faults = []
    for pin, domain in (("frl_clk", "frl"), ("core_clk_full", "core"), ("core_clk_half", "core"),
                        ("cfg_clk", "cfg"), ("dp_clk_full", "dp"), ("dp_clk_half", "dp")):
        bterm = block.findBTerm(pin)
        xs = sorted(flops[name].getLocation()[0] for name, d in domains.items() if d == domain)
        if bterm is None or not xs:
            pin_faults.append(f"{pin} or its domain is missing")
            continue
        box = bterm.getBPins()[0].getBoxes()[0]
        x = (box.xMin() + box.xMax()) / 2
        lo, hi = xs[len(xs) // 10], xs[(len(xs) * 9) // 10]
        if not lo <= x <= hi:
            pin_faults.append(f"{pin} at x {um(x):.1f} um, its domain spans {um(lo):.1f} to {um(hi):.1f} um")
    check("clock pins", not pin_faults, "each clock pin above its domain" + (f": {pin_faults}" if pin_faults else ""))

    failed = [name for name, ok in results if not ok]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


main()
