#!/usr/bin/env python3
"""Fault for the scan shift simulation: a copy of the netlist in which the first scan flop's SE is tied low,
so that its chain captures functional data in place of the shifted bit."""

import re
import sys

SCAN_FLOP = re.compile(r"^(\s*SDF\w+\s+\S+\s*\((?:[^;]*?))\.SE\((?:[^()]|\\\S*\s)*?\)", re.M | re.S)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    damaged, count = SCAN_FLOP.subn(r"\1.SE(1'b0)", text, count=1)
    if count != 1:
        sys.exit(f"{source} has no scan flop with an SE connection")
    open(target, "w").write(damaged)
    print(f"first scan flop of {source} has SE tied low")


if __name__ == "__main__":
    main()
