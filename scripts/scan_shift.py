#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py: scan chains traced and shifted in simulation
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import gate_netlist

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
LOG_LINE = re.compile(r"scan_shift chain (\d+) length (\d+) checked (\d+) errors (\d+)$")


class ChainError(Exception):
    pass


# ============================================================================
# Tracing
# ============================================================================

def inverts(item):
    return item.master.startswith("INV")


def forward(netlist, net):
    """Scan inputs and output ports reached from a net through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, parity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for item, pin in netlist.loads.get(current, []):
            if item == "PORT":
                if pin.startswith("scan_out"):
                    found.append(("PORT", pin, parity))
            elif SCAN_FLOP.match(item.master) and pin == "SI":
                found.append((item, "SI", parity))
            elif PASS_THROUGH.match(item.master) and pin == "A":
                queue.append((netlist.net(item, "Y"), parity ^ inverts(item)))
    return found


def source(netlist, net, through_gates):
    """The input port behind a net, through buffers, inverters and clock gates."""
    parity = 0
    for _ in range(256):
        item, pin = netlist.driver(net)
        if item == "PORT":
            return pin, parity
        if PASS_THROUGH.match(item.master):
            parity ^= inverts(item)
            net = netlist.net(item, "A")
        elif through_gates and CLOCK_GATE.match(item.master):
            net = netlist.net(item, "CLK")
        else:
            raise ChainError("net %s is driven by %s (%s)" % (net, item.name, item.master))
    raise ChainError("net %s: no port within 256 cells" % net)


def find_chains(netlist):
    flops = [item for item in netlist.instances if SCAN_FLOP.match(item.master)]
    count = len(netlist.port_bits(["scan_in"]))
    if not flops or count != len(netlist.port_bits(["scan_out"])):
        raise ChainError("%d scan flops, %d scan inputs" % (len(flops), count))

    chains = []
    visited = set()
    for index in range(count):
        members = []
        parity = 0
        clocks = set()
        net = netlist.root("scan_in[%d]" % index)
        while True:
            reached = forward(netlist, net)
            if len(reached) != 1:
                names = ", ".join("%s.%s" % (item if item == "PORT" else item.name, pin) for item, pin, _ in reached[:4])
                raise ChainError("chain %d after %d flops reaches %d ends (%s)" % (index, len(members), len(reached), names or "none"))
            item, pin, step = reached[0]
            parity ^= step
            if item == "PORT":
                if pin != "scan_out[%d]" % index:
                    raise ChainError("chain %d ends at %s" % (index, pin))
                break
            if item.name in visited:
                raise ChainError("chain %d meets %s a second time" % (index, item.name))
            visited.add(item.name)
            enable = source(netlist, netlist.net(item, "SE"), False)
            if enable != ("scan_en", 0):
                raise ChainError("%s: SE comes from %s%s" % (item.name, "inverted " if enable[1] else "", enable[0]))
            clock = source(netlist, netlist.net(item, "CLK"), True)
            if clock[1]:
                raise ChainError("%s: clock %s arrives inverted" % (item.name, clock[0]))
            clocks.add(clock[0])
            members.append(item.name)
            parity ^= 1
            net = netlist.net(item, "QN")
        expected = "aclk" if index == count - 1 else "clk"
        if clocks != {expected}:
            raise ChainError("chain %d is clocked by %s, %s expected" % (index, " and ".join(sorted(clocks)), expected))
        chains.append((members, parity, expected))
    if len(visited) != len(flops):
        raise ChainError("%d scan flops are on no chain" % (len(flops) - len(visited)))
    return chains


# ============================================================================
# Testbench and result
# ============================================================================

def write_package(path, chains):
    lengths = ", ".join(str(len(members)) for members, _, _ in chains)
    parities = ", ".join(str(parity) for _, parity, _ in chains)
    with open(path, "w") as handle:
        handle.write("package scan_chains_pkg;\n")
        handle.write("  localparam int CHAINS = %d;\n" % len(chains))
        handle.write("  localparam int LONGEST = %d;\n" % max(len(members) for members, _, _ in chains))
        handle.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % lengths)
        handle.write("  localparam bit INVERTED [CHAINS] = '{%s};\n" % parities)
        handle.write("endpackage\n")


def write_order(path, chains):
    with open(path, "w") as handle:
        for index, (members, parity, clock) in enumerate(chains):
            handle.write("chain %d %s %d flops %s\n" % (index, clock, len(members), "inverted" if parity else "upright"))
            handle.writelines("  %s\n" % name for name in members)


def judge(log_path, chains):
    with open(log_path) as handle:
        lines = [line.strip() for line in handle]
    results = {}
    for line in lines:
        if line.startswith("scan_shift chain"):
            match = LOG_LINE.match(line)
            if not match:
                raise ChainError("unparsed result line: %s" % line)
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if "scan_shift end" not in lines:
        raise ChainError("the testbench did not reach its end")
    failed = []
    for index, (members, _, _) in enumerate(chains):
        if index not in results:
            raise ChainError("no result for chain %d" % index)
        length, checked, errors = results[index]
        if length != len(members) or errors or checked == 0:
            failed.append("chain %d: %d errors in %d bits" % (index, errors, checked))
    return failed


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--out", required=True, help="folder for the testbench, netlist copy and log")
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
        if edits:
            netlist = gate_netlist.Netlist(copy)
        netlist.connect(gate_netlist.model_outputs(arguments.models))
        chains = find_chains(netlist)
        write_order(os.path.join(arguments.out, "chains.txt"), chains)

        package = os.path.join(arguments.out, "scan_chains_pkg.sv")
        write_package(package, chains)
        files = os.path.join(arguments.out, "files.f")
        gate_netlist.file_list(files, arguments.models, [package, copy, TESTBENCH])
        log = os.path.join(arguments.out, "sim.log")
        status = gate_netlist.run(arguments.simulate.format(files=files, top="scan_shift_tb"), log, arguments.timeout)
        if status is None:
            raise ChainError("simulation stopped after %d s" % arguments.timeout)
        failed = judge(log, chains)
        if status and not failed:
            failed.append("simulator exit %d, see %s" % (status, log))
    except (OSError, ValueError, gate_netlist.NetlistError, ChainError) as error:
        print("FAIL scan shift: %s" % error)
        sys.exit(1)

    lengths = " ".join("%d:%d" % (index, len(members)) for index, (members, _, _) in enumerate(chains))
    if failed:
        print("FAIL scan shift: %s" % "; ".join(failed))
        sys.exit(1)
    print("PASS scan shift: %d chains (%s), %d flops" % (len(chains), lengths, sum(len(members) for members, _, _ in chains)))


if __name__ == "__main__":
    main()
