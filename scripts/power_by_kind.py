"""Splits the sign-off power report of rajang_pcon by kind of cell: macros by instance, flops, clock
tree, clock gates, hold delay cells, repair buffers and logic by unit.

Usage: power_by_kind.py INSTANCES.tsv LIMITS.toml [SPARES_USED]

INSTANCES.tsv is power/instances.tsv of a sign-off run. The macro power that the limits add to each
instance (macro_mw) is shown beside the macros' own Liberty power, since the report's total holds both.
The spares that a metal change used, as SPARES_USED lists them, have a row of their own; the report
has no connections, so cell_kinds.py holds the list to the layout.
"""
import collections
import csv
import sys
import tomllib

from cell_kinds import UNITS, kind_of, unit_of
from spare_use import read_used

ROWS = ["flops", "clock tree buffers", "clock gates", "hold delay cells", "repair buffers", "port buffers",
        "tie cells", "other top-level cells", "spare cells", "used spare cells"]


def row_of(name, master, used):
    kind = kind_of(name, master, used)
    if kind in ("scan flops", "other flops"):
        return "flops"
    if kind in ("logic in units", "gates remapped by repair"):
        return f"logic, {unit_of(name)}"
    return kind


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    listed = set(read_used(sys.argv[3]) if len(sys.argv) > 3 else [])
    with open(sys.argv[2], "rb") as limits:
        added = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    power = collections.defaultdict(float)
    cells = collections.Counter()
    macros = []
    with open(sys.argv[1]) as report:
        for record in csv.DictReader(report, delimiter="\t"):
            name, master = record["instance"], record["cell"]
            milliwatts = 1e3 * float(record["total_w"])
            if kind_of(name, master) == "macros":
                if master not in added:
                    sys.exit(f"no macro_mw for {master} in {sys.argv[2]}")
                macros.append((name, master, milliwatts, added[master]))
                continue
            row = row_of(name, master, listed)
            if row in ("fill", "taps"):
                continue
            power[row] += milliwatts
            cells[row] += 1
    if not macros or not power:
        sys.exit(f"nothing read from {sys.argv[1]}")
    if cells["used spare cells"] != len(listed):
        sys.exit(f"{len(listed)} cells listed in {sys.argv[3]}, {cells['used spare cells']} of them spares in {sys.argv[1]}")

    total = 0.0
    print(f"{'kind':44} {'cells':>7} {'mW':>8}")
    for name, master, liberty, extra in sorted(macros):
        print(f"{'macro ' + name:44} {1:7} {liberty + extra:8.2f}  ({liberty:.2f} Liberty + {extra:.2f} added)")
        total += liberty + extra
    for row in ROWS + [f"logic, {unit}" for unit in UNITS + ["(top)"]]:
        if cells[row]:
            print(f"{row:44} {cells[row]:7,} {power[row]:8.2f}")
            total += power[row]
    unknown = set(power) - set(ROWS) - {f"logic, {unit}" for unit in UNITS + ["(top)"]}
    if unknown:
        sys.exit(f"cells of no row: {sorted(unknown)}")
    print(f"{'total':44} {sum(cells.values()) + len(macros):7,} {total:8.2f}")


main()
