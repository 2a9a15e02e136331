"""Counts the cells of a rajang_pcon layout by kind and unit, against the synthesized netlist.

Usage: cell_kinds.py FINAL.def SYNTH.v [SPARES_USED]

A spare that a metal change used counts apart from the spares, and SPARES_USED must list exactly those
cells. The DEF gives the connected pins only, so a spare input left open goes unseen here.
"""
import collections
import re
import sys

import spare_use

UNITS = ["u_frl_rx", "u_frl_fifo", "u_rs_dec", "u_deframer", "u_line_buf", "u_packer", "u_dp_fifo",
         "u_encoder", "u_regs", "u_clk_rst"]

# Cells the flow adds at the top level, by the prefix of their names
ADDED = [
    ("clock tree buffers", ("clkbuf", "clkload")),
    ("hold delay cells", ("hold",)),
    ("repair buffers", ("rebuffer", "split", "wire", "max_length", "load_slew")),
    ("port buffers", ("input", "output")),
    ("gates remapped by repair", ("remap",)),
]
KINDS = ["fill", "taps", "macros"] + [kind for kind, _ in ADDED] + \
        ["tie cells", "scan flops", "other flops", "clock gates", "logic in units", "other top-level cells",
         "spare cells", "used spare cells"]


def master_kind(master):
    base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)
    if base.startswith(("FILLER", "DECAP")):
        return "fill"
    if base.startswith("TAPCELL"):
        return "taps"
    if base.startswith("fakeram"):
        return "macros"
    if base.startswith("TIE"):
        return "tie cells"
    if base.startswith("SDF"):
        return "scan flops"
    if base.startswith(("DFF", "DHL", "DLL")):
        return "other flops"
    if base.startswith("ICG"):
        return "clock gates"
    return None


def kind_of(name, master, used=()):
    kind = master_kind(master)
    if kind in ("fill", "taps", "macros"):
        return kind
    if name.startswith("spare_"):
        return "used spare cells" if name in used else "spare cells"
    if "/" not in name:
        for added, prefixes in ADDED:
            if name.startswith(prefixes):
                return added
    if kind:
        return kind
    return "logic in units" if name.split("/")[0] in UNITS else "other top-level cells"


def unit_of(name):
    unit = name.split("/")[0]
    return unit if unit in UNITS else "(top)"


def read_def(path):
    cells = []
    nets = []
    names = []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                break
        for line in text:
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if fields and fields[0] == "-":
                cells.append((fields[1].replace("\\", ""), fields[2]))
        for line in text:
            if line.startswith("NETS"):
                break
        pins = None
        for line in text:
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                pins = []
                nets.append(pins)
                names.append(stripped.split()[1].replace("\\", ""))
                stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
            if pins is None:
                continue
            if stripped.startswith("+"):
                pins = None
                continue
            pins.extend((inst.replace("\\", ""), pin) for inst, pin in connection.findall(stripped))
            if stripped.endswith(";"):
                pins = None
    return cells, nets, names


def spare_pins(cells, nets, names):
    """The spare cells and their connected pins, in the form that spare_use.classify takes."""
    masters = {name: master for name, master in cells if spare_use.SPARE.match(name)}
    spares = {name: (master, []) for name, master in masters.items()}
    members = {}
    for net, pins in zip(names, nets):
        for inst, pin in pins:
            if inst in spares:
                members[net] = pins
                spares[inst][1].append((pin, pin in ("Y", "QN", "H", "L"), net))
    return spares, members


def hold_sinks(cells, nets):
    """What each hold delay cell feeds, through any hold cells after it: scan input, macro or function."""
    masters = dict(cells)
    hold = {name for name, master in cells if kind_of(name, master) == "hold delay cells"}
    loads = {}
    for pins in nets:
        for inst, pin in pins:
            if inst in hold and pin == "Y":
                loads[inst] = [load for load in pins if load != (inst, pin)]

    def sinks(inst, seen):
        found = []
        for load, pin in loads.get(inst, []):
            if load in hold and load not in seen:
                found += sinks(load, seen | {load})
            elif load not in hold:
                found.append((load, pin))
        return found

    places = collections.Counter()
    for inst in hold:
        found = sinks(inst, {inst})
        if found and all(masters.get(load, "").startswith("SDF") and pin == "SI" for load, pin in found):
            places[f"scan input in {unit_of(found[0][0])}"] += 1
        elif found and all(masters.get(load, "").startswith("fakeram") for load, _ in found):
            places["macro input"] += 1
        else:
            places["functional path"] += 1
    return places


def netlist_cells(path):
    cells = []
    instance = re.compile(r"^\s+([A-Za-z]\w*)\s+\\?(\S+)\s*\($")
    with open(path) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells.append((match.group(2), match.group(1)))
    return cells


def count(cells, used=()):
    kinds = collections.Counter()
    units = collections.Counter()
    for name, master in cells:
        kind = kind_of(name, master, used)
        kinds[kind] += 1
        if kind not in ("fill", "taps", "macros", "spare cells"):
            units[unit_of(name)] += 1
    return kinds, units


def main():
    cells, nets, names = read_def(sys.argv[1])
    used = spare_use.read_used(sys.argv[3]) if len(sys.argv) > 3 else []
    faults = spare_use.list_faults(spare_use.classify(*spare_pins(cells, nets, names)), used)
    if faults:
        sys.exit(f"spare cells against {sys.argv[3] if used else 'no list of used cells'}: {'; '.join(faults[:6])}")
    placed_kinds, placed_units = count(cells, set(used))
    synth_kinds, synth_units = count(netlist_cells(sys.argv[2]))
    if not sum(placed_kinds.values()) or not sum(synth_kinds.values()):
        sys.exit("no cells read: check the DEF and netlist paths")

    print(f"{'kind':28} {'netlist':>8} {'layout':>8}")
    for kind in KINDS:
        print(f"{kind:28} {synth_kinds[kind]:8,} {placed_kinds[kind]:8,}")
    placed = sum(n for kind, n in placed_kinds.items() if kind not in ("fill", "taps", "macros"))
    synthesized = sum(n for kind, n in synth_kinds.items() if kind not in ("fill", "taps", "macros"))
    print(f"{'placed cells':28} {synthesized:8,} {placed:8,}  (no fill, taps or macros)")
    spares = placed_kinds["spare cells"]
    print(f"{'placed cells, no spares':28} {synthesized:8,} {placed - spares:8,}")

    print()
    print(f"{'unit':28} {'netlist':>8} {'layout':>8}")
    for unit in UNITS + ["(top)"]:
        print(f"{unit:28} {synth_units[unit]:8,} {placed_units[unit]:8,}")

    print()
    print("hold delay cells by what they feed")
    for place, number in hold_sinks(cells, nets).most_common():
        print(f"{place:28} {number:8,}")


if __name__ == "__main__":
    main()
