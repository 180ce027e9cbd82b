#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_regions.py: standard cell area by floorplan region
# ----------------------------------------------------------------------------
import argparse
import re
import sys

# Cell sizes
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# Placed instances
def read_def(path, sizes):
    units = None
    macros = []
    cells = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if not match:
                    continue
                master = match.group(2)
                if master not in sizes:
                    sys.exit(f"FAIL regions: no LEF size for {master}")
                width, height = sizes[master]
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                entry = (match.group(1), master, x, y, width, height)
                if master.startswith("fake"):
                    macros.append(entry)
                elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
                    cells.append(entry)
    if units is None:
        sys.exit("FAIL regions: no UNITS line in the DEF")
    return macros, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--region", nargs=5, action="append", metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    macros, cells = read_def(args.design, sizes)
    if not cells or not macros:
        sys.exit("FAIL regions: no cells or no macros in the DEF")

    # Cells by the region that holds their centre
    print(f"{'Region':24s} {'Size, um':>16s} {'Area':>8s} {'Cells':>7s} {'Cell area':>10s} {'Density':>8s}")
    counted = 0
    for name, *corners in args.region:
        x0, y0, x1, y1 = map(float, corners)
        inside = [cell for cell in cells
                  if x0 <= cell[2] + cell[4] / 2 < x1 and y0 <= cell[3] + cell[5] / 2 < y1]
        area = (x1 - x0) * (y1 - y0)
        cell_area = sum(cell[4] * cell[5] for cell in inside)
        counted += len(inside)
        size = f"{x1 - x0:.2f} x {y1 - y0:.2f}"
        print(f"{name:24s} {size:>16s} {area:8.0f} {len(inside):7d} {cell_area:10.0f} {100 * cell_area / area:7.0f}%")
    print(f"{'all regions':24s} {'':>16s} {'':>8s} {counted:7d} of {len(cells)} cells")


if __name__ == "__main__":
    main()
