#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# random_start.py: bench runs on a netlist from random registers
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
    """Return None for a pass, else the reason."""
    if status is None:
        return "time-out"
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    failures = [line for line in lines if FAILED.search(line)]
    if failures:
        return failures[0][:160]
    printed = [line for line in lines if line.startswith("BENCH ")]
    if not printed or printed[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    if status:
        return "simulator exit %d" % status
    return None


def main():
    parser = argparse.ArgumentParser(description="Run bench runs on a netlist from random register values.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--bench", nargs="+", required=True, help="bench source files")
    parser.add_argument("--top", required=True, help="bench top")
    parser.add_argument("--runs", nargs="+", required=True, help="bench run names (+test=NAME)")
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--period", required=True, help="clk period in ns, as +period_ns")
    parser.add_argument("--simulate", required=True,
                        help="simulator command line; {files}, {top}, {seed} and {args} are filled in")
    parser.add_argument("--out", required=True, help="folder for the netlist copy and logs")
    parser.add_argument("--edits", help="INSTANCE PIN NET changes made to the copy, for a failing case")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a run")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        netlist = gate_netlist.Netlist(arguments.netlist)
        edits = gate_netlist.read_edits(arguments.edits) if arguments.edits else []
        copy = os.path.join(arguments.out, "netlist.v")
        gate_netlist.write_copy(netlist, copy, edits)
        files = os.path.join(arguments.out, "files.f")
        gate_netlist.file_list(files, arguments.models, [copy] + arguments.bench)
    except (OSError, ValueError, gate_netlist.NetlistError) as error:
        print("FAIL random start: %s" % error)
        sys.exit(1)

    def one(job):
        run, seed = job
        log = os.path.join(arguments.out, "%s.seed%d.log" % (run, seed))
        command = arguments.simulate.format(files=files, top=arguments.top, seed=seed,
                                            args="+test=%s +period_ns=%s" % (run, arguments.period))
        begin = time.time()
        status = gate_netlist.run(command, log, arguments.timeout)
        return run, seed, log, judge(status, log), time.time() - begin

    jobs = [(run, seed) for seed in arguments.seeds for run in arguments.runs]
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for run, seed, log, reason, seconds in pool.map(one, jobs):
            if reason:
                failed += 1
                print("FAIL random start %d: %s, %s (%s)" % (seed, run, reason, log))
            else:
                print("PASS random start %d: %s, %.0f s" % (seed, run, seconds))

    if failed:
        print("FAIL random start: %d of %d runs failed on %s" % (failed, len(jobs), arguments.netlist))
        sys.exit(1)
    print("PASS random start: %d runs on %s" % (len(jobs), arguments.netlist))


if __name__ == "__main__":
    main()
