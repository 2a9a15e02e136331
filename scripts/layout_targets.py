"""Holds a final rajang_pcon layout to the specification's utilization, outline, SLVT share and pin sides.

Run by the layout tool's Python: layout_targets.py FINAL.def. Prints one line per target and exits 1
if any is missed.
"""
import os
import sys

from openroad import Design, Tech

# Targets of the specification
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 1.5
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
SLVT_MAX_PCT = 32.0
EDGE_TOLERANCE_UM = 0.5

results = []


def check(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")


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

    # Cells, taps and macros over the core; fillers carry no logic and are left out
    area = 0.0
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock() or master.getType() != "CORE":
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
          f"{slvt} of {cells} cells, {share:.1f}% (at most {SLVT_MAX_PCT:.0f}%)")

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
