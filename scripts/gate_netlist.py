# ----------------------------------------------------------------------------
# gate_netlist.py: flat netlist reader and simulation copies
# ----------------------------------------------------------------------------

import os
import re
import shlex
import subprocess

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=\#])
  | (?P<other>\S)
""", re.S | re.X)

# The kit's Vt flavours share one function, so every cell is simulated with
# the RVT model of its name.
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL|R)$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, offset):
        self.master = master
        self.offset = offset
        self.name = None
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = []
        self.aliases = []
        self.body_start = None
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            if match.lastgroup != "space":
                self.tokens.append((match.lastgroup, match.group(), match.start()))
        self.position = 0
        self.parse()

    # ========================================================================
    # Parser
    # ========================================================================

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("%s: unexpected end of file" % self.path)
        return self.tokens[self.position]

    def take(self, expected=None, kinds=None):
        kind, value, offset = self.peek()
        if kind == "other" or (expected and value != expected) or (kinds and kind not in kinds):
            line = self.text.count("\n", 0, offset) + 1
            raise NetlistError("%s:%d: unexpected '%s'" % (self.path, line, value))
        self.position += 1
        return kind, value

    def identifier(self):
        kind, value = self.take(kinds=("name", "escaped"))
        return value[1:] if kind == "escaped" else value

    def number(self):
        return int(self.take(kinds=("number",))[1])

    def parse(self):
        self.take("module")
        self.top = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.assignment()
            else:
                self.instance()
        self.take("endmodule")
        if self.position != len(self.tokens):
            raise NetlistError("%s: text after endmodule" % self.path)

    def declaration(self):
        kind = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (min(low, high), max(low, high))
        while True:
            name = self.identifier()
            self.widths[name] = bounds
            if kind == "input":
                self.inputs.append(name)
            elif kind == "output":
                self.outputs.append(name)
            if self.take()[1] == ";":
                break

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError("%s: assign of unequal widths" % self.path)
        self.aliases.extend(zip(left, right))

    def instance(self):
        start = self.peek()[2]
        if self.body_start is None:
            self.body_start = start
        item = Instance(self.identifier(), start)
        item.name = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            begin = self.peek()[2]
            item.pins[pin] = self.expression() if self.peek()[1] != ")" else []
            item.spans[pin] = (begin, self.peek()[2])
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append(item)

    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if self.peek()[0] == "number":
            return [self.take()[1]]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        bounds = self.widths.get(name)
        if bounds:
            return ["%s[%d]" % (name, index) for index in range(bounds[1], bounds[0] - 1, -1)]
        return [name]

    # ========================================================================
    # Connectivity
    # ========================================================================

    def port_bits(self, names):
        bits = []
        for name in names:
            bounds = self.widths[name]
            bits += ["%s[%d]" % (name, index) for index in range(bounds[0], bounds[1] + 1)] if bounds else [name]
        return bits

    def connect(self, outputs_of):
        """Fill drivers and loads by net, with pin directions from the models."""
        self.drivers = {}
        self.loads = {}
        alias = {}

        def root(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        for left, right in self.aliases:
            alias[root(left)] = root(right)
        for bit in self.port_bits(self.inputs):
            self.drivers.setdefault(root(bit), []).append(("PORT", bit))
        for bit in self.port_bits(self.outputs):
            self.loads.setdefault(root(bit), []).append(("PORT", bit))
        missing = sorted({item.master for item in self.instances if simulated_master(item.master) not in outputs_of})
        if missing:
            raise NetlistError("no model for %s" % ", ".join(missing[:5]))
        for item in self.instances:
            for pin, bits in item.pins.items():
                table = self.drivers if pin in outputs_of[simulated_master(item.master)] else self.loads
                for bit in bits:
                    if "'" not in bit:
                        table.setdefault(root(bit), []).append((item, pin))
        self.root = root

    def net(self, item, pin):
        bits = item.pins.get(pin, [])
        if len(bits) != 1:
            raise NetlistError("%s pin %s is not connected to one net" % (item.name, pin))
        return self.root(bits[0])

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            raise NetlistError("net %s has %d drivers" % (net, len(found)))
        return found[0]


# ============================================================================
# Models
# ============================================================================

def model_outputs(paths):
    """Output pins of every module in the model files, by module name."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)", match.group(2)))
            outputs[match.group(1)] = {pin.strip() for group in names for pin in group.split(",")}
    return outputs


def simulated_master(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


# ============================================================================
# Copies for simulation
# ============================================================================

def read_edits(path):
    """Lines of 'INSTANCE PIN NET'; a * in the instance name matches any text."""
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise NetlistError("%s:%d: expected INSTANCE PIN NET" % (path, number))
            edits.append(words)
    if not edits:
        raise NetlistError("%s: no edits" % path)
    return edits


def write_copy(netlist, path, edits=()):
    """Write the netlist with RVT masters and the edits applied."""
    changes = {}
    new_nets = set()
    for pattern, pin, net in edits:
        name = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        matches = [item for item in netlist.instances if name.fullmatch(item.name)]
        if len(matches) != 1 or pin not in matches[0].pins:
            raise NetlistError("edit '%s %s' matches %d instances with that pin" % (pattern, pin, len(matches)))
        begin, end = matches[0].spans[pin]
        changes[begin] = (end, net)
        if "'" not in net and net.split("[")[0] not in netlist.widths:
            if not re.fullmatch(r"[A-Za-z_]\w*", net):
                raise NetlistError("edit '%s %s': no net %s" % (pattern, pin, net))
            new_nets.add(net)
    for item in netlist.instances:
        if simulated_master(item.master) != item.master:
            changes[item.offset] = (item.offset + len(item.master), simulated_master(item.master))
    declarations = "".join("wire %s;\n " % net for net in sorted(new_nets))
    changes[netlist.body_start] = (netlist.body_start + len(netlist.instances[0].master),
                                   declarations + simulated_master(netlist.instances[0].master))

    pieces = []
    cursor = 0
    for begin in sorted(changes):
        end, replacement = changes[begin]
        pieces += [netlist.text[cursor:begin], replacement]
        cursor = end
    pieces.append(netlist.text[cursor:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))


def run(command, log_path, timeout):
    """Run a simulator command line; returns its exit code, or None on a time-out."""
    with open(log_path, "w") as log:
        try:
            return subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def file_list(path, models, sources):
    with open(path, "w") as handle:
        for model in models:
            handle.write("-v %s\n" % os.path.abspath(model))
        for source in sources:
            handle.write("%s\n" % os.path.abspath(source))
