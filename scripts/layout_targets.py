"""Holds a final rajang_pcon layout to the specification's utilization, outline, SLVT share, spare
cells and pin sides.

Run by the layout tool's Python: layout_targets.py FINAL.def [SPARES_USED]. Prints one line per target and
exits 1 if any is missed. A spare that a metal change used counts as a working cell, and SPARES_USED must
list exactly those cells.
"""
import gzip
import itertools
import os
import re
import sys

from openroad import Design, Tech

import spare_use

# Targets of the specification
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 1.5
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
SLVT_MAX_PCT = 32.0
EDGE_TOLERANCE_UM = 0.5
SPARE_MIN_PCT = 0.8
SPARE_MAX_PCT = 1.5

results = []


def check(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")


def liberty_cells(files, names):
    """Leakage states of the named cells from Liberty files: {cell: [(pW, condition), ...]}."""
    states = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w)W', text)
        scale = {"p": 1.0, "n": 1e3, "u": 1e6}[unit.group(1)] if unit else 1.0
        for name in names:
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            states[name] = [(float(value) * scale, when) for value, when, pin in re.findall(
                r'leakage_power \(\) \{\s*value : ([-\d.eE+]+);\s*when : "([^"]+)";\s*related_pg_pin : (\w+);', body)
                if pin == "VDD"]
    return states


def leakage(states, tied):
    """Mean leakage of the states that the tied inputs allow; pins left free may take either value."""
    allowed = []
    for value, when in states:
        expression = re.sub(r"!", " not ", when.replace("*", " and ").replace("+", " or "))
        pins = sorted(set(re.findall(r"\b(?!and\b|or\b|not\b)[A-Za-z_]\w*", expression)))
        free = [pin for pin in pins if pin not in tied]
        for values in itertools.product((0, 1), repeat=len(free)):
            if eval(expression, {}, {**tied, **dict(zip(free, values))}):
                allowed.append(value)
                break
    chosen = allowed or [value for value, _ in states]
    return sum(chosen) / len(chosen)


def spare_figures(block, dbu, is_spare):
    """Spare cells: count, area in um2 and leakage in uW at the typical corner, in the state their ties hold."""
    spares = [inst for inst in block.getInsts() if is_spare(inst.getName())]
    masters = sorted({inst.getMaster().getName() for inst in spares})
    states = liberty_cells(os.environ["TC_LIB_FILES"].split(), masters) if spares else {}
    missing = [name for name in masters if not states.get(name)]
    if missing:
        sys.exit(f"no leakage in the typical Liberty for {missing}")
    area = 0.0
    power = 0.0
    for inst in spares:
        master = inst.getMaster()
        area += master.getWidth() * master.getHeight() / dbu / dbu
        tied = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or iterm.isOutputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            drivers = [other.getInst().getMaster().getName() for other in net.getITerms() if other.isOutputSignal()]
            if drivers and drivers[0].startswith("TIE"):
                tied[iterm.getMTerm().getName()] = int(drivers[0].startswith("TIEHI"))
        power += leakage(states[master.getName()], tied)
    return len(spares), area, power * 1e-6


def main():
    tech = Tech()
    tech.readLef(os.environ["TECH_LEF"])
    for lef in os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()

    reasons = spare_use.classify(*spare_use.from_block(block))
    used = spare_use.read_used(sys.argv[2]) if len(sys.argv) > 2 else []
    is_spare = lambda name: name in reasons and not reasons[name]

    # Cells, taps and macros over the core; fillers carry no logic and are left out
    # Spare cells count in the area, and apart in the cells and the SLVT share. Placed cells are every
    # cell but fill, taps and macros, ties included. A spare that a change used is a cell like any other.
    area = 0.0
    cells = 0
    slvt = 0
    spare_cells = 0
    spare_core = 0
    placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
        spare = is_spare(inst.getName())
        if not master.isBlock() and not master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            placed += 1
            spare_cells += spare
        if master.isBlock() or master.getType() != "CORE":
            continue
        if spare:
            spare_core += 1
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    core_area = core.dx() * core.dy() / dbu / dbu
    utilization = 100.0 * area / core_area
    check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of {core_area:.0f} um2 (target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE})")

    ratio = die.dx() / die.dy()
    check("outline", abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {ratio:.3f}:1 east-west (target {ASPECT}:1)")

    share = 100.0 * slvt / cells if cells else 100.0
    check("SLVT share", cells > 0 and share <= SLVT_MAX_PCT,
          f"{slvt} of {cells} cells without spares, {share:.1f}% (at most {SLVT_MAX_PCT:.0f}%), "
          f"{100.0 * slvt / (cells + spare_core) if cells else 0.0:.1f}% of {cells + spare_core} with spares")

    # Spares of about 1% of the placed cells (no fill, taps or macros)
    spares, spare_area, spare_leakage = spare_figures(block, dbu, is_spare)
    spare_share = 100.0 * spares / placed if placed else 0.0
    check("spare cells", SPARE_MIN_PCT <= spare_share <= SPARE_MAX_PCT,
          f"{spares} of {placed} placed cells, {spare_share:.2f}% ({SPARE_MIN_PCT} to {SPARE_MAX_PCT}%), "
          f"{placed - spare_cells} placed cells without them; {spare_area:.1f} um2 "
          f"({100.0 * spare_area / core_area:.2f}% of the core), leakage {spare_leakage:.3f} uW at TT in their tied state")
    faults = spare_use.list_faults(reasons, used)
    check("spare use", not faults, spare_use.summary(reasons, used, faults))

    # FRL receive on the west edge, DP transmit on the east edge, everything else on the north edge
    faults = []
    pins = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if name.startswith("frl_rx_"):
            wanted, edge = "west", lambda box: abs(box.xMin() - die.xMin())
        elif name.startswith("dp_tx_"):
            wanted, edge = "east", lambda box: abs(box.xMax() - die.xMax())
        else:
            wanted, edge = "north", lambda box: abs(box.yMax() - die.yMax())
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins += 1
        if not boxes or any(edge(box) > EDGE_TOLERANCE_UM * dbu for box in boxes):
            faults.append(f"{name} not on the {wanted} edge")
    check("pin sides", pins > 0 and not faults,
          f"{pins} pins: frl_rx_* west, dp_tx_* east, the rest north" + (f": {faults[:4]}" if faults else ""))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
