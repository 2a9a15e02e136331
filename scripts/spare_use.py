"""Which spare cells of a layout are still spares, and which a metal change has used."""
import re

SPARE = re.compile(r"^(spare_\d+_\d+)_(\w+)$")


def cluster_of(name):
    match = SPARE.match(name)
    return match.group(1) if match else None


def read_used(path):
    """Instance names of a change's spares_used.txt, one a line, '#' starting a comment."""
    if not path:
        return []
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.split("#", 1)[0].strip()
            if name:
                names.append(name)
    return names


def classify(cells, members):
    """Why each spare cell is no longer a spare, an empty list for one that still is.

    cells maps a spare's name to its master and pins, each pin as (name, is_output, net or None);
    members maps a net to its pins as (instance, pin), a port as ("PIN", name).
    A gate or flop is a spare while every input, the clock included, is on a tie of its own cluster
    and every output is open. A tie is a spare while its net reaches no cell outside its cluster.
    """
    ties = {}
    for name, (master, pins) in cells.items():
        if master.startswith("TIE"):
            ties.setdefault(cluster_of(name), set()).update(net for _, output, net in pins if output and net)
    reasons = {}
    for name, (master, pins) in cells.items():
        cluster = cluster_of(name)
        tie = master.startswith("TIE")
        found = []
        for pin, output, net in pins:
            if output:
                others = [inst for inst, other in members.get(net, []) if (inst, other) != (name, pin)] if net else []
                if tie:
                    others = [inst for inst in others if cluster_of(inst) != cluster]
                if others:
                    found.append(f"output {pin} drives {net} ({others[0]})")
            elif net is None:
                found.append(f"input {pin} open")
            elif net not in ties.get(cluster, ()):
                found.append(f"input {pin} on {net}")
        reasons[name] = found
    return reasons


def list_faults(reasons, used):
    """Disagreements between the cells that look used and the change's list."""
    faults = []
    seen = set()
    for name in used:
        if name in seen:
            faults.append(f"{name} listed twice")
        elif name not in reasons:
            faults.append(f"{name} listed but no spare cell")
        elif not reasons[name]:
            faults.append(f"{name} listed but still a spare")
        seen.add(name)
    for name in sorted(reasons):
        if reasons[name] and name not in seen:
            faults.append(f"{name} used but not listed: {reasons[name][0]}")
    return faults


def summary(reasons, used, faults):
    """Detail of the check line that holds a layout's spares to the list."""
    spares = sum(1 for found in reasons.values() if not found)
    detail = f"{spares} of {len(reasons)} spare cells still spares, {len(reasons) - spares} used"
    detail += f", {len(used)} listed" if used else ", no list of used cells"
    if faults:
        detail += f": {'; '.join(faults[:6])}" + (f" and {len(faults) - 6} more" if len(faults) > 6 else "")
    return detail


def from_block(block):
    """The spare cells of an odb block, in the form that classify takes."""
    plain = lambda name: name.replace("\\", "")
    cells = {}
    members = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        if not SPARE.match(name):
            continue
        pins = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            key = plain(net.getName()) if net is not None else None
            if key is not None and key not in members:
                members[key] = [(plain(other.getInst().getName()), other.getMTerm().getName())
                                for other in net.getITerms()] + [("PIN", bterm.getName()) for bterm in net.getBTerms()]
            pins.append((iterm.getMTerm().getName(), iterm.isOutputSignal(), key))
        cells[name] = (inst.getMaster().getName(), pins)
    return cells, members
