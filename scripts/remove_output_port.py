#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_output_port.py: netlist copy without one output port
# ----------------------------------------------------------------------------
"""Copy a flat netlist with one output port turned into a wire."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_output_port.py PORT NETLIST COPY")
    port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("%s: no module header" % source)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit("%s: no port %s" % (source, port))
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), r"\1wire\2%s;" % port, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("%s: no output declaration of %s" % (source, port))
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
