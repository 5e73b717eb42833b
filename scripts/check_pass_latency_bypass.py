#!/usr/bin/env python3
"""Copy of a routed netlist with one pass-through register replaced by a buffer or inverter."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--register", default="u_passthru.stage_east[100]",
                        help="register to bypass, by its name in the netlist without the cell suffix")
    args = parser.parse_args()

    text = args.netlist.read_text()
    name = re.escape("\\" + args.register)
    instance = re.compile(r"^ (\w+) (" + name + r"\S*) +\((.*?)\);\n", re.M | re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        sys.exit(f"{args.register}: {len(found)} instances in {args.netlist}, expected one")
    match = found[0]
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))

    # ASAP7's scan flops have QN only, so the bypass is an inverter from D. A flop with Q gets a buffer.
    if "QN" in pins:
        cell, output = "INVx1_ASAP7_75t_R", pins["QN"]
    elif "Q" in pins:
        cell, output = "BUFx2_ASAP7_75t_R", pins["Q"]
    else:
        sys.exit(f"{match.group(2)} ({match.group(1)}) has no Q or QN")
    bypass = f" {cell} {match.group(2)} (.A({pins['D']}),\n    .Y({output}));\n"

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:match.start()] + bypass + text[match.end():])
    print(f"{match.group(2)}: {match.group(1)} replaced by {cell} from {pins['D']} to {output}")


if __name__ == "__main__":
    main()
