#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_clock.py: clock insertion, skew and port register spread
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

REPORT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
VIEWS = ["SDM_TECH_LEF", "SDM_CELL_LEFS", "SDM_MACRO_LEFS", "SDM_SLOW_LIBS", "SDM_FAST_LIBS", "SDM_MACRO_LIBS", "FLOW_HOME"]
CLOCK_LINE = re.compile(r"clock (\S+) period ([\d.]+) direct (\d+)$")
PARASITICS_LINE = re.compile(r"parasitics (?:estimated|spef unannotated (\d+) partial (\d+) loaded (\d+))$")
REGISTER_LINE = re.compile(r"register (\S+) (port|core) (-?[\d.]+) (-?[\d.]+) (\S+)$")


class CheckError(Exception):
    pass


def measure(arguments, corner):
    path = os.path.join(arguments.out, "clock_%s.rpt" % corner)
    log = os.path.join(arguments.out, "clock_%s.log" % corner)
    if os.path.exists(path):
        os.remove(path)
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_DEF=arguments.layout, CLOCK_REPORT=path,
                       CLOCK_PERIOD=str(arguments.period))
    if arguments.spef:
        environment["CLOCK_SPEF"] = arguments.spef
    command = [arguments.openroad, "-exit", "-no_splash", "-threads", "4", REPORT_SCRIPT]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("%s corner stopped after %d s" % (corner, arguments.timeout))
    if status:
        raise CheckError("%s corner: exit %d, see %s" % (corner, status, log))
    return read_report(path, corner)


def read_report(path, corner):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[0] != "corner %s" % corner or lines[-1] != "end":
        raise CheckError("%s: report incomplete" % path)
    match = PARASITICS_LINE.match(lines[1]) if len(lines) > 1 else None
    if not match:
        raise CheckError("%s: no parasitics line" % path)
    if match.group(1):
        missing, partial, loaded = [int(value) for value in match.groups()]
        if partial or loaded:
            raise CheckError("%s corner: the parasitics leave %d drivers unannotated (%d with a load) and %d in part"
                             % (corner, missing, loaded, partial))
    clocks = {}
    for line in lines[2:-1]:
        match = CLOCK_LINE.match(line)
        if match:
            clocks[match.group(1)] = {"period": float(match.group(2)), "direct": int(match.group(3)), "port": [], "core": []}
            continue
        match = REGISTER_LINE.match(line)
        if not match or match.group(1) not in clocks:
            raise CheckError("%s: unparsed line: %s" % (path, line))
        early, late = float(match.group(3)), float(match.group(4))
        clocks[match.group(1)][match.group(2)].append(((early + late) / 2, match.group(5)))
    return clocks


def judge(corner, clocks, arguments):
    failed = []
    for name, bound in arguments.bound:
        if name not in clocks:
            raise CheckError("%s corner: no clock %s" % (corner, name))
        clock = clocks[name]
        if name == "clk" and abs(clock["period"] - arguments.period) > 0.01:
            raise CheckError("%s corner: clk period %.3f, %.3f expected" % (corner, clock["period"], arguments.period))
        registers = clock["port"] + clock["core"]
        if not registers or not clock["port"]:
            raise CheckError("%s corner: clock %s reaches %d registers, %d on ports" % (corner, name, len(registers), len(clock["port"])))
        latencies = [latency for latency, _ in registers]
        mean = sum(latencies) / len(latencies)
        port_mean = sum(latency for latency, _ in clock["port"]) / len(clock["port"])
        worst, worst_pin = max((abs(latency - port_mean), pin) for latency, pin in clock["port"])
        outside = sum(1 for latency, _ in clock["port"] if abs(latency - port_mean) > bound)
        print("%-5s %-5s period %8.3f  registers %5d  insertion %7.1f %7.1f %7.1f  skew %6.1f  port registers %4d  spread %6.1f (bound %.1f)"
              % (corner, name, clock["period"], len(registers), min(latencies), mean, max(latencies),
                 max(latencies) - min(latencies), len(clock["port"]), worst, bound))
        if clock["direct"] and not arguments.allow_no_tree:
            failed.append("%s %s has no tree (%d clock pins on the port net)" % (corner, name, clock["direct"]))
        if outside:
            failed.append("%s %s: %d port registers beyond %.1f ps of their mean, worst %.1f ps at %s"
                          % (corner, name, outside, bound, worst, worst_pin))
    return failed


def bound_argument(text):
    name, _, value = text.partition("=")
    return name, float(value)


def main():
    parser = argparse.ArgumentParser(description="Measure both clocks of a layout and hold their port registers to a bound.")
    parser.add_argument("--layout", required=True, help="DEF of the layout")
    parser.add_argument("--spef", help="parasitics; estimated from the placement without it")
    parser.add_argument("--out", required=True, help="folder for the reports and logs")
    parser.add_argument("--period", type=float, required=True, help="clk period in ps, as the constraints take it")
    parser.add_argument("--bound", type=bound_argument, action="append", required=True, help="CLOCK=PS, once per clock")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--allow-no-tree", action="store_true", help="measure a layout before clock tree synthesis")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a corner")
    arguments = parser.parse_args()

    failed = []
    try:
        missing = [name for name in VIEWS if not os.environ.get(name)]
        if missing:
            raise CheckError("environment lacks %s" % " ".join(missing))
        for path in [arguments.layout] + ([arguments.spef] if arguments.spef else []):
            if not os.path.isfile(path):
                raise CheckError("no file %s" % path)
        os.makedirs(arguments.out, exist_ok=True)
        for corner in arguments.corners:
            failed += judge(corner, measure(arguments, corner), arguments)
    except (OSError, ValueError, CheckError) as error:
        print("FAIL clocks: %s" % error)
        sys.exit(1)

    if failed:
        print("FAIL clocks: %s" % "; ".join(failed))
        sys.exit(1)
    print("PASS clocks: port registers of %s within bounds at %s" % (" and ".join(name for name, _ in arguments.bound), " and ".join(arguments.corners)))


if __name__ == "__main__":
    main()
