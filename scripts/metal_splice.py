#!/usr/bin/env python3
"""Splices the edited nets' wiring of a metal-only change into the patched DEF."""
import argparse
import re
import sys


def read_lines(path):
    with open(path) as file:
        return file.read().split("\n")


def section(lines, name):
    """Index of the first line of a DEF section and of its END line."""
    start = next(index for index, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index] == f"END {name}")
    return start, end


def entries(lines, name):
    """Entries of a NETS-like section by name, each as its list of lines."""
    start, end = section(lines, name)
    found = {}
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s+- (\S+)", line)
        if match:
            current = match.group(1)
            found[current] = []
        found[current].append(line)
    return found


def plain(name):
    """A net's name without the DEF's escapes, as the database gives it in either form."""
    return name.replace("\\", "")


def via_layers(tech_lef, def_lines):
    """Layers of every via, from the technology LEF and the DEF's own vias."""
    layers = {}
    name = None
    for line in read_lines(tech_lef):
        match = re.match(r"^VIA (\S+)", line)
        if match:
            name = match.group(1)
            layers[name] = set()
        elif name and line.strip() == f"END {name}":
            name = None
        elif name:
            match = re.match(r"^\s*LAYER (\S+)", line)
            if match:
                layers[name].add(match.group(1))
    start, end = section(def_lines, "VIAS")
    for line in def_lines[start + 1:end]:
        match = re.match(r"^\s+- (\S+)(.*)", line)
        if not match:
            continue
        rest = match.group(2)
        named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", rest)
        found = set(named.groups()) if named else set(re.findall(r"\+ RECT (\S+)", rest))
        layers[match.group(1)] = found
    return layers


def wiring_layers(entry, vias):
    """Layers that a net's wiring uses: metal of each path and every layer of its vias."""
    used = set()
    for line in entry:
        match = re.search(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+)(.*)", line)
        if not match:
            continue
        used.add(match.group(1))
        for word in match.group(2).split():
            if word in vias:
                used |= vias[word]
    return used


def layer_order(tech_lef):
    order = []
    for line in read_lines(tech_lef):
        match = re.match(r"^LAYER (\S+)", line)
        if match:
            order.append(match.group(1))
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--patched", required=True, help="DEF after the patch, edited nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--edited", required=True, help="names of the edited nets, one a line")
    parser.add_argument("--kept", required=True,
                        help="edited nets that keep their wires, each with its new pins, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True, help="nets and layers of the change")
    args = parser.parse_args()

    patched = read_lines(args.patched)
    routed = read_lines(args.routed)
    base = read_lines(args.base)

    # The scratch session writes the held nets in both sections, their wiring as special wiring; only the
    # edited nets' entries are taken from it
    with open(args.edited) as file:
        edited = {plain(line.strip()) for line in file if line.strip()}
    with open(args.kept) as file:
        kept = {plain(line.split()[0]) for line in file if line.strip()}
    new_wiring = {name: entry for name, entry in entries(routed, "NETS").items() if plain(name) in edited}
    if len(new_wiring) != len(edited):
        found = {plain(name) for name in new_wiring}
        sys.exit(f"ERROR edited nets not in the scratch session's DEF: {' '.join(sorted(edited - found))}")
    old_wiring = entries(base, "NETS")

    # A net that keeps its wires has in the scratch session only its new pins and the old pin that anchors
    # them, so its connections and old wires come from the patched DEF and its new wires are added to them
    patched_entries = entries(patched, "NETS")
    branches = {}
    for name in new_wiring:
        if plain(name) not in kept:
            continue
        entry = patched_entries[name]
        old_routes = [index for index, line in enumerate(entry) if "+ ROUTED" in line]
        added = [index for index, line in enumerate(new_wiring[name]) if "+ ROUTED" in line]
        if len(old_routes) != 1 or not entry[-1].endswith(";"):
            sys.exit(f"ERROR {name} has no wires of its own to keep in the patched DEF")
        if len(added) != 1:
            sys.exit(f"ERROR the scratch session routed no branch of {name}")
        branch = [line.replace("+ ROUTED", "NEW", 1) if index == added[0] else line
                  for index, line in enumerate(new_wiring[name])][added[0]:]
        branch[-1] = branch[-1].rstrip(" ;")
        # A via that the branch puts on the anchor's own via would be drawn twice
        old_statements = {line.strip().rstrip(" ;").replace("+ ROUTED", "NEW", 1) for line in entry}
        branch = [line for line in branch if line.strip() not in old_statements]
        if not branch:
            sys.exit(f"ERROR the branch of {name} adds no wire")
        branches[name] = branch
        new_wiring[name] = entry[:-1] + [entry[-1].rstrip(" ;")] + branch[:-1] + [branch[-1] + " ;"]
    start, end = section(patched, "NETS")
    spliced = patched[:start + 1]
    replaced = set()
    current = None
    for line in patched[start + 1:end]:
        match = re.match(r"^\s+- (\S+)", line)
        if match:
            current = match.group(1)
            if current in new_wiring:
                spliced.extend(new_wiring[current])
                replaced.add(current)
        if current not in new_wiring:
            spliced.append(line)
    spliced.extend(patched[end:])
    missing = set(new_wiring) - replaced
    if missing:
        sys.exit(f"ERROR routed nets not in the patched DEF: {' '.join(sorted(missing))}")

    # Only the library's vias and those of the base may be used
    routed_vias = routed[slice(*section(routed, "VIAS"))]
    if routed_vias != patched[slice(*section(patched, "VIAS"))]:
        sys.exit("ERROR the scratch session's vias differ from the patched DEF's")

    with open(args.out, "w") as file:
        file.write("\n".join(spliced))

    # Layers that the change needs: the removed wiring of the edited nets and their new wiring
    vias = via_layers(args.tech_lef, patched)
    order = layer_order(args.tech_lef)
    needed = set()
    lines = []
    for name in sorted(new_wiring):
        if name in branches:
            layers = wiring_layers(branches[name], vias)
            needed |= layers
            lines.append(f"net {name}: wires kept, branch on {' '.join(sorted(layers, key=order.index)) or '-'}")
            continue
        before = wiring_layers(old_wiring.get(name, []), vias)
        after = wiring_layers(new_wiring[name], vias)
        needed |= before | after
        lines.append(f"net {name}: routed again, before {' '.join(sorted(before, key=order.index)) or '-'}, "
                     f"after {' '.join(sorted(after, key=order.index)) or '-'}")
    lines.append(f"nets routed: {len(new_wiring)} ({len(branches)} with their wires kept and a branch added)")
    lines.append(f"layers needed: {' '.join(sorted(needed, key=order.index))}")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
