#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_runs.py: bench runs in the simulator, judged by their logs
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import sys
import time

import gate_netlist

FAILED = re.compile(r"BENCH FAIL|assertion failed")


def judge(status, log_path):
    """Return None for a pass, else the reason: every failure line of the log."""
    if status is None:
        return "time-out"
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    failures = [line for line in lines if FAILED.search(line)]
    if failures:
        return "\n  ".join(line[:200] for line in failures)
    printed = [line for line in lines if line.startswith("BENCH ")]
    if not printed or printed[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    if status:
        return "simulator exit %d" % status
    return None


def log_name(plusargs, seed):
    name = re.sub(r"[^A-Za-z0-9=.]+", "_", plusargs.replace("+", " ").strip())
    return "%s.seed%d.log" % (name, seed) if seed is not None else "%s.log" % name


def main():
    parser = argparse.ArgumentParser(description="Run the bench in the simulator and judge each run by its log.")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models, read as libraries")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL and bench files")
    parser.add_argument("--netlist", help="flat netlist, simulated as a copy with RVT cells")
    parser.add_argument("--edits", help="INSTANCE PIN NET changes made to the netlist copy, for a failing case")
    parser.add_argument("--top", required=True, help="bench top")
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run")
    parser.add_argument("--seeds", nargs="+", type=int, help="random start seeds, each given to every run")
    parser.add_argument("--simulate", required=True,
                        help="simulator command line; {files}, {top}, {seed} and {args} are filled in")
    parser.add_argument("--label", required=True, help="name of the check in the result lines")
    parser.add_argument("--out", required=True, help="folder for the file list, netlist copy and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a run")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        files = os.path.join(arguments.out, "files.f")
        sources = list(arguments.sources)
        if arguments.netlist:
            netlist = gate_netlist.Netlist(arguments.netlist)
            edits = gate_netlist.read_edits(arguments.edits) if arguments.edits else []
            copy = os.path.join(arguments.out, "netlist.v")
            gate_netlist.write_copy(netlist, copy, edits)
            sources.insert(0, copy)
        elif arguments.edits:
            raise ValueError("--edits needs --netlist")
        for source in arguments.models + sources:
            if not os.path.isfile(source):
                raise OSError("no file %s" % source)
        gate_netlist.file_list(files, arguments.models, sources)
    except (OSError, ValueError, gate_netlist.NetlistError) as error:
        print("FAIL %s: %s" % (arguments.label, error))
        sys.exit(1)

    def one(job):
        plusargs, seed = job
        log = os.path.join(arguments.out, log_name(plusargs, seed))
        command = arguments.simulate.format(files=files, top=arguments.top, seed=seed, args=plusargs)
        begin = time.time()
        status = gate_netlist.run(command, log, arguments.timeout)
        return plusargs, seed, log, judge(status, log), time.time() - begin

    seeds = arguments.seeds or [None]
    jobs = [(plusargs, seed) for seed in seeds for plusargs in arguments.run]
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for plusargs, seed, log, reason, seconds in pool.map(one, jobs):
            name = "%s%s" % ("" if seed is None else "%d: " % seed, plusargs)
            if reason:
                failed += 1
                print("FAIL %s %s, see %s\n  %s" % (arguments.label, name, log, reason))
            else:
                print("PASS %s %s, %.0f s" % (arguments.label, name, seconds))

    if failed:
        print("FAIL %s: %d of %d runs failed" % (arguments.label, failed, len(jobs)))
        sys.exit(1)
    print("PASS %s: %d runs" % (arguments.label, len(jobs)))


if __name__ == "__main__":
    main()
