#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_report.py: record and limits of one timing ECO round
# ----------------------------------------------------------------------------
"""Compare an ECO layout with its start and check the round's limits."""

import argparse
import json
import os
import re
import sys

from check_vt_share import count as count_flavours

NOT_COUNTED = ("TAPCELL", "FILLER", "DECAP")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CASES = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
FIGURES = ["setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing"]


def components(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit("%s: no COMPONENTS section" % path)
    cells = {}
    for name, master, rest in COMPONENT.findall(match.group(1)):
        if master.startswith(NOT_COUNTED):
            continue
        place = PLACEMENT.search(rest)
        cells[name] = (master, place.groups() if place else None)
    if not cells:
        sys.exit("%s: no cells" % path)
    return cells


def timing(folder, database):
    figures = {}
    for mode, corner in CASES:
        path = os.path.join(folder, "%s_%s_%s.txt" % (database, mode, corner))
        if not os.path.isfile(path):
            sys.exit("no timing summary %s" % path)
        values = {}
        with open(path) as handle:
            for line in handle:
                key, value = line.split()
                values[key] = float(value)
        missing = [key for key in FIGURES if key not in values]
        if missing:
            sys.exit("%s: no %s" % (path, " ".join(missing)))
        figures[(mode, corner)] = values
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--eco", required=True, help="DEF of the ECO database")
    parser.add_argument("--netlist", required=True, help="netlist of the ECO database")
    parser.add_argument("--timing", required=True, help="folder of the timing summaries")
    parser.add_argument("--max-touched", type=float, required=True, help="percent of the start instances")
    parser.add_argument("--max-slvt", type=float, required=True, help="percent of the cells")
    parser.add_argument("--eco-name", default="7_eco", help="name of the ECO database in the timing folder")
    arguments = parser.parse_args()

    start = components(arguments.start)
    eco = components(arguments.eco)
    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    kept = set(start) & set(eco)
    resized = sorted(name for name in kept if start[name][0] != eco[name][0])
    moved = sorted(name for name in kept if start[name][1] != eco[name][1])
    touched = len(set(added) | set(removed) | set(resized) | set(moved))
    touched_percent = 100.0 * touched / len(start)

    start_registers = sum(1 for master, _ in start.values() if REGISTER.match(master))
    eco_registers = sum(1 for master, _ in eco.values() if REGISTER.match(master))
    registers_added = sum(1 for name in added if REGISTER.match(eco[name][0]))

    flavours = count_flavours(arguments.netlist)
    cells = sum(flavours.values())
    if not cells:
        sys.exit("%s: no ASAP7 cells found" % arguments.netlist)
    slvt_percent = 100.0 * flavours["SLVT"] / cells

    before = timing(arguments.timing, "start")
    after = timing(arguments.timing, arguments.eco_name)

    print("Timing in ps, start and ECO database")
    print("%-6s %-6s %-14s %10s %10s" % ("Mode", "Corner", "Figure", "Start", "ECO"))
    for mode, corner in CASES:
        for key in FIGURES:
            form = "%10d" if key.endswith("failing") else "%10.2f"
            print(("%-6s %-6s %-14s " + form + " " + form) % (mode, corner.upper(), key, before[(mode, corner)][key],
                                                               after[(mode, corner)][key]))
    print()
    print("Cells of the ECO database")
    print("%-22s %8d" % ("instances at start", len(start)))
    print("%-22s %8d" % ("added", len(added)))
    print("%-22s %8d" % ("removed", len(removed)))
    print("%-22s %8d" % ("resized", len(resized)))
    print("%-22s %8d" % ("moved", len(moved)))
    print("%-22s %8d  %.2f%%" % ("touched", touched, touched_percent))
    print("%-22s %8d  (start %d, ECO %d)" % ("registers added", registers_added, start_registers, eco_registers))
    print("%-22s %8d  %.1f%% of %d" % ("SLVT cells", flavours["SLVT"], slvt_percent, cells))
    print()

    failures = []
    if touched_percent > arguments.max_touched:
        failures.append("touched %.2f%% of instances, over %.1f%%" % (touched_percent, arguments.max_touched))
    if registers_added or eco_registers != start_registers:
        failures.append("registers added: %d (start %d, ECO %d)" % (registers_added, start_registers, eco_registers))
    if slvt_percent > arguments.max_slvt:
        failures.append("SLVT share %.1f%%, over %.1f%%" % (slvt_percent, arguments.max_slvt))
    for mode, corner in CASES:
        for side in ("setup", "hold"):
            slack = after[(mode, corner)][side + "_wns"]
            if slack < 0.0:
                failures.append("%s slack %.2f ps in %s at %s" % (side, slack, mode, corner.upper()))
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        sys.exit(1)
    print("PASS touched %.2f%% within %.1f%%, no register added, SLVT %.1f%% within %.1f%%, no negative slack"
          % (touched_percent, arguments.max_touched, slvt_percent, arguments.max_slvt))


if __name__ == "__main__":
    main()
