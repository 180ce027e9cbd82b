#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt_share.py: SLVT share of a netlist's cells
# ----------------------------------------------------------------------------
"""Fail when SLVT cells exceed a share of a netlist's standard cells."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(R|L|SL))\b")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
NOT_COUNTED = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    counts = collections.Counter()
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not match:
            sys.exit("%s: no COMPONENTS section" % path)
        text = match.group(1)
    for name, tag in CELL.findall(text):
        if not name.startswith(NOT_COUNTED):
            counts[FLAVOURS[tag]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-percent", type=float, required=True)
    arguments = parser.parse_args()
    counts = count(arguments.netlist)
    total = sum(counts.values())
    if not total:
        sys.exit("%s: no ASAP7 cells found" % arguments.netlist)
    for flavour in ("LVT", "RVT", "SLVT"):
        print("%-5s %7d  %5.1f%%" % (flavour, counts[flavour], 100.0 * counts[flavour] / total))
    share = 100.0 * counts["SLVT"] / total
    print("total %7d" % total)
    if share > arguments.max_percent:
        print("FAIL SLVT share %.1f%% over %.1f%%" % (share, arguments.max_percent))
        sys.exit(1)
    print("PASS SLVT share %.1f%% within %.1f%%" % (share, arguments.max_percent))


if __name__ == "__main__":
    main()
