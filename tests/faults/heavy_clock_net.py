#!/usr/bin/env python3
"""Fault for the clock slew and skew checks: a copy of the SPEF in which the clock net with the most register
clock pins carries a hundred times its extracted capacitance."""

import re
import sys

FACTOR = 100.0


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    nets = list(re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END\n", text, re.M | re.S))
    if not nets:
        sys.exit(f"{source} has no nets")
    heaviest = max(nets, key=lambda net: len(re.findall(r":CLK I ", net.group(3))))
    if ":CLK I " not in heaviest.group(3):
        sys.exit(f"{source} has no net on a register clock pin")

    conn, caps, rest = re.match(r"(.*?^\*CAP\n)(.*?)(^\*RES\n.*|\Z)", heaviest.group(3), re.M | re.S).groups()
    scaled = []
    for line in caps.splitlines():
        fields = line.split()
        fields[-1] = f"{float(fields[-1]) * FACTOR:g}"
        scaled.append(" ".join(fields))
    total = float(heaviest.group(2)) * FACTOR
    net = f"*D_NET {heaviest.group(1)} {total:g}\n{conn}" + "\n".join(scaled) + f"\n{rest}*END\n"
    open(target, "w").write(text[:heaviest.start()] + net + text[heaviest.end():])
    print(f"net {heaviest.group(1)}: capacitance times {FACTOR:g}")


if __name__ == "__main__":
    main()
