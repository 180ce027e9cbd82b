#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py: signal pin order by side from a DEF
# ----------------------------------------------------------------------------
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units = None
    die = None
    pins = []
    name = layer = None
    with open(args.design) as design:
        in_pins = False
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2] / units, numbers[3] / units
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                start = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if start:
                    name = start.group(1)
                    layer = None
                    special = "+ SPECIAL" in line
                    if special:
                        name = None
                shape = re.search(r"\+\s+LAYER\s+(\S+)", line)
                if shape and name:
                    layer = shape.group(1)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if place and name:
                    pins.append((name, layer, int(place.group(1)) / units, int(place.group(2)) / units))
                    name = None
    if units is None or die is None or not pins:
        sys.exit("FAIL pin order: no units, die area or signal pins in the DEF")

    # Side of each pin, then order along it
    rows = []
    for name, layer, x, y in pins:
        distances = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
        side = min(distances, key=distances.get)
        position = y if side in ("west", "east") else x
        rows.append((side, position, name, layer))
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))

    with open(args.out, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["side", "index", "pin", "layer", "position_um"])
        index = {side: 0 for side in order}
        for side, position, name, layer in rows:
            writer.writerow([side, index[side], name, layer, f"{position:.3f}"])
            index[side] += 1
    counts = ", ".join(f"{side} {index[side]}" for side in order)
    print(f"PASS pin order: {len(rows)} signal pins ({counts}) in {args.out}")


if __name__ == "__main__":
    main()
