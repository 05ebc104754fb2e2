# ---------------------------------------------------------------------------
# patch.py    Changed register cones copied into the routed base
# ---------------------------------------------------------------------------
import glob
import gzip
import math
import os
import random
import re
import subprocess
import sys
import zlib
from collections import Counter, defaultdict

import odb

BUILD        = os.environ["BUILD"]
BASE_CHAINS  = os.environ["BASE_CHAINS"]
CELL_LIMIT   = int(os.environ["ECO_CELL_LIMIT"])
LIB_DIR      = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
REPORTS      = os.path.join(BUILD, "reports")
PHYSICAL     = ("TAPCELL", "FILLER", "DECAP")
SCAN_PORTS   = ("scan_in", "scan_out", "scan_en")
TIE_CELLS    = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}
INVERTER     = "INVx1_ASAP7_75t_R"
BUFFER       = "BUFx2_ASAP7_75t_R"
SCAN_TWIN    = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$")
CLOCK_PINS   = ("CLK", "clk")

sys.setrecursionlimit(100000)


def fail(message):
    print(f"patch: error: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------

class Function:
    """A Liberty function, evaluated on truth-table columns held as integers."""

    token = re.compile(r"\s*([A-Za-z_]\w*|[!'*&+|^()01])")

    def __init__(self, text):
        self.text = text
        tokens = self.token.findall(text)
        if "".join(tokens) != re.sub(r"\s+", "", text):
            raise ValueError(f"cannot read function {text!r}")
        self.tokens, self.position = tokens, 0
        self.variables = set()
        code = self.sum()
        if self.position != len(tokens):
            raise ValueError(f"cannot read function {text!r}")
        self.code = compile(code, text, "eval")
        self.variables = tuple(sorted(self.variables))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def sum(self):
        terms = [self.xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.xor())
        return "(" + " | ".join(terms) + ")"

    def xor(self):
        terms = [self.product()]
        while self.peek() == "^":
            self.take()
            terms.append(self.product())
        return "(" + " ^ ".join(terms) + ")"

    def product(self):
        factors = [self.factor()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.factor())
        return "(" + " & ".join(factors) + ")"

    def factor(self):
        item = self.take()
        if item == "!":
            code = "~" + self.factor()
        elif item == "(":
            code = self.sum()
            if self.take() != ")":
                raise ValueError(f"unbalanced function {self.text!r}")
        elif item == "1":
            code = "ONES"
        elif item == "0":
            code = "0"
        elif re.match(r"[A-Za-z_]", item):
            self.variables.add(item)
            code = item
        else:
            raise ValueError(f"unexpected {item!r} in {self.text!r}")
        while self.peek() == "'":
            self.take()
            code = "~" + code
        return code

    def evaluate(self, values, ones):
        return eval(self.code, {"ONES": ones}, values) & ones


def read_cells():
    cells = {}
    paths = [path for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ") for flavour in ("R", "L", "SL")
             for path in glob.glob(f"{LIB_DIR}/asap7sc7p5t_{group}_{flavour}VT_SS_nldm_*.lib*")]
    if len(paths) != 15:
        fail(f"found {len(paths)} of the 15 slow-corner cell libraries in {LIB_DIR}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = pin = direction = None
            for line in library:
                line = line.strip()
                if match := re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', line):
                    cell = cells.setdefault(match.group(1), {"outputs": {}, "state": False})
                elif cell is None:
                    continue
                elif match := re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line):
                    pin, direction = match.group(1), None
                elif match := re.match(r"direction\s*:\s*(\w+)", line):
                    direction = match.group(1)
                elif (match := re.match(r'function\s*:\s*"([^"]*)"', line)) and direction == "output":
                    cell["outputs"][pin] = Function(match.group(1))
                elif re.match(r"(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", line):
                    cell["state"] = True
    return cells


cells = read_cells()


def is_gate(master):
    """A cell whose outputs are functions of its inputs alone."""
    cell = cells.get(master)
    return cell is not None and not cell["state"] and bool(cell["outputs"])


def is_repeater(master):
    cell = cells.get(master)
    return is_gate(master) and len(cell["outputs"]) == 1 and \
        all(len(function.variables) == 1 for function in cell["outputs"].values())


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

class Design:
    """Names, masters and connections of a block, without supplies and physical cells."""

    def __init__(self, block):
        self.block = block
        self.masters, self.inputs, self.outputs = {}, {}, {}
        self.drivers, self.sinks = {}, defaultdict(list)
        self.ports_in, self.ports_out = {}, {}
        for inst in block.getInsts():
            master = inst.getMaster().getName()
            if master.startswith(PHYSICAL):
                continue
            name = inst.getName()
            self.masters[name] = master
            self.inputs[name], self.outputs[name] = {}, {}
            for term in inst.getITerms():
                if term.getSigType() in ("POWER", "GROUND"):
                    continue
                net = term.getNet()
                pin = term.getMTerm().getName()
                if term.getIoType() == "OUTPUT":
                    self.outputs[name][pin] = net.getName() if net else None
                    if net:
                        if net.getName() in self.drivers:
                            fail(f"net {net.getName()} has several drivers")
                        self.drivers[net.getName()] = (name, pin)
                else:
                    self.inputs[name][pin] = net.getName() if net else None
                    if net:
                        self.sinks[net.getName()].append((name, pin))
        for port in block.getBTerms():
            net = port.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if port.getIoType() == "INPUT":
                self.ports_in[port.getName()] = net.getName()
                self.drivers[net.getName()] = ("", port.getName())
            else:
                self.ports_out[port.getName()] = net.getName()
                self.sinks[net.getName()].append(("", port.getName()))

    def gate(self, name):
        return name != "" and is_gate(self.masters[name])


# ---------------------------------------------------------------------------
# Literals
# ---------------------------------------------------------------------------

# Every net gets a literal, twice a node number plus an inversion bit, that
# depends only on the functions of the gates before it, back to ports,
# registers and macros. Sizes, flavours, buffers, inverter pairs, clones and
# swapped pins drop out, so equal literals in the two netlists mean equal
# logic. Literal 0 is the constant 0 and literal 1 the constant 1.
nodes = {}
columns = {}
proven = {}


def resolve(literal):
    """A literal proved equal to a base net's takes that net's literal."""
    while literal >> 1 in proven:
        literal = proven[literal >> 1] ^ (literal & 1)
    return literal


def node(key):
    return nodes.setdefault(key, len(nodes) + 1)


def column(index, count):
    if (index, count) not in columns:
        value = 0
        for row in range(1 << count):
            if row >> index & 1:
                value |= 1 << row
        columns[index, count] = value
    return columns[index, count]


def canonical(function, inputs):
    support = sorted({literal >> 1 for literal in inputs.values()} - {0})
    count = len(support)
    ones = (1 << (1 << count)) - 1
    variable = {number: column(index, count) for index, number in enumerate(support)}
    values = {pin: (variable[literal >> 1] if literal >> 1 else 0) ^ (ones if literal & 1 else 0)
              for pin, literal in inputs.items()}
    truth = function.evaluate(values, ones)
    if truth == 0:
        return 0
    if truth == ones:
        return 1
    for number, pattern in variable.items():
        if truth == pattern:
            return 2 * number
        if truth == pattern ^ ones:
            return 2 * number + 1
    inverted = truth & 1
    if inverted:
        truth ^= ones
    return 2 * node((tuple(support), truth)) + inverted


class Literals:
    """Literals of a design's nets, with nets or pins that an edit will redrive."""

    def __init__(self, design, nets=None, pins=None):
        self.design = design
        self.pins = pins or {}
        self.values = dict(nets or {})

    def net(self, net):
        if net is None:
            return 2 * node(("open",))
        if net in self.values:
            return self.values[net]
        driver = self.design.drivers.get(net)
        if driver is None:
            value = 2 * node(("open",))
        elif driver[0] == "":
            value = 2 * node(("port", driver[1]))
        elif not self.design.gate(driver[0]):
            value = 2 * node(("pin",) + driver)
        else:
            value = self.output(*driver)
        value = resolve(value)
        self.values[net] = value
        return value

    def pin(self, inst, pin):
        if (inst, pin) in self.pins:
            return self.pins[inst, pin]
        return self.net(self.design.inputs[inst].get(pin))

    def output(self, inst, pin):
        function = cells[self.design.masters[inst]]["outputs"][pin]
        return canonical(function, {name: self.pin(inst, name) for name in function.variables})

    def endpoint(self, end):
        inst, pin = end
        if inst == "":
            return self.net(self.design.ports_out[pin])
        return self.pin(inst, pin)


def endpoints(design):
    """Register, clock gate and macro inputs and output ports, scan aside."""
    ends = []
    for inst, pins in design.inputs.items():
        if design.gate(inst):
            continue
        ends += [(inst, pin) for pin in pins]
    ends += [("", port) for port in design.ports_out if not port.startswith(SCAN_PORTS)]
    return ends


# ---------------------------------------------------------------------------
# Simulation and proof
# ---------------------------------------------------------------------------

# Random values on ports and registers, in four sets of patterns: uniform,
# nearly all equal within a pattern, sparse and dense. The second set makes
# address compares between registers hit, which uniform values never do.
PATTERNS = 512
WIDTH    = 4 * PATTERNS
MASK     = (1 << WIDTH) - 1
coins    = random.Random(1).getrandbits(PATTERNS)


def boundary_value(key):
    generator = random.Random(zlib.crc32(repr(key).encode()))
    uniform = generator.getrandbits(PATTERNS)
    flips = ~0
    for _ in range(5):
        flips &= generator.getrandbits(PATTERNS)
    sparse = dense = ~0
    for _ in range(4):
        sparse &= generator.getrandbits(PATTERNS)
        dense &= generator.getrandbits(PATTERNS)
    low = (1 << PATTERNS) - 1
    equal = (coins ^ flips) & low
    return uniform | equal << PATTERNS | (sparse & low) << 2 * PATTERNS | (~dense & low) << 3 * PATTERNS


class Simulation:
    """Signatures of a design's nets under the shared random values."""

    def __init__(self, design):
        self.design = design
        self.values = {}

    def net(self, net):
        if net is None:
            return boundary_value(("open",))
        if net in self.values:
            return self.values[net]
        driver = self.design.drivers.get(net)
        if driver is None:
            value = boundary_value(("open",))
        elif driver[0] == "":
            value = boundary_value(("port", driver[1]))
        elif not self.design.gate(driver[0]):
            value = boundary_value(("pin",) + driver)
        else:
            inst, pin = driver
            function = cells[self.design.masters[inst]]["outputs"][pin]
            value = function.evaluate({name: self.net(self.design.inputs[inst].get(name))
                                       for name in function.variables}, MASK)
        self.values[net] = value
        return value


def cover(function, pins):
    """The on-set of a gate over its pins, one BLIF row a minterm."""
    count = len(pins)
    ones = (1 << (1 << count)) - 1
    truth = function.evaluate({pin: column(index, count) for index, pin in enumerate(pins)}, ones)
    return ["".join(str(row >> index & 1) for index in range(count)) + " 1"
            for row in range(1 << count) if truth >> row & 1]


def prove(pairs, folder):
    """Which (base net, patched net, inverted) pairs ABC proves equal."""
    lines, names, inputs = [], {}, set()

    def signal(design, tag, net):
        key = (tag, net)
        if key in names:
            return names[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in names:
                stack.pop()
                continue
            driver = design.drivers.get(current) if current is not None else None
            if driver is None or driver[0] == "" or not design.gate(driver[0]):
                boundary = ("open",) if driver is None else ("port", driver[1]) if driver[0] == "" else ("pin",) + driver
                name = f"i{node(boundary)}"
                inputs.add(name)
                names[tag, current] = name
                stack.pop()
                continue
            inst, pin = driver
            function = cells[design.masters[inst]]["outputs"][pin]
            pins = function.variables
            waiting = [design.inputs[inst].get(name) for name in pins if (tag, design.inputs[inst].get(name)) not in names]
            if waiting:
                stack += waiting
                continue
            name = f"{tag}{len(names)}"
            names[tag, current] = name
            rows = cover(function, pins)
            lines.append(".names " + " ".join(names[tag, design.inputs[inst].get(other)] for other in pins) + f" {name}")
            lines.extend(rows if pins else (["1"] if function.evaluate({}, 1) else []))
            stack.pop()
        return names[key]

    outputs = []
    for number, (base_net, patched_net, inverted) in enumerate(pairs):
        left = signal(base, "b", base_net)
        right = signal(patched, "p", patched_net)
        outputs.append(f"m{number}")
        lines.append(f".names {left} {right} m{number}")
        lines += ["11 1", "00 1"] if inverted else ["10 1", "01 1"]
    source = os.path.join(folder, "miter.blif")
    result = os.path.join(folder, "miter_fraig.blif")
    with open(source, "w") as output:
        output.write(".model miter\n.inputs " + " ".join(sorted(inputs)) + "\n")
        output.write(".outputs " + " ".join(outputs) + "\n" + "\n".join(lines) + "\n.end\n")
    run = subprocess.run(["yosys-abc", "-c", f"read_blif {source}; strash; fraig; write_blif {result}"],
                         capture_output=True, text=True)
    if run.returncode or not os.path.exists(result):
        fail(f"ABC stopped on the equivalence miter: {run.stdout[-400:]}")
    with open(result) as output:
        text = output.read()
    zero = set(re.findall(r"^\.names (m\d+)\n(?: 0\n|(?=\.))", text, re.M))
    return [pair for number, pair in enumerate(pairs) if f"m{number}" in zero]


# ---------------------------------------------------------------------------
# Designs
# ---------------------------------------------------------------------------

base_db = odb.dbDatabase.create()
odb.read_db(base_db, os.path.join(BUILD, "base.odb"))
block = base_db.getChip().getBlock()
patched_db = odb.dbDatabase.create()
odb.read_db(patched_db, os.path.join(BUILD, "patched.odb"))
patched = Design(patched_db.getChip().getBlock())
base = Design(block)

unknown = sorted({master for master in patched.masters.values() if master not in cells and
                  base_db.findMaster(master) is None})
if unknown:
    fail(f"patched netlist cells without a library or view: {', '.join(unknown[:5])}")

after = Literals(patched)
before = Literals(base)

# ---------------------------------------------------------------------------
# Functional matching
# ---------------------------------------------------------------------------

# Synthesis maps a changed module afresh, so logic that kept its function
# can differ in structure. Patched nets in the cones of differing endpoints
# are simulated against the base, and the pairs that agree on every pattern
# are proved by ABC. A proved net takes the base net's literal, and the
# gates behind it then match by structure.
base_simulation, patched_simulation = Simulation(base), Simulation(patched)
by_signature = defaultdict(dict)
for net in base.drivers:
    by_signature[base_simulation.net(net)].setdefault(before.net(net), net)
tried = set()
proof_folder = os.path.join(BUILD, "proof")
os.makedirs(proof_folder, exist_ok=True)
for round_number in range(8):
    ends = endpoints(patched)
    differing = [end for end in ends if end[0] in base.masters or end[0] == ""
                 if after.endpoint(end) != before.endpoint(end)]
    base_nodes = {before.net(net) >> 1 for net in base.drivers}
    pairs, seen = [], set()
    stack = [patched.ports_out[pin] if inst == "" else patched.inputs[inst][pin] for inst, pin in differing]
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        literal = after.net(net)
        if literal >> 1 in base_nodes or literal < 2:
            continue
        driver = patched.drivers.get(net)
        if driver and patched.gate(driver[0]):
            stack += patched.inputs[driver[0]].values()
        if literal >> 1 in tried:
            continue
        tried.add(literal >> 1)
        signature = patched_simulation.net(net)
        for value, inverted in ((signature, False), (signature ^ MASK, True)):
            candidates = by_signature.get(value, {})
            if 0 < len(candidates) <= 8:
                pairs += [(other, net, inverted) for other in candidates.values()]
    if not pairs:
        break
    found = 0
    for base_net, patched_net, inverted in prove(pairs, proof_folder):
        literal = after.net(patched_net)
        if literal >> 1 not in proven:
            proven[literal >> 1] = before.net(base_net) ^ inverted ^ (literal & 1)
            found += 1
    print(f"patch: matching round {round_number}, {len(differing)} endpoints differ, "
          f"{len(pairs)} pairs tried, {found} proved")
    after = Literals(patched)
    before = Literals(base)
    if not found:
        break

# ---------------------------------------------------------------------------
# Registers changed, added and removed
# ---------------------------------------------------------------------------

registers = {name for name in patched.masters if not patched.gate(name)}
base_registers = {name for name in base.masters if not base.gate(name)}
added_registers = sorted(registers - base_registers)
removed_registers = sorted(base_registers - registers)
if removed_registers:
    fail(f"{len(removed_registers)} registers of the base are not in the patched netlist, "
         f"first {removed_registers[0]}")
for name in added_registers:
    if not SCAN_TWIN.match(patched.masters[name]):
        fail(f"new register {name} is a {patched.masters[name]}, which has no scan twin")

ends = [end for end in endpoints(patched) if end[0] not in added_registers]
changed = [end for end in ends if after.endpoint(end) != before.endpoint(end)]
for inst, pin in changed:
    if pin in CLOCK_PINS:
        fail(f"the clock of {inst} differs from the base's; the clock tree is frozen")
print(f"patch: {len(ends)} endpoints compared, {len(changed)} changed, "
      f"{len(added_registers)} registers added")
if not changed and not added_registers:
    fail("the patched netlist equals the base, so there is nothing to copy")

# ---------------------------------------------------------------------------
# Points of change
# ---------------------------------------------------------------------------

def root(design, net):
    """The net and gate output behind any buffers, or the boundary driver."""
    while True:
        driver = design.drivers.get(net)
        if driver is None or not design.gate(driver[0]):
            return net, driver
        master = design.masters[driver[0]]
        function = cells[master]["outputs"][driver[1]]
        if not is_repeater(master) or function.text.strip() not in ("A", "(A)"):
            return net, driver
        net = design.inputs[driver[0]]["A"]


def signature(design, inst):
    return tuple(sorted((pin, function.text.replace(" ", "")) for pin, function in
                        cells[design.masters[inst]]["outputs"].items()))


# Each changed input is walked back through pairs of gates that do the same
# thing in both netlists and share an input, to the first nets whose logic
# differs. A base net driven by a gate there gets the patched logic as its
# new driver, so that every gate behind it in the base is kept. A net
# driven by a register or port is left alone, and only the pin that reads
# it is moved.
substitutions = {}
rewires = {}
walked = set()


def paired(patched_inst, base_inst):
    if signature(patched, patched_inst) != signature(base, base_inst):
        return None
    differ = [pin for pin, net in patched.inputs[patched_inst].items()
              if after.net(net) != before.net(base.inputs[base_inst].get(pin))]
    same = len(patched.inputs[patched_inst]) - len(differ)
    if len(differ) <= 1 and same or patched_inst == base_inst and same:
        return differ
    return None


def locate(patched_net, base_net, sink):
    if (patched_net, base_net, sink) in walked:
        return
    walked.add((patched_net, base_net, sink))
    patched_root, patched_driver = root(patched, patched_net)
    base_root, base_driver = root(base, base_net)
    patched_gate = patched_driver is not None and patched.gate(patched_driver[0])
    base_gate = base_driver is not None and base.gate(base_driver[0])
    if patched_gate and base_gate and patched_driver[1] == base_driver[1]:
        differ = paired(patched_driver[0], base_driver[0])
        if differ is not None:
            for pin in differ:
                locate(patched.inputs[patched_driver[0]][pin], base.inputs[base_driver[0]].get(pin),
                       (base_driver[0], pin))
            return
    if patched_gate and base_gate and substitutions.get(base_root, patched_root) == patched_root:
        substitutions[base_root] = patched_root
        return
    rewires[sink] = patched_root


for inst, pin in changed:
    net = patched.ports_out[pin] if inst == "" else patched.inputs[inst][pin]
    other = base.ports_out[pin] if inst == "" else base.inputs[inst].get(pin)
    locate(net, other, (inst, pin))

# An edit that alone changes an endpoint which should keep its logic is
# dropped. Endpoints that are still wrong then get the patched logic at
# their own pins.
fanout = defaultdict(set)
for net, sinks in base.sinks.items():
    for inst, pin in sinks:
        if inst and base.gate(inst):
            fanout[net].update(other for other in base.outputs[inst].values() if other)
end_of = defaultdict(list)
for end in ends:
    inst, pin = end
    end_of[base.ports_out[pin] if inst == "" else base.inputs[inst].get(pin)].append(end)
every_end = set(ends)
unchanged = every_end - set(changed)


def reach(nets):
    found, stack = set(), list(nets)
    while stack:
        net = stack.pop()
        if net not in found:
            found.add(net)
            stack += fanout.get(net, ())
    return found


def edited_literals(net_edits, pin_edits):
    """Base literals with nets redriven and pins moved, recomputed only downstream."""
    start = set(net_edits) | {other for inst, pin in pin_edits if inst and base.gate(inst)
                              for other in base.outputs[inst].values() if other}
    cone = reach(start)
    literals = Literals(base, {net: after.net(other) for net, other in net_edits.items()},
                        {sink: after.net(other) for sink, other in pin_edits.items()})
    literals.values.update({net: value for net, value in before.values.items() if net not in cone})
    ends_in_cone = [end for net in sorted(cone) for end in end_of.get(net, [])]
    ends_in_cone += [sink for sink in pin_edits if sink in every_end]
    return literals, ends_in_cone


def breaks(net_edits, pin_edits):
    literals, touched = edited_literals(net_edits, pin_edits)
    return any(literals.endpoint(end) != before.endpoint(end) for end in touched if end in unchanged)


for net in [net for net in substitutions if breaks({net: substitutions[net]}, {})]:
    del substitutions[net]
for sink in [sink for sink in rewires if breaks({}, {sink: rewires[sink]})]:
    del rewires[sink]

for attempt in range(10):
    literals = Literals(base, {net: after.net(other) for net, other in substitutions.items()},
                        {sink: after.net(other) for sink, other in rewires.items()})
    wrong = [end for end in ends if literals.endpoint(end) != after.endpoint(end)]
    if not wrong:
        break
    if attempt == 9:
        fail(f"{len(wrong)} endpoints differ after the planned edit, first {wrong[0]}")
    for end in wrong:
        if end[0] == "":
            fail(f"output port {end[1]} differs after the planned edit")
        if end in unchanged:
            # Edits in its cone are dropped
            cone = set()
            stack = [base.inputs[end[0]].get(end[1])]
            while stack:
                net = stack.pop()
                if net is None or net in cone:
                    continue
                cone.add(net)
                driver = base.drivers.get(net)
                if driver and base.gate(driver[0]):
                    stack += base.inputs[driver[0]].values()
                    for pin in base.inputs[driver[0]]:
                        rewires.pop((driver[0], pin), None)
                substitutions.pop(net, None)
        else:
            rewires[end] = root(patched, patched.inputs[end[0]][end[1]])[0]

print(f"patch: {len(substitutions)} base nets redriven, {len(rewires)} pins moved")


# ---------------------------------------------------------------------------
# Edit
# ---------------------------------------------------------------------------

# Every change to the database is also written as a command of the routing
# session, which replays it after starting the incremental global route.
script = []
added_cells = []
touched_nets = set()
disconnected = set()
serial = [0]


def quoted(name):
    if "{" in name or "}" in name:
        fail(f"name {name} cannot be quoted")
    return "{" + name + "}"


def fresh(prefix):
    while True:
        serial[0] += 1
        name = f"eco_{prefix}_{serial[0]}"
        if block.findInst(name) is None and block.findNet(name) is None:
            return name


def create_net():
    name = fresh("net")
    net = odb.dbNet_create(block, name)
    script.append(f"eco_net {quoted(name)}")
    return net


def create_cell(master_name, name=None):
    master = base_db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    name = name or fresh("cell")
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"cannot create {name}")
    script.append(f"eco_cell {master_name} {quoted(name)}")
    added_cells.append(inst)
    return inst


def connect(inst, pin, net):
    term = inst.findITerm(pin)
    if term is None:
        fail(f"{inst.getName()} has no pin {pin}")
    if term.getNet() is not None:
        touched_nets.add(term.getNet().getName())
        term.disconnect()
    term.connect(net)
    touched_nets.add(net.getName())
    script.append(f"eco_connect {quoted(inst.getName())} {pin} {quoted(net.getName())}")


def disconnect(inst, pin):
    term = inst.findITerm(pin)
    if term.getIoType() == "OUTPUT":
        disconnected.add(inst.getName())
    if term.getNet() is not None:
        touched_nets.add(term.getNet().getName())
    term.disconnect()
    script.append(f"eco_disconnect {quoted(inst.getName())} {pin}")


# Base nets by the literal that they carry once the edit is made
nets = {net: after.net(patched_net) for net, patched_net in substitutions.items()}
pins = {sink: after.net(patched_net) for sink, patched_net in rewires.items()}
edited = Literals(base, nets, pins)
carriers = defaultdict(list)
for net in base.drivers:
    carriers[edited.net(net)].append(net)


def repeated_from(net):
    """Nets reached from a net through buffers and inverters only."""
    found, stack = set(), [net]
    while stack:
        current = stack.pop()
        if current in found:
            continue
        found.add(current)
        for inst, pin in base.sinks.get(current, []):
            if inst and base.gate(inst) and is_repeater(base.masters[inst]):
                stack += [other for other in base.outputs[inst].values() if other]
    return found


new_registers = {}
tie_nets = {}
copies = []


def carrier(literal, avoid):
    for name in carriers.get(literal, []):
        if name not in avoid:
            return block.findNet(name)
    return None


def build(patched_net, avoid=frozenset()):
    """A net that carries the patched net's logic after the edit."""
    literal = after.net(patched_net)
    if literal in (0, 1):
        if literal not in tie_nets:
            master, pin = TIE_CELLS[literal]
            tie = create_cell(master)
            tie_nets[literal] = create_net()
            connect(tie, pin, tie_nets[literal])
        return tie_nets[literal]
    net = carrier(literal, avoid)
    if net is not None:
        return net
    opposite = carrier(literal ^ 1, avoid)
    if opposite is not None:
        inverter = create_cell(INVERTER)
        connect(inverter, "A", opposite)
        net = create_net()
        connect(inverter, "Y", net)
        carriers[literal].insert(0, net.getName())
        return net
    patched_root, driver = root(patched, patched_net)
    if driver is None or not patched.gate(driver[0]):
        fail(f"{patched_net} is driven by {driver}, which the base lacks")
    net = create_net()
    copy(driver, net, avoid)
    carriers[literal].insert(0, net.getName())
    return net


def copy(driver, net, avoid):
    inst, pin = driver
    if len(patched.outputs[inst]) != 1:
        fail(f"{inst} has several outputs and cannot be copied")
    inputs = {name: build(other, avoid) for name, other in patched.inputs[inst].items()}
    cell = create_cell(patched.masters[inst])
    copies.append((cell.getName(), inst))
    for name, other in inputs.items():
        connect(cell, name, other)
    connect(cell, pin, net)
    return cell


# New registers first, so that cones may read them
for name in added_registers:
    match = SCAN_TWIN.match(patched.masters[name])
    flop = create_cell(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", name)
    output = create_net()
    connect(flop, "QN", output)
    carriers[after.net(patched.outputs[name]["QN"])].insert(0, output.getName())
    new_registers[name] = flop

# Redriven nets
for base_net, patched_net in sorted(substitutions.items()):
    net = block.findNet(base_net)
    old_inst, old_pin = base.drivers[base_net]
    disconnect(block.findInst(old_inst), old_pin)

    # The old driver keeps its logic on a net of its own, so that new logic
    # that reads it (a term after a compare, for example) does not copy it.
    # It is swept with the dead gates when nothing reads that net.
    if base.gate(old_inst):
        kept = create_net()
        connect(block.findInst(old_inst), old_pin, kept)
        carriers[edited.output(old_inst, old_pin)].insert(0, kept.getName())
    avoid = repeated_from(base_net)
    literal = after.net(patched_net)
    reused = carrier(literal, avoid)
    inverted = carrier(literal ^ 1, avoid)
    if reused is not None or inverted is not None:
        repeater = create_cell(BUFFER if reused is not None else INVERTER)
        connect(repeater, "A", reused if reused is not None else inverted)
        connect(repeater, "Y", net)
    else:
        copy(root(patched, patched_net)[1], net, avoid)

# Moved pins
for (inst, pin), patched_net in sorted(rewires.items()):
    avoid = set()
    if inst and is_repeater(base.masters[inst]):
        avoid = set().union(*(repeated_from(other) for other in base.outputs[inst].values() if other))
    net = build(patched_net, frozenset(avoid))
    if inst == "":
        fail(f"output port {pin} would need its net replaced")
    connect(block.findInst(inst), pin, net)

# Inputs of the new registers, clocks and scan aside
for name, flop in new_registers.items():
    for pin, patched_net in patched.inputs[name].items():
        if pin != "CLK":
            connect(flop, pin, build(patched_net))

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def neighbours(inst, outputs):
    points = []
    for term in inst.getITerms():
        net = term.getNet()
        if (term.getIoType() == "OUTPUT") != outputs or net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            if (other.getIoType() == "OUTPUT") == outputs:
                continue
            neighbour = other.getInst()
            if neighbour.getName() in targets:
                points.append(targets[neighbour.getName()])
            elif neighbour.getName() not in added_names and neighbour.getPlacementStatus() != "NONE":
                points.append(centre(neighbour))
    return points


# Each new cell at the mean of its loads, outputs first
targets = {}
added_names = {inst.getName() for inst in added_cells}
pending = list(reversed(added_cells))
while pending:
    left = []
    for inst in pending:
        points = neighbours(inst, True) or neighbours(inst, False)
        if points:
            targets[inst.getName()] = (sum(x for x, _ in points) / len(points),
                                       sum(y for _, y in points) / len(points))
        else:
            left.append(inst)
    if len(left) == len(pending):
        fail(f"{left[0].getName()} has no placed neighbour")
    pending = left

# ---------------------------------------------------------------------------
# Clock leaves and scan chains
# ---------------------------------------------------------------------------

def scan_input(net):
    """The scan input fed by a net, through buffers."""
    for term in net.getITerms():
        if term.getIoType() != "OUTPUT" and term.getMTerm().getName() == "SI":
            return term
    for term in net.getITerms():
        inst = term.getInst()
        if term.getIoType() != "OUTPUT" and inst.getMaster().getName().startswith("BUF"):
            found = scan_input(inst.findITerm("Y").getNet())
            if found is not None:
                return found
    return None


with open(BASE_CHAINS) as report:
    chain_lines = report.read().splitlines()
chains = {}
for line in chain_lines:
    fields = line.split()
    if fields and fields[0] == "chain":
        chains[int(fields[1])] = {"domain": fields[2], "flops": int(fields[3]), "wire": float(fields[4]),
                                  "first": fields[5], "last": fields[7], "members": []}
if not chains:
    fail(f"no chains in {BASE_CHAINS}")
place_in_chain = {}
for index, chain in chains.items():
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        fail(f"no net on scan_in[{index}]")
    net = port.getNet()
    while (term := scan_input(net)) is not None:
        inst = term.getInst()
        if inst.getName() in place_in_chain:
            fail(f"chain {index} runs through {inst.getName()} twice")
        place_in_chain[inst.getName()] = (index, len(chain["members"]))
        chain["members"].append(inst)
        net = inst.findITerm("QN").getNet()
    if len(chain["members"]) != chain["flops"]:
        fail(f"chain {index} holds {len(chain['members'])} flops, its report {chain['flops']}")

leaves = defaultdict(list)
for inst in block.getInsts():
    term = inst.findITerm("SI")
    if term is None or inst in new_registers.values() or inst.getName() not in place_in_chain:
        continue
    clock = inst.findITerm("CLK").getNet()
    leaves[clock.getName()].append(inst)

chain_inserts = []
for name, flop in new_registers.items():
    literal = after.net(patched.inputs[name]["CLK"])
    x, y = targets[name]
    best, best_distance = None, math.inf
    for leaf, members in leaves.items():
        if before.net(leaf) != literal:
            continue
        for member in members:
            mx, my = centre(member)
            distance = abs(mx - x) + abs(my - y)
            if distance < best_distance:
                best, best_distance = member, distance
    if best is None:
        fail(f"no clock leaf of the base carries the clock of {name}")
    leaf = best.findITerm("CLK").getNet()
    connect(flop, "CLK", leaf)
    connect(flop, "SE", best.findITerm("SE").getNet())

    # The new flop goes into the chain just ahead of its leaf neighbour
    index, position = place_in_chain[best.getName()]
    feed = best.findITerm("SI").getNet()
    disconnect(best, "SI")
    connect(flop, "SI", feed)
    connect(best, "SI", flop.findITerm("QN").getNet())
    chain = chains[index]
    fx, fy = targets[name]
    bx, by = centre(best)
    detour = abs(fx - bx) + abs(fy - by)
    if position:
        px, py = centre(chain["members"][position - 1])
        detour += abs(px - fx) + abs(py - fy) - abs(px - bx) - abs(py - by)
    chain["wire"] += detour / block.getDbUnitsPerMicron()
    chain["members"].insert(position, flop)
    for other, (number, place) in list(place_in_chain.items()):
        if number == index and place >= position:
            place_in_chain[other] = (number, place + 1)
    place_in_chain[name] = (index, position)
    dbu = block.getDbUnitsPerMicron()
    chain_inserts.append(f"{name} on chain {index} ahead of {best.getName()}, clock leaf {leaf.getName()} "
                         f"{best_distance / dbu:.1f} um away")

for inst in added_cells:
    x, y = targets[inst.getName()]
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    inst.setLocation(int(x - width / 2), int(y - height / 2))
    inst.setPlacementStatus("PLACED")
    location = inst.getLocation()
    script.append(f"eco_place {quoted(inst.getName())} {location[0]} {location[1]}")

# ---------------------------------------------------------------------------
# Dead cells
# ---------------------------------------------------------------------------

# Old gates that drive nothing, back along their inputs
def loads(net):
    return sum(1 for term in net.getITerms() if term.getIoType() != "OUTPUT") + len(net.getBTerms())


removed_cells = []


def dead(inst):
    if not is_gate(inst.getMaster().getName()) or inst.getName() in added_names:
        return False
    return not any(term.getNet() is not None and loads(term.getNet())
                   for term in inst.getITerms() if term.getIoType() == "OUTPUT")


candidates = [("cell", name) for name in sorted(disconnected)] + [("net", name) for name in sorted(touched_nets)]
while candidates:
    kind, name = candidates.pop()
    if kind == "net":
        net = block.findNet(name)
        if net is None or loads(net):
            continue
        candidates += [("cell", term.getInst().getName()) for term in net.getITerms() if term.getIoType() == "OUTPUT"]
        if not net.getITerms() and not net.getBTerms():
            touched_nets.discard(name)
            script.append(f"eco_remove_net {quoted(name)}")
            odb.dbNet_destroy(net)
        continue
    inst = block.findInst(name)
    if inst is None or not dead(inst):
        continue
    nets = [term.getNet().getName() for term in inst.getITerms()
            if term.getNet() is not None and term.getSigType() not in ("POWER", "GROUND")]
    removed_cells.append((name, inst.getMaster().getName()))
    script.append(f"eco_remove {quoted(name)}")
    odb.dbInst_destroy(inst)
    touched_nets.update(nets)
    candidates += [("net", net) for net in nets]

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# The edited base must equal the patched netlist at every endpoint
result = Design(block)
final = Literals(result)
wrong = [end for end in endpoints(patched) if final.endpoint(end) != after.endpoint(end)]
if wrong:
    fail(f"{len(wrong)} endpoints differ from the patched netlist after the edit, first {wrong[0]}")
loose = [f"{inst.getName()}/{term.getMTerm().getName()}" for inst in added_cells
         for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND") and term.getNet() is None]
if loose:
    fail(f"{len(loose)} pins of new cells are unconnected, first {loose[0]}")
print(f"patch: {len(added_cells)} cells added, {len(removed_cells)} removed, every endpoint matches")

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

os.makedirs(REPORTS, exist_ok=True)
dbu = block.getDbUnitsPerMicron()

with open(os.path.join(REPORTS, "scan_chains.rpt"), "w") as report:
    report.write(chain_lines[0] + "\n")
    for index in sorted(chains):
        chain = chains[index]
        first, last = chain["members"][0].getName(), chain["members"][-1].getName()
        if first in new_registers:
            chain["first"] = first
        if last in new_registers:
            chain["last"] = last
        report.write(f"chain {index:<6} {chain['domain']:<7} {len(chain['members']):>6} {chain['wire']:>9.0f}  "
                     f"{chain['first']} / {chain['last']}\n")
    for line in chain_lines[1:]:
        if not line.startswith("chain "):
            report.write(line + "\n")

with open(os.path.join(REPORTS, "eco_patch.rpt"), "w") as report:
    report.write(f"endpoints compared   {len(ends)}\n")
    report.write(f"endpoints changed    {len(changed)}\n")
    report.write(f"registers added      {len(added_registers)}\n")
    report.write(f"base nets redriven   {len(substitutions)}\n")
    report.write(f"pins moved           {len(rewires)}\n")
    report.write(f"cells added          {len(added_cells)}\n")
    report.write(f"cells removed        {len(removed_cells)}\n")
    report.write(f"nets touched         {len(touched_nets)}\n\n")
    for master, count in sorted(Counter(inst.getMaster().getName() for inst in added_cells).items()):
        report.write(f"added    {master:<28} {count}\n")
    for master, count in sorted(Counter(master for _, master in removed_cells).items()):
        report.write(f"removed  {master:<28} {count}\n")
    report.write("\n")
    changed_registers = sorted({inst for inst, _ in changed if inst})
    for name in changed_registers:
        report.write(f"changed register  {name}\n")
    for name in added_registers:
        report.write(f"new register      {name}\n")
    for line in chain_inserts:
        report.write(f"scan              {line}\n")
    for base_net, patched_net in sorted(substitutions.items()):
        report.write(f"redriven          {base_net} from {patched_net}\n")
    for (inst, pin), patched_net in sorted(rewires.items()):
        report.write(f"moved             {inst}/{pin} to {patched_net}\n")
    for name, master in removed_cells:
        report.write(f"removed cell      {name}\n")
    for name, source in copies:
        report.write(f"copied            {source} as {name}\n")

with open(os.path.join(BUILD, "patch.tcl"), "w") as output:
    output.write("# Written by flow/eco/patch.py\n")
    output.write("\n".join(script) + "\n")
    output.write(f"set eco_touched_nets [list {' '.join(quoted(name) for name in sorted(touched_nets))}]\n")
    output.write(f"set eco_removed_cells [list {' '.join(quoted(name) for name, _ in removed_cells)}]\n")

print(f"patch: {len(script)} edits written to {os.path.join(BUILD, 'patch.tcl')}")

if len(added_cells) > CELL_LIMIT:
    fail(f"{len(added_cells)} cells added, more than the {CELL_LIMIT} allowed")
