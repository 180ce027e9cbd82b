#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# functional_patch.py: changed logic of a resynthesized netlist as odb edits
# ----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import itertools
import json
import multiprocessing
import os
import random
import re
import shlex
import subprocess
import sys
import tempfile

VECTORS = 4096
SEED = 11

SEQUENTIAL = ("DFF", "SDF", "ICG", "fake", "DHL", "DLL", "ASYNC")
CONSTANTS = {"1'b0": "TIELOx1_ASAP7_75t_R", "1'b1": "TIEHIx1_ASAP7_75t_R"}


# ============================================================================
# Netlist reading
# ============================================================================

def pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro:
                    directions[(macro, pin)] = words[1]
                    directions[(macro, pin.split("[")[0])] = words[1]
    return directions


def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module"):]
    instances = {}
    pattern = r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);"
    for match in re.finditer(pattern, body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            connections[pin.group(1)] = pin.group(2).strip()
        instances[name] = (master, connections)
    if re.search(r"^\s*assign\s", body, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    return instances


def liberty_functions(paths):
    """Output pin functions of combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = None
            pin = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"[^\w\s!*+^()]", text):
                        raise SystemExit(f"{path}: function of {cell}/{pin} not read: {text}")
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = text
    return functions


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


def pin_bits(master, pin, expression):
    """(pin bit name, net) pairs, most significant bit first as written."""
    nets = bits(expression)
    if len(nets) == 1 and not master.startswith("fake"):
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


class Netlist:

    def __init__(self, path, directions):
        self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            for pin, expression in connections.items():
                if self.is_output(master, pin):
                    for pin_bit, net in pin_bits(master, pin, expression):
                        self.driver[net] = (name, pin_bit)

    def is_output(self, master, pin):
        direction = self.directions.get((master, pin))
        if direction is None:
            raise SystemExit(f"no direction for {master}/{pin}")
        return direction == "OUTPUT"

    def is_sequential(self, name):
        return self.instances[name][0].startswith(SEQUENTIAL)

    def inputs(self, name):
        master, connections = self.instances[name]
        for pin, expression in sorted(connections.items()):
            if not self.is_output(master, pin):
                yield from pin_bits(master, pin, expression)

    def outputs(self, name):
        master, connections = self.instances[name]
        for pin, expression in sorted(connections.items()):
            if self.is_output(master, pin):
                yield from pin_bits(master, pin, expression)


# ============================================================================
# Patch
# ============================================================================

def simulate(netlist, functions, leaves):
    """Values of every net, with the given values at register, macro and port nets."""
    mask = (1 << VECTORS) - 1
    values = dict(leaves)
    values["1'b0"] = 0
    values["1'b1"] = mask

    def value(net):
        if net in values:
            return values[net]
        if net not in netlist.driver:
            raise SystemExit(f"net {net} has no driver and no value")
        name, pin = netlist.driver[net]
        master = netlist.instances[name][0]
        function = functions.get((master, pin))
        if function is None:
            raise SystemExit(f"no function for {master}/{pin}")
        names = {input_pin: value(input_net) for input_pin, input_net in netlist.inputs(name)}
        result = eval(function, {"__builtins__": {}}, names) & mask
        values[net] = result
        return result

    return value


def structure(netlist):
    """Hash of each net's cone down to registers, macros and ports."""
    memo = {}

    def net_hash(net):
        if net in memo:
            return memo[net]
        driver = netlist.driver.get(net)
        if driver is None:
            result = "port:" + net
        elif netlist.is_sequential(driver[0]):
            result = f"leaf:{driver[0]}/{driver[1]}"
        else:
            name, pin = driver
            master = re.sub(r"x\d+(p\d+)?(f)?_ASAP7_75t_(R|L|SL)$", "", netlist.instances[name][0])
            digest = hashlib.sha1(f"{master}/{pin}".encode())
            for input_pin, input_net in netlist.inputs(name):
                digest.update(f"{input_pin}={net_hash(input_net)};".encode())
            result = digest.hexdigest()
        memo[net] = result
        return result

    return net_hash


class Miter:
    """CNF of two cones over shared leaves, true where they differ."""

    def __init__(self, functions):
        self.functions = functions
        self.variables = {}
        self.clauses = []
        self.table = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = len(self.variables) + 1
        return self.variables[key]

    def truth(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.table:
            function = self.functions[key]
            rows = []
            for values in itertools.product((0, 1), repeat=len(inputs)):
                rows.append((values, eval(function, {"__builtins__": {}}, dict(zip(inputs, values))) & 1))
            self.table[key] = rows
        return self.table[key]

    def cone(self, netlist, side, net, leaf_key):
        driver = netlist.driver.get(net)
        if net in ("1'b0", "1'b1"):
            literal = self.variable(("constant",))
            if ("constant",) not in self.table:
                self.table[("constant",)] = True
                self.clauses.append([-literal])
            return literal if net == "1'b1" else -literal
        if driver is None or netlist.is_sequential(driver[0]):
            return self.variable(leaf_key(netlist, net))
        key = (side, driver)
        if key in self.variables:
            return self.variables[key]
        name, pin = driver
        master = netlist.instances[name][0]
        pins = list(netlist.inputs(name))
        literals = [self.cone(netlist, side, input_net, leaf_key) for _, input_net in pins]
        output = self.variable(key)
        for values, result in self.truth(master, pin, [input_pin for input_pin, _ in pins]):
            clause = [-literal if value else literal for literal, value in zip(literals, values)]
            clause.append(output if result else -output)
            self.clauses.append(clause)
        return output


SOLVING = {}


def differs(job):
    """True where the solver finds values of the leaves that tell the two nets apart."""
    index, start_net, synth_net = job
    start = SOLVING["start"]
    synth = SOLVING["synth"]
    miter = Miter(SOLVING["functions"])

    def leaf_key(netlist, net):
        driver = netlist.driver.get(net)
        return ("port", net) if driver is None else ("leaf",) + driver

    left = miter.cone(start, "start", start_net, leaf_key)
    right = miter.cone(synth, "synth", synth_net, leaf_key)
    clauses = miter.clauses + [[left, right], [-left, -right]]
    path = os.path.join(SOLVING["folder"], f"miter_{index}.cnf")
    with open(path, "w") as cnf:
        cnf.write(f"p cnf {len(miter.variables)} {len(clauses)}\n")
        for clause in clauses:
            cnf.write(" ".join(map(str, clause)) + " 0\n")
    proof = os.path.join(SOLVING["folder"], f"miter_{index}.proof")
    result = subprocess.run(shlex.split(SOLVING["solver"]) + [path, proof],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode not in (10, 20):
        return None
    os.remove(path)
    os.remove(proof)
    return result.returncode == 10


def changed_registers(start, synth, functions, solver, jobs):
    """Registers and macros of the resynthesized netlist whose inputs differ."""
    generator = random.Random(SEED)
    leaves_start = {}
    leaves_synth = {}
    shared = {}

    def leaf_value(key):
        if key not in shared:
            shared[key] = generator.getrandbits(VECTORS)
        return shared[key]

    for netlist, leaves in ((start, leaves_start), (synth, leaves_synth)):
        for net, (name, pin) in netlist.driver.items():
            if netlist.is_sequential(name):
                leaves[net] = leaf_value((name, pin)) if name in start.instances and name in synth.instances else None
        for name, (master, connections) in netlist.instances.items():
            for pin, net in netlist.inputs(name):
                if net not in netlist.driver and net not in ("1'b0", "1'b1"):
                    leaves[net] = leaf_value(("port", net))
    sys.setrecursionlimit(200000)
    new_leaves = {net for net, value in leaves_synth.items() if value is None}
    for net in new_leaves:
        leaves_synth[net] = 0
    value_start = simulate(start, functions, leaves_start)
    value_synth = simulate(synth, functions, leaves_synth)

    reads_new = {}

    def reads(netlist, net):
        if net in new_leaves:
            return True
        if net in reads_new:
            return reads_new[net]
        reads_new[net] = False
        driver = netlist.driver.get(net)
        if driver and not netlist.is_sequential(driver[0]):
            reads_new[net] = any(reads(netlist, input_net) for _, input_net in netlist.inputs(driver[0]))
        return reads_new[net]

    # A pin that reads a new register or differs on the random values is
    # changed, one whose two cones have the same shape is not, and the rest
    # go to the SAT solver as miters.
    shape_start = structure(start)
    shape_synth = structure(synth)
    folder = tempfile.mkdtemp(prefix="functional_patch_")
    pending = []
    changed = {}
    for name in synth.instances:
        if not synth.is_sequential(name):
            continue
        if name not in start.instances:
            changed[name] = "new"
            continue
        start_inputs = dict(start.inputs(name))
        for pin, net in synth.inputs(name):
            if pin not in start_inputs:
                raise SystemExit(f"pin {name}/{pin} is missing from the start netlist")
            if reads(synth, net) or value_synth(net) != value_start(start_inputs[pin]):
                difference = True
            elif shape_synth(net) == shape_start(start_inputs[pin]):
                difference = False
            else:
                pending.append((name, pin, start_inputs[pin], net))
                difference = False
            if difference:
                changed.setdefault(name, []).append(pin)

    # The solver's cases run side by side in forked workers that share the netlists
    SOLVING.update(start=start, synth=synth, functions=functions, solver=solver, folder=folder)
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        results = pool.map(differs, [(index, start_net, synth_net)
                                     for index, (_, _, start_net, synth_net) in enumerate(pending)], chunksize=8)
    for (name, pin, _, _), difference in zip(pending, results):
        if difference is None:
            raise SystemExit(f"the SAT solver gave no answer for {name}/{pin}")
        if difference:
            changed.setdefault(name, []).append(pin)
    for name, pins in changed.items():
        if pins != "new" and set(pins) & {"CLK", "GCLK"}:
            raise SystemExit(f"the clock of {name} differs, which the round does not patch")
        if pins != "new":
            pins.sort()
    print(f"compared pins: {len(pending)} by the SAT solver")
    return changed


def tcl_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def scan_master(master):
    match = re.match(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        raise SystemExit(f"new register of master {master} has no scan flip-flop")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="synthesized netlist of the start database")
    parser.add_argument("--synth", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for the cells' functions")
    parser.add_argument("--jobs", type=int, default=8, help="SAT solver runs side by side")
    parser.add_argument("--sat", required=True, help="SAT solver command; it gets a CNF file and a proof file, "
                        "and exits with 10 (satisfiable) or 20 (unsatisfiable)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl edits")
    parser.add_argument("--summary", required=True, help="JSON summary of the patch")
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    start = Netlist(args.start, directions)
    synth = Netlist(args.synth, directions)

    # Changed and new registers
    for name in start.instances:
        if start.is_sequential(name) and name not in synth.instances:
            raise SystemExit(f"register {name} is gone from the resynthesized netlist")
    changed_pins = changed_registers(start, synth, liberty_functions(args.liberty), args.sat, args.jobs)
    changed = {name: ("new" if pins == "new" else "changed") for name, pins in changed_pins.items()}

    # Endpoints: the changed pins of each register, gate and macro, and every input of a new one
    endpoints = []
    for name, kind in sorted(changed.items()):
        master = synth.instances[name][0]
        for pin, net in synth.inputs(name):
            if pin == "CLK" and not master.startswith("fake"):
                continue
            if kind == "changed" and pin not in changed_pins[name]:
                continue
            endpoints.append((name, pin, net))

    # Cones down to registers, macros and ports, copied whole under new
    # names; the layout script removes the start cells left without a load
    cone = []
    seen = set()

    def visit(net):
        if net in CONSTANTS or net not in synth.driver:
            return
        name, _ = synth.driver[net]
        if synth.is_sequential(name) or name in seen:
            return
        seen.add(name)
        for _, input_net in synth.inputs(name):
            visit(input_net)
        cone.append(name)

    for _, _, net in endpoints:
        visit(net)

    # Edits
    lines = ["# Edits written by eco/functional_patch.py", ""]
    net_ref = {}
    cell_names = {}
    created_nets = []
    ties = {}

    def reference(net):
        if net in net_ref:
            return net_ref[net]
        if net in CONSTANTS:
            if net not in ties:
                tie = f"eco2_tie_{len(ties)}"
                ties[net] = tie
                lines.append(f"eco2::cell {tie} {CONSTANTS[net]}")
                lines.append(f"eco2::net {tie}_net")
                pin = "L" if net == "1'b0" else "H"
                lines.append(f"eco2::connect {tie} {pin} {tie}_net")
                created_nets.append(f"{tie}_net")
            return ("new", f"{ties[net]}_net")
        if net not in synth.driver:
            if not re.match(r"^[A-Za-z_][\w\[\]]*$", net):
                raise SystemExit(f"net {net} has no driver and is no port")
            return ("port", net)
        name, pin = synth.driver[net]
        if name in cell_names:
            return ("new", f"{cell_names[name]}_{pin}")
        return ("pin", name, pin)

    # New registers first, so that cones can read their outputs
    new_registers = [name for name, kind in sorted(changed.items()) if kind == "new"]
    for name in new_registers:
        master = synth.instances[name][0]
        if master.startswith("ICG"):
            lines.append(f"eco2::cell {tcl_name(name)} {master}")
        else:
            lines.append(f"eco2::register {tcl_name(name)} {scan_master(master)}")
        for pin, net in synth.outputs(name):
            net_name = f"eco2_q_{len(created_nets)}"
            lines.append(f"eco2::net {net_name}")
            lines.append(f"eco2::connect {tcl_name(name)} {pin} {net_name}")
            net_ref[net] = ("new", net_name)
            created_nets.append(net_name)

    for index, name in enumerate(cone):
        cell = f"eco2_cell_{index}"
        cell_names[name] = cell
        lines.append(f"eco2::cell {cell} {synth.instances[name][0]}")
        for pin, net in synth.outputs(name):
            net_name = f"{cell}_{pin}"
            lines.append(f"eco2::net {net_name}")
            lines.append(f"eco2::connect {cell} {pin} {net_name}")
            net_ref[net] = ("new", net_name)
            created_nets.append(net_name)

    def connect(cell, pin, net):
        ref = reference(net)
        if ref[0] == "new":
            lines.append(f"eco2::connect {cell} {{{pin}}} {ref[1]}")
        elif ref[0] == "port":
            lines.append(f"eco2::connect_port {cell} {{{pin}}} {{{ref[1]}}}")
        else:
            lines.append(f"eco2::connect_pin {cell} {{{pin}}} {tcl_name(ref[1])} {{{ref[2]}}}")

    for name in cone:
        for pin, net in synth.inputs(name):
            connect(cell_names[name], pin, net)

    # Endpoints move to the copied cones; clocks of new cells are the layout's
    clocks = {}
    for name, pin, net in endpoints:
        cell = tcl_name(name)
        if changed.get(name) != "new":
            lines.append(f"eco2::disconnect {cell} {{{pin}}}")
        connect(cell, pin, net)
    for name in new_registers:
        net = dict(synth.inputs(name))["CLK"]
        driver = synth.driver.get(net, (net, None))[0]
        clocks[name] = driver
        lines.append(f"eco2::clock {tcl_name(name)} {tcl_name(driver)}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    summary = {
        "changed_registers": sorted(name for name, kind in changed.items() if kind == "changed"),
        "new_registers": new_registers,
        "endpoints": [f"{name}/{pin}" for name, pin, _ in endpoints],
        "cone_cells": len(cone),
        "tie_cells": len(ties),
        "new_nets": len(created_nets),
        "clocks": clocks,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"patch: {len(summary['changed_registers'])} changed and {len(new_registers)} new registers, "
          f"{len(endpoints)} endpoints, {len(cone)} copied cells, {len(ties)} ties")
    return 0


if __name__ == "__main__":
    sys.exit(main())
