#!/usr/bin/env python3
"""Pass-through pins of abstracts in a row, west to east: each block's pass_out bit on its east edge, level with the
next block's pass_in bit on that block's west edge, on the same layer. One abstract stands for two copies of it."""

import argparse
import pathlib
import re
import sys
from decimal import Decimal


def read_pins(path, cell):
    """Size of the macro and the shapes of its pins, as {pin: [(layer, x0, y0, x1, y1)]}."""
    text = path.read_text()
    macro = re.search(r"^MACRO " + re.escape(cell) + r"\b(.*?)^END " + re.escape(cell) + r"\b", text, re.M | re.S)
    if not macro:
        sys.exit(f"no macro {cell} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(Decimal(word) for word in words[1:5])))
        pins[pin.group(1)] = shapes
    return Decimal(size.group(1)), Decimal(size.group(2)), pins


def bits(pins, bus):
    found = {}
    for name, shapes in pins.items():
        match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
        if match:
            found[int(match.group(1))] = shapes
    return found


def check(name, value, limit, passed):
    print(f"CHECK {name} {value} {limit} {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lefs", type=pathlib.Path, nargs="+", help="abstracts in a row, west to east")
    parser.add_argument("--cell", default="are_top")
    parser.add_argument("--width", type=int, default=576, help="bits of the pass-through bus")
    args = parser.parse_args()

    blocks = []
    for lef in args.lefs:
        width, height, pins = read_pins(lef, args.cell)
        inputs = bits(pins, "pass_in")
        outputs = bits(pins, "pass_out")
        print(f"{lef}: {args.cell} {width} x {height} um, {len(inputs)} pass_in and {len(outputs)} pass_out pins")
        blocks.append((lef, width, height, inputs, outputs))
    pairs = list(zip(blocks, blocks[1:])) if len(blocks) > 1 else [(blocks[0], blocks[0])]

    # A bit counts only with exactly one shape on each side, so that the center and extent are defined.
    missing = layers = levels = west = east = heights = extra = 0
    for (west_lef, west_width, west_height, _, outputs), (east_lef, _, east_height, inputs, _) in pairs:
        print(f"pair: {west_lef} west of {east_lef}")
        if west_height != east_height:
            heights += 1
            print(f"{west_lef} is {west_height} um high, {east_lef} {east_height} um")
        for bit in range(args.width):
            pair = (inputs.get(bit, []), outputs.get(bit, []))
            if any(len(shapes) != 1 for shapes in pair):
                missing += 1
                if missing <= 3:
                    print(f"bit {bit}: {len(pair[0])} pass_in and {len(pair[1])} pass_out shapes")
                continue
            (in_layer, in_x0, in_y0, in_x1, in_y1), (out_layer, out_x0, out_y0, out_x1, out_y1) = pair[0][0], pair[1][0]
            if in_layer != out_layer:
                layers += 1
                if layers <= 3:
                    print(f"bit {bit}: pass_in on {in_layer}, pass_out on {out_layer}")
            if (in_y0, in_y1) != (out_y0, out_y1):
                levels += 1
                if levels <= 3:
                    print(f"bit {bit}: pass_in spans y {in_y0} to {in_y1}, pass_out {out_y0} to {out_y1}")
            if in_x0 != 0:
                west += 1
                if west <= 3:
                    print(f"bit {bit}: pass_in starts at x {in_x0}, not on the west edge")
            if out_x1 != west_width:
                east += 1
                if east <= 3:
                    print(f"bit {bit}: pass_out ends at x {out_x1}, not on the east edge at {west_width}")
    for _, _, _, inputs, outputs in blocks:
        extra += len((set(inputs) | set(outputs)) - set(range(args.width)))

    results = [
        check("abutment_bits_unpaired", missing, 0, missing == 0),
        check("abutment_pins_beyond_width", extra, 0, extra == 0),
        check("abutment_layer_mismatches", layers, 0, layers == 0),
        check("abutment_height_mismatches", levels, 0, levels == 0),
        check("abutment_inputs_off_west_edge", west, 0, west == 0),
        check("abutment_outputs_off_east_edge", east, 0, east == 0),
        check("abutment_block_heights_differ", heights, 0, heights == 0),
    ]
    failed = results.count(False)
    check("abutment_failed", failed, 0, failed == 0)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
