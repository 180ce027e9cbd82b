#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_liberty_power.py: Liberty copy without power groups
# ----------------------------------------------------------------------------
"""Copy a Liberty file without its power groups, timing unchanged."""

import argparse
import re
import sys

GROUPS = ("internal_power", "leakage_power")
ATTRIBUTES = ("cell_leakage_power",)


def strip(text):
    output = []
    position = 0
    opener = re.compile(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(GROUPS))
    attribute = re.compile(r"^\s*(%s)\s*:[^;]*;[ \t]*\n?" % "|".join(ATTRIBUTES), re.M)
    removed = 0
    while True:
        match = opener.search(text, position)
        if not match:
            output.append(text[position:])
            break
        start = text.rfind("\n", 0, match.start()) + 1
        if text[start:match.start()].strip():
            start = match.start()
        output.append(text[position:start])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise ValueError("unbalanced braces after line %d" % (text.count("\n", 0, match.start()) + 1))
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if index < len(text) and text[index] == "\n":
            index += 1
        position = index
        removed += 1
    result, count = attribute.subn("", "".join(output))
    return result, removed + count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()
    result, removed = strip(text)
    if not removed:
        sys.exit("%s: no power group found" % arguments.source)
    if result.count("timing()") + result.count("timing ()") != text.count("timing()") + text.count("timing ()"):
        sys.exit("%s: timing groups changed" % arguments.source)
    with open(arguments.target, "w") as handle:
        handle.write(result)
    print("%s: %d power groups removed" % (arguments.target, removed))


if __name__ == "__main__":
    main()
