#!/usr/bin/env python3
"""Copy of an abstract LEF with one pin's shapes moved up."""

import argparse
import pathlib
import re
import sys
from decimal import Decimal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--pin", default="pass_out[300]")
    parser.add_argument("--shift", type=Decimal, default=Decimal("0.576"), help="move up, in um")
    args = parser.parse_args()

    text = args.lef.read_text()
    pin = re.compile(r"^(\s*PIN\s+" + re.escape(args.pin) + r"\s*\n)(.*?)(^\s*END\s+" + re.escape(args.pin) + r"\s*$)",
                     re.M | re.S)
    match = pin.search(text)
    if not match:
        sys.exit(f"no pin {args.pin} in {args.lef}")

    def move(rect):
        x0, y0, x1, y1 = (Decimal(word) for word in rect.group(2).split())
        return f"{rect.group(1)}{x0} {y0 + args.shift} {x1} {y1 + args.shift}"

    body, moved = re.subn(r"(RECT\s+)(\S+\s+\S+\s+\S+\s+\S+)", move, match.group(2))
    if not moved:
        sys.exit(f"pin {args.pin} has no RECT")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:match.start(2)] + body + text[match.end(2):])
    print(f"{args.pin}: {moved} shapes moved up by {args.shift} um")


if __name__ == "__main__":
    main()
