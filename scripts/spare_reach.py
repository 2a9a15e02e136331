"""Holds the spare cells of a rajang_pcon layout to their reach: every register near a spare of each kind,
and every cluster near an ungated clock leaf of each domain it serves.

Run by the layout tool's Python: spare_reach.py FINAL.def CONFIG_DIR CLOCK_TARGETS.log [SPARES_USED]. Prints one
line per check and the worst distances, and exits 1 if any check fails. Only cells that are still spares count,
and on a changed layout SPARES_USED must list exactly the cells that the change used.
"""
import gzip
import math
import os
import re
import sys

from openroad import Design, Tech

import spare_use

# Allowance for the cells of a cluster, which stand up to half its width from its middle, in um
CLUSTER_ALLOWANCE_UM = 1.5

# A spare flop hung on a leaf adds its pin and its wire to the leaf buffer's load, which delays every
# register on the leaf by the buffer's delay per load at SS, and the flop's own clock comes later still
# by the wire's delay. A change may hang all three flops of a cluster on one leaf, and that must keep the
# domain within its skew limit (80 ps) and, for frl_clk and dp_clk, its insertion limit (350 ps), from
# the margins that the clock targets measured on this layout (full rate, SS). Clock wire on M4, the
# flop's clock pin, and a routed length of up to sqrt(2) times the distance.
HUNG_FLOPS = 3
SKEW_LIMIT_PS = 80.0
INSERTION_LIMIT_PS = {"frl": 350.0, "dp": 350.0}
DOMAINS = ("frl", "core", "dp", "cfg")
WEAKEST_TREE_BUFFER = "BUFx4_ASAP7_75t_L"
WIRE_FF_PER_UM = 0.19
WIRE_KOHM_PER_UM = 0.0203
CLOCK_PIN_FF = 0.46
ROUTE_FACTOR = math.sqrt(2.0)

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
SPARE_FLOPS = ("flop", "scan_flop", "reset_flop")
REGISTER_BLOCK = "u_regs/"
BUFFER = re.compile(r"^(BUF|CKBUF|HB)")

results = []


