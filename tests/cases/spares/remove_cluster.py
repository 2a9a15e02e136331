"""Writes a copy of a DEF without one spare cluster: its cells and its tie nets.

Usage: remove_cluster.py IN.def OUT.def COLUMN_ROW
"""
import re
import sys


def main():
    source, target, tile = sys.argv[1:]
    prefix = f"spare_{tile}_"
    with open(source) as handle:
        lines = handle.readlines()
    kept = []
    section = None
    skipping = False
    removed = {"COMPONENTS": 0, "NETS": 0}
    for line in lines:
        header = re.match(r"^(COMPONENTS|NETS) \d+ ;", line)
        if header:
            section = header.group(1)
        elif line.startswith("END "):
            section = None
        if section and line.lstrip().startswith(f"- {prefix}"):
            removed[section] += 1
            skipping = not line.rstrip().endswith(";")
            continue
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        kept.append(line)
    if not removed["COMPONENTS"]:
        sys.exit(f"no cells named {prefix}* in {source}")
    text = "".join(kept)
    for section, count in removed.items():
        text = re.sub(rf"^{section} (\d+) ;", lambda m: f"{section} {int(m.group(1)) - count} ;", text,
                      count=1, flags=re.MULTILINE)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target}: {removed['COMPONENTS']} cells and {removed['NETS']} nets of {prefix}* removed")


main()
