#!/usr/bin/env python3
"""Simulation models of the kit's cells in all three threshold flavours, from the kit's RVT models."""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("L", "SL")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model_dir", type=pathlib.Path, help="the kit's verilog/stdcell folder")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    sources = sorted(args.model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [args.model_dir / "empty.v"]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing or len(sources) < 2:
        sys.exit(f"no cell models: {', '.join(missing) or args.model_dir}")

    # The kit's models carry a timescale, which the copies keep.
    primitives = {}
    modules = {}
    for source in sources:
        for block in BLOCK.finditer(source.read_text()):
            kind, name = block.group(1), block.group(2)
            (primitives if kind == "primitive" else modules).setdefault(name, block.group(0))

    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for name, text in modules.items():
        lines.append(text)
        if not name.endswith("_ASAP7_75t_R"):
            continue
        for flavour in FLAVOURS:
            lines.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text, count=1))

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n\n".join(lines) + "\n")
    print(f"{len(modules)} cell models, {len(primitives)} primitives, written to {args.output}")


if __name__ == "__main__":
    main()
