#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_design_files.py: design.json lists every RTL file
# ----------------------------------------------------------------------------
"""Fail when design.json and the RTL folder disagree on the source files."""

import glob
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_design_files.py design.json RTL_FOLDER")
    with open(sys.argv[1]) as handle:
        listed = json.load(handle)["files"]
    present = sorted(glob.glob(os.path.join(sys.argv[2], "*.sv")))
    missing = sorted(set(present) - set(listed))
    absent = sorted(set(listed) - set(present))
    for name in missing:
        print("FAIL %s is not listed" % name)
    for name in absent:
        print("FAIL %s is listed but does not exist" % name)
    if missing or absent or not present:
        sys.exit(1)
    print("PASS %d RTL files listed" % len(present))


if __name__ == "__main__":
    main()