def check(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")


def read_config(folder):
    settings = {}
    text = ""
    for name in ("floorplan.mk", "place.mk"):
        with open(os.path.join(folder, name)) as handle:
            text += handle.read().replace("\\\n", " ") + "\n"
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def plain(name):
    return name.replace("\\", "")


def drive_slopes(files):
    """Delay per load in ps/fF of every buffer and clock mux cell in the Liberty files, from the steepest
    of its rise and fall tables at the third input slew, between the second and fourth loads."""
    slopes = {}
    table = re.compile(r'cell_(?:rise|fall) \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);'
                       r'\s*values \(([^;]+)\);')
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\n  cell \(((?:BUF|CKBUF|HB)\w*)\)", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            steepest = 0.0
            for match in table.finditer(body):
                loads = [float(value) for value in match.group(2).split(",")]
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
                steepest = max(steepest, (rows[2][3] - rows[2][1]) / (loads[3] - loads[1]))
            if steepest:
                slopes.setdefault(cell.group(1), steepest)
    return slopes


def added_delay(slope, distance):
    """Delay in ps at the last hung flop: the leaf's, from the load of HUNG_FLOPS flops at that distance,
    and the branch wire's own."""
    length = ROUTE_FACTOR * distance
    wire = WIRE_KOHM_PER_UM * length * (WIRE_FF_PER_UM * length / 2 + CLOCK_PIN_FF)
    return HUNG_FLOPS * slope * (CLOCK_PIN_FF + WIRE_FF_PER_UM * length) + wire


def clock_margins(log_file):
    """Each domain's margin in ps under its skew and insertion limits, from the clock targets' log."""
    skew = {}
    insertion = {}
    with open(log_file) as log:
        for line in log:
            found = re.match(r"^(PASS|FAIL)\s+(\w+)_clk\s+\d+\s+([\d.]+) (skew|insertion delay)", line)
            if found:
                table = skew if found.group(4) == "skew" else insertion
                table[found.group(2)] = float(found.group(3))
    margins = {}
    for domain in DOMAINS:
        if domain not in skew or (domain in INSERTION_LIMIT_PS and domain not in insertion):
            continue
        margin = SKEW_LIMIT_PS - skew[domain]
        if domain in INSERTION_LIMIT_PS:
            margin = min(margin, INSERTION_LIMIT_PS[domain] - insertion[domain])
        margins[domain] = margin
    return margins


def distance_bound(slope, budget):
    low, high = 0.0, 1000.0
    for _ in range(60):
        middle = (low + high) / 2
        low, high = (middle, high) if added_delay(slope, middle) <= budget else (low, middle)
    return low


def main():
    def_file = sys.argv[1]
    config = read_config(sys.argv[2])
    margins = clock_margins(sys.argv[3])
    used = spare_use.read_used(sys.argv[4]) if len(sys.argv) > 4 else []
    kinds = [entry.split(":")[0] for line in config["SPARE_LINES"].split() for entry in line.split(",")]
    kinds += ["tie_low", "tie_high"]
    columns, rows = int(config["SPARE_COLUMNS"]), int(config["SPARE_ROWS"])

    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    # Spare cells that a change used
    reasons = spare_use.classify(*spare_use.from_block(block))
    faults = spare_use.list_faults(reasons, used)
    check("spare use", not faults, spare_use.summary(reasons, used, faults))
    is_spare = lambda name: name in reasons and not reasons[name]

    # Spares by cluster and kind, those still free, and the registers, a used spare flop among them
    clusters = {}
    free = {}
    registers = []
    muxes = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        mux = re.match(r"u_clk_rst/u_(\w+)_scan/u_mux$", name)
        if mux:
            muxes[mux.group(1)] = inst
        match = re.match(r"spare_(\d+)_(\d+)_(\w+)$", name)
        if match:
            tile = (int(match.group(1)), int(match.group(2)))
            clusters.setdefault(tile, {})[match.group(3)] = centre(inst)
            if is_spare(name):
                free.setdefault(tile, {})[match.group(3)] = centre(inst)
        if FLOP.match(inst.getMaster().getName()) and not is_spare(name):
            registers.append(inst)

    # Every tile holds a whole cluster, but a tile whose middle lies under a macro or its halo, which
    # placement may leave to the cluster beside it
    halo_x = float(config["MACRO_ROWS_HALO_X"]) * dbu
    halo_y = float(config["MACRO_ROWS_HALO_Y"]) * dbu
    keep_outs = [(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
                 for box in (inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock())]
    left_tiles = []
    missing = []
    for row in range(rows):
        for column in range(columns):
            if (column, row) in clusters:
                continue
            x = core.xMin() + (column + 0.5) * core.dx() / columns
            y = core.yMin() + (row + 0.5) * core.dy() / rows
            covered = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in keep_outs)
            (left_tiles if covered else missing).append(f"tile {column} {row}")
    partial = [f"spare_{column}_{row} lacks {', '.join(kind for kind in kinds if kind not in cells)}"
               for (column, row), cells in sorted(clusters.items()) if any(kind not in cells for kind in kinds)]
    cell_count = sum(len(cells) for cells in clusters.values())
    check("clusters", not missing and not partial and cell_count > 0,
          f"{len(clusters)} clusters of {len(kinds)} cells on {columns} x {rows} tiles, {cell_count} spare cells"
          + (f", {len(left_tiles)} tiles under macros left to their neighbours" if left_tiles else "")
          + (f"; no cluster in {', '.join(missing)}" if missing else "")
          + (f"; {'; '.join(partial[:4])}" if partial else ""))
    if not clusters or not registers:
        print("no spare cells or no registers in the layout")
        sys.exit(1)
    middles = {tile: (sum(x for x, _ in cells.values()) / len(cells), sum(y for _, y in cells.values()) / len(cells))
               for tile, cells in clusters.items()}

    # Register to the nearest spare of each kind: half a tile's diagonal, and the cluster's own width
    tile_x = core.dx() / dbu / columns
    tile_y = core.dy() / dbu / rows
    register_bound = math.hypot(tile_x, tile_y) / 2 + CLUSTER_ALLOWANCE_UM
    places = [(plain(inst.getName()), centre(inst)) for inst in registers]
    block_reach = []
    for kind in kinds:
        spares = [(f"spare_{column}_{row}_{kind}", cells[kind]) for (column, row), cells in free.items()
                  if kind in cells]
        if not spares:
            check(f"register reach {kind}", False, "no spare of this kind left")
            continue
        worst = (0.0, "", "")
        beyond = 0
        block_worst = (0.0, "", "")
        block_beyond = 0
        block_count = 0
        for name, (x, y) in places:
            distance, spare = min((math.hypot(x - sx, y - sy), spare) for spare, (sx, sy) in spares)
            beyond += distance > register_bound
            worst = max(worst, (distance, name, spare))
            if name.startswith(REGISTER_BLOCK):
                block_count += 1
                block_beyond += distance > register_bound
                block_worst = max(block_worst, (distance, name, spare))
        detail = (f"worst {worst[0]:.1f} um, {worst[1]} to {worst[2]}, {beyond} of {len(places)} registers beyond "
                  f"{register_bound:.1f} um" + (f" (no cluster in {', '.join(missing)})" if beyond and missing else ""))
        # The bound is the base's: after a change has used spares, the reach that is left is reported
        if used:
            print(f"LEFT  register reach {kind}: {detail}")
        else:
            check(f"register reach {kind}", beyond == 0, detail)
        block_reach.append(f"register block {kind}: worst {block_worst[0]:.1f} um, {block_worst[1]} to {block_worst[2]}, "
                           f"{block_beyond} of {block_count} registers beyond {register_bound:.1f} um")

    # Clock trees of each domain from its scan clock mux: leaf nets, and whether a clock gate lies above
    leaves = {}
    domain_of = {}
    for domain in DOMAINS:
        mux = muxes.get(domain)
        if mux is None:
            check(f"leaf reach {domain}_clk", False, "no scan clock mux found")
            continue
        leaves[domain] = []
        nets = [(mux.findITerm("Y").getNet(), False)]
        seen = set()
        while nets:
            net, gated = nets.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            sinks = 0
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if BUFFER.match(master) and pin == "A":
                    nets.append((inst.findITerm("Y").getNet(), gated))
                elif master.startswith("ICG") and pin == "CLK":
                    nets.append((inst.findITerm("GCLK").getNet(), True))
                elif FLOP.match(master) and pin == "CLK" and not is_spare(plain(inst.getName())):
                    domain_of[inst.getName()] = domain
                    sinks += 1
            drivers = [iterm.getInst().getMaster().getName() for iterm in net.getITerms() if iterm.isOutputSignal()]
            if sinks and not gated:
                leaves[domain].append((net.getName(), drivers[0] if drivers else "",
                                       [centre(iterm.getInst()) for iterm in net.getITerms()]))

    # Clusters that serve a domain: of those with a spare flop left, the nearest cluster of one of its
    # registers or more
    flop_tiles = [tile for tile, cells in free.items() if any(kind in cells for kind in SPARE_FLOPS)]
    serves = {}
    for inst, (_, (x, y)) in zip(registers, places):
        domain = domain_of.get(inst.getName())
        if domain is None or not flop_tiles:
            continue
        tile = min(flop_tiles, key=lambda tile: math.hypot(x - middles[tile][0], y - middles[tile][1]))
        serves.setdefault(domain, set()).add(tile)

    # The clock muxes' own registers are clocked ahead of the trees
    untraced = [plain(inst.getName()) for inst in registers if inst.getName() not in domain_of]
    strays = [name for name in untraced if not name.startswith("u_clk_rst/u_")]
    check("register clocks", not strays, f"{len(domain_of)} of {len(registers)} registers on a domain's tree, "
          f"{len(untraced) - len(strays)} in the clock muxes" + (f", on no tree: {strays[:3]}" if strays else ""))

    # Cluster to an ungated leaf of each domain it serves: the leaf that the flop would delay least, by
    # its distance and its buffer's drive. Within the distance bound of the weakest tree buffer, any
    # ungated leaf will do.
    slopes = drive_slopes(os.environ["WC_LIB_FILES"].split())
    if WEAKEST_TREE_BUFFER not in slopes:
        check("leaf drive", False, f"no delay table for {WEAKEST_TREE_BUFFER} in the slow Liberty")
        slopes[WEAKEST_TREE_BUFFER] = float("inf")
    for domain in leaves:
        if domain not in margins:
            check(f"leaf reach {domain}_clk", False, "no skew or insertion figure in the clock targets' log")
            continue
        budget = margins[domain]
        bound = distance_bound(slopes[WEAKEST_TREE_BUFFER], budget)
        tiles = sorted(serves.get(domain, ()))
        if not leaves[domain] or not tiles:
            check(f"leaf reach {domain}_clk", False, f"{len(leaves[domain])} ungated leaves, {len(tiles)} clusters")
            continue
        unknown = sorted({driver for _, driver, _ in leaves[domain] if driver not in slopes})
        if unknown:
            check(f"leaf drive {domain}_clk", False, f"no delay per load for leaf drivers {unknown}")
        worst_distance = (0.0, "", "")
        worst_delay = (0.0, "", "", 0.0)
        beyond = []
        for tile in tiles:
            x, y = middles[tile]
            nearest = []
            for name, driver, pins in leaves[domain]:
                distance = min(math.hypot(x - px, y - py) for px, py in pins)
                nearest.append((added_delay(slopes.get(driver, float("inf")), distance), distance, name))
            delay, distance, leaf = min(nearest)
            closest = min(nearest, key=lambda entry: entry[1])
            cluster = f"spare_{tile[0]}_{tile[1]}"
            worst_distance = max(worst_distance, (closest[1], cluster, closest[2]))
            worst_delay = max(worst_delay, (delay, cluster, leaf, distance))
            if delay > budget:
                beyond.append(f"{cluster} {delay:.1f} ps at {distance:.1f} um")
        check(f"leaf reach {domain}_clk", not beyond,
              f"{len(tiles)} clusters, {len(leaves[domain])} ungated leaves, nearest leaf at most "
              f"{worst_distance[0]:.1f} um ({worst_distance[1]}, bound {bound:.1f} um for a {WEAKEST_TREE_BUFFER} leaf), "
              f"least added delay at most {worst_delay[0]:.1f} ps ({worst_delay[1]} on {plain(worst_delay[2])} "
              f"{worst_delay[3]:.1f} um away, margin {budget:.1f} ps for {HUNG_FLOPS} flops)"
              + (f": beyond it {', '.join(beyond[:6])}" if beyond else ""))

    # What the next change has around the register block
    print("\n".join(block_reach))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
