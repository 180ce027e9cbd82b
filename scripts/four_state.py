#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state.py: control outputs of a netlist after reset
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import gate_netlist

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_tb.sv")
UNKNOWN = re.compile(r"four_state (\S+) unknown (\d+)$")
ACCESS = re.compile(r"four_state (write|read) [0-9a-f]{2} (data [0-9a-f]{8} )?response [01]{2}$")
SUMMARY = re.compile(r"four_state checked (\d+) cycles response errors (\d+)$")
WATCHED = 22


class CheckError(Exception):
    pass


def judge(log_path):
    with open(log_path) as handle:
        lines = [line.strip() for line in handle if line.startswith("four_state")]
    if "four_state end" not in lines:
        raise CheckError("the testbench did not reach its end")
    unknown = {}
    summary = None
    accesses = 0
    for line in lines[:-1]:
        match = UNKNOWN.match(line)
        if match:
            unknown[match.group(1)] = int(match.group(2))
        elif ACCESS.match(line):
            accesses += 1
        elif SUMMARY.match(line):
            summary = [int(value) for value in SUMMARY.match(line).groups()]
        else:
            raise CheckError("unparsed result line: %s" % line)
    if len(unknown) != WATCHED or summary is None or accesses != 4:
        raise CheckError("%d outputs, %d accesses and %s summary in the log" % (len(unknown), accesses, "a" if summary else "no"))
    failed = ["%s X or Z in %d cycles" % (name, count) for name, count in unknown.items() if count]
    if summary[1]:
        failed.append("%d AXI responses wrong" % summary[1])
    return failed, summary[0]


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from X and check its control outputs.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--out", required=True, help="folder for the netlist copy and log")
    parser.add_argument("--simulate", required=True, help="simulator command line; {files} and {top} are filled in")
    parser.add_argument("--edits", help="INSTANCE PIN NET changes made to the copy, for a failing case")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        netlist = gate_netlist.Netlist(arguments.netlist)
        edits = gate_netlist.read_edits(arguments.edits) if arguments.edits else []
        copy = os.path.join(arguments.out, "netlist.v")
        gate_netlist.write_copy(netlist, copy, edits)
        files = os.path.join(arguments.out, "files.f")
        gate_netlist.file_list(files, arguments.models, [copy, TESTBENCH])
        log = os.path.join(arguments.out, "sim.log")
        status = gate_netlist.run(arguments.simulate.format(files=files, top="four_state_tb"), log, arguments.timeout)
        if status is None:
            raise CheckError("simulation stopped after %d s" % arguments.timeout)
        failed, cycles = judge(log)
        if status and not failed:
            failed.append("simulator exit %d, see %s" % (status, log))
    except (OSError, ValueError, gate_netlist.NetlistError, CheckError) as error:
        print("FAIL four-state: %s" % error)
        sys.exit(1)

    if failed:
        print("FAIL four-state: %s" % "; ".join(failed))
        sys.exit(1)
    print("PASS four-state: %d control outputs known in %d clk cycles from reset, 4 AXI responses right" % (WATCHED, cycles))


if __name__ == "__main__":
    main()
