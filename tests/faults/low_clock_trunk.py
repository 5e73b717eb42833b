#!/usr/bin/env python3
"""Fault for the trunk layer check: a copy of the DEF in which every clock net's wires on M6 and M7 are moved
down to M4 and M5. Vias stay where they are, so the copy is read but is no longer a legal layout."""

import re
import sys

SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )M([67])( (?:TAPER )?\( [^)]*\) \()", re.M)


def lower(match):
    return f"{match.group(1)}M{int(match.group(2)) - 2}{match.group(3)}"


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"{source} has no NETS section")
    nets = text[start:end].split("\n    - ")
    moved = 0
    for index, net in enumerate(nets):
        if "+ USE CLOCK" in net:
            nets[index], count = SEGMENT.subn(lower, net)
            moved += count
    if moved == 0:
        sys.exit(f"{source} has no clock wire on M6 or M7")
    open(target, "w").write(text[:start] + "\n    - ".join(nets) + text[end:])
    print(f"{moved} clock wire segments moved from M6 and M7 to M4 and M5")


if __name__ == "__main__":
    main()
