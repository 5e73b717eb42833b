#!/usr/bin/env python3
"""Static drop by rail and its worst instances, from the sign-off run's grid analysis of the same layout."""

import argparse
import csv
import filecmp
import heapq
import pathlib
import re
import sys

SUMMARY = ("Supply voltage", "Worstcase voltage", "Average IR drop", "Worstcase IR drop", "Percentage drop")
NOT_LOADS = re.compile(r"^(FILLER|TAPCELL|PHY_)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", type=pathlib.Path, help="the sign-off run's folder")
    parser.add_argument("layout", type=pathlib.Path, help="DEF of the layout under hand-off")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    # Sign-off keeps a copy of the DEF that it read, so the results belong to this layout only if it is equal.
    analysed = args.signoff_dir / "layout" / "final.def"
    if not analysed.is_file() or not filecmp.cmp(analysed, args.layout, shallow=False):
        sys.exit(f"{args.signoff_dir} holds no sign-off run of {args.layout}: run the sign-off on it first")

    lines = [f"Static drop of {args.layout}, from {args.signoff_dir / 'ir'}", ""]
    for rail in args.rails:
        log = (args.signoff_dir / "ir" / f"{rail}.log").read_text()
        figures = {}
        for name in SUMMARY:
            match = re.search(r"^" + name + r"\s*:\s*(.*)$", log, re.M)
            if not match:
                sys.exit(f"{rail}.log has no line '{name}'")
            figures[name] = match.group(1).strip()
        supply = float(figures["Supply voltage"].split()[0])
        worst_drop = 1000 * float(figures["Worstcase IR drop"].split()[0])
        mean_drop = 1000 * float(figures["Average IR drop"].split()[0])
        lines.append(f"{rail}: worst drop {worst_drop:.2f} mV ({figures['Percentage drop'].replace(' ', '')}), "
                     f"mean drop {mean_drop:.2f} mV")

        # Worst pin of each cell; fill, tap and edge cells draw no current and are left out.
        worst = {}
        with open(args.signoff_dir / "ir" / f"{rail}.voltage.csv", newline="") as file:
            for row in csv.DictReader(file):
                if NOT_LOADS.match(row["Instance"]):
                    continue
                drop = abs(supply - float(row["Voltage"]))
                if drop > worst.get(row["Instance"], (-1.0,))[0]:
                    worst[row["Instance"]] = (drop, row["X location"], row["Y location"], row["Layer"])
        lines.append(f"{'Instance':60} {'Drop mV':>8} {'x um':>9} {'y um':>9}  Layer")
        for name, (drop, x, y, layer) in heapq.nlargest(args.worst, worst.items(), key=lambda item: item[1][0]):
            name = name.replace("\\", "")
            lines.append(f"{name:60} {1000 * drop:8.2f} {float(x):9.3f} {float(y):9.3f}  {layer}")
        lines.append("")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines))
    print("\n".join(line for line in lines if line.startswith(tuple(args.rails))))


if __name__ == "__main__":
    main()
