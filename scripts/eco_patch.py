#!/usr/bin/env python3
"""Find the functional patch between a placed netlist and a resynthesized one, and write it as ECO steps.

Registers are matched by name. Both netlists are simulated on the same random values at every register
output, input port and macro output, so that a net of the new netlist that has the signature of a net
of the placed one can be offered for it. A register whose next state differs, a new register and a named
clock gate whose enable differs get the fan-in cone of the new netlist, copied down to nets that the
placed netlist already has. An offered net is taken only once a SAT proof shows it equal to the new
net over the cut values that both cones share; a refused one is copied instead. A changed register whose
new data is proved to be its placed data ORed or ANDed with one net of the new netlist keeps its placed
cone and takes one gate in front of D. Gates of the placed netlist that then drive nothing are removed.
"""

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import Netlist, is_flop  # noqa: E402

# ROUNDS
# Each round draws every cut value with its own probability of a one, so that wide ANDs and ORs
# toggle in some round. The directed rounds hold the cut values that the patch's own changes decode
# (the ring address and the counter events), because a change that shows only at one address in 256
# hides from random values. An address field marked "count" takes every value in turn. The last round
# holds the demand sequencer in its apply state with no victim in any die queue, so that refused
# demands, which need every entry of a die in use, come up often enough to tell accepted from answered.
ROUND_PATTERNS = 1024
ROUNDS = [
    {"ones": 0.5},
    {"ones": 0.5},
    {"ones": 0.1},
    {"ones": 0.9},
    {"ones": 0.03},
    {"ones": 0.97},
    {"ones": 0.5, "ports": {"ring_in_valid": 1, "ring_in_data[47]": 0, "ring_in_data[46]": 0,
                            "ring_in_data[43:40]": 0x1, "ring_in_data[39:32]": 0x1D}},
    {"ones": 0.5, "ports": {"ring_in_valid": 1, "ring_in_data[47]": 0, "ring_in_data[46]": 0,
                            "ring_in_data[43:40]": 0x1, "ring_in_data[39:32]": "count"}},
    {"ones": 0.5, "ports": {"ring_in_valid": 1, "ring_in_data[47]": 0, "ring_in_data[46]": 1,
                            "ring_in_data[43:40]": 0x1, "ring_in_data[39:32]": "count"}},
    {"ones": 0.5, "registers": {r"^u_regs\.events\[(1?[0-9])\]": 0}},
    {"ones": 0.5, "registers": {r"\.victim_onehot\[": 0, r"^u_sched\.u_demand_enq\.state\[1\]": 1,
                                r"^u_sched\.u_demand_enq\.state\[0\]": 0, r"^u_data\.u_pending\.demand_enq_valid\$": 1,
                                r"^u_sched\.u_hint_intake\.h2_valid\$": 0}},
]
PATTERNS = ROUND_PATTERNS * len(ROUNDS)
MASK = (1 << PATTERNS) - 1

# A signature this close to all zeros or all ones can be shared by different functions, so such a net
# is never taken from the placed netlist: its driver is copied instead.
MIN_ONES = 24

# Passes of copy and proof before the patch is given up.
MAX_PASSES = 12

# Named clock gates are instantiated in the RTL and keep their names; gates that synthesis infers are
# numbered afresh by every run.
STABLE_GATE = re.compile(r"\.u_icg$")

INVERTER = "INVx1_ASAP7_75t_R"
AND_CELL = "AND2x2_ASAP7_75t_R"
OR_CELL = "OR2x2_ASAP7_75t_R"
HOLD_MUX_CELL = "AO22x1_ASAP7_75t_R"

# The new event bit reaches the block gate's enable register only in states where the demand
# sequencer is busy anyway, so no cut value shows the change there. That register is patched all the
# same, because the equivalence check compares next states from free register values.
FORCED_CHANGES = [r"^block_enable\$"]

# A changed register is offered this many candidate nets for a one-gate patch.
GATE_CANDIDATES = 8

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")


# CELL FUNCTIONS
def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions


def compile_function(expression):
    if "^" in expression:
        raise ValueError(f"exclusive or in a cell function is not handled: {expression}")
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "MASK", python)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)) - {"MASK"})
    return names, eval(f"lambda {', '.join(names + ['MASK'])}: ({python}) & MASK") if names else \
        eval(f"lambda MASK: ({python}) & MASK")


def port_bits(assignments):
    bits = {}
    for name, value in assignments.items():
        field = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
        if field:
            base, high, low = field.group(1), int(field.group(2)), int(field.group(3))
            for bit in range(low, high + 1):
                bits[f"{base}[{bit}]"] = f"count:{bit - low}" if value == "count" else (value >> (bit - low)) & 1
        else:
            bits[name] = value
    return bits


DIRECTED_PORTS = [port_bits(round_.get("ports", {})) for round_ in ROUNDS]


def seeded(label):
    """The cut value of one register output, port or macro output over every round."""
    generator = random.Random(hashlib.sha256(label.encode()).digest())
    kind, _, rest = label.partition(":")
    name = rest.rsplit(":", 1)[0] if kind == "register" else rest
    value = 0
    for index, round_ in enumerate(ROUNDS):
        fixed = None
        if kind == "port" and name in DIRECTED_PORTS[index]:
            fixed = DIRECTED_PORTS[index][name]
        if kind == "register":
            for pattern, state in round_.get("registers", {}).items():
                if re.search(pattern, name):
                    fixed = state ^ 1 if label.endswith(":QN") else state
        if isinstance(fixed, str):
            position = int(fixed.split(":")[1])
            bits = sum(1 << pattern for pattern in range(ROUND_PATTERNS) if (pattern >> position) & 1)
        elif fixed is not None:
            bits = (1 << ROUND_PATTERNS) - 1 if fixed else 0
        elif round_["ones"] == 0.5:
            bits = generator.getrandbits(ROUND_PATTERNS)
        else:
            bits = 0
            for position in range(ROUND_PATTERNS):
                if generator.random() < round_["ones"]:
                    bits |= 1 << position
        value |= bits << (index * ROUND_PATTERNS)
    return value


# SIMULATION
class Simulation:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.values = {}
        self.supports = {}
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right

    def cut_label(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return f"port:{net}"
        instance, pin = driver
        master = self.netlist.instances[instance][0]
        if master.startswith(SEQUENTIAL):
            return f"register:{instance}:{pin}"
        if master not in self.functions or pin not in self.functions[master]:
            return f"box:{instance}:{pin}"
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = self.netlist.drivers.get(current)
            label = self.cut_label(current)
            if label is not None:
                self.values[current] = 0 if current == "scan_en" else seeded(label)
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.netlist.instances[instance]
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[master][pin])
            names, function = self.compiled[key]
            missing = [pins[name][0] for name in names if pins.get(name) and pins[name][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.values[pins[name][0]] if pins.get(name) else 0 for name in names]
            self.values[current] = function(*arguments, MASK)
            stack.pop()
        return self.values[net]

    def support(self, net):
        """The cut values that a net's cone reaches, as a frozen set of labels."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
                self.supports[current] = frozenset()
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source in self.supports:
                    self.supports[current] = self.supports[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            label = self.cut_label(current)
            if label is not None:
                self.supports[current] = frozenset([label]) if current != "scan_en" else frozenset()
                stack.pop()
                continue
            instance, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[instance]
            inputs = [nets[0] for input_pin, nets in pins.items() if input_pin not in self.functions[master] and nets]
            missing = [input_net for input_net in inputs if input_net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*[self.supports[input_net] for input_net in inputs])
            stack.pop()
        return self.supports[net]

    def clock_enables(self, instance):
        """AND of the enables of the clock gates between a register's clock pin and its clock port."""
        enable = MASK
        gates = []
        net = self.netlist.net(instance, "CLK")
        while net is not None and net in self.netlist.drivers:
            driver, _ = self.netlist.drivers[net]
            master, pins = self.netlist.instances[driver]
            if master.startswith("ICG"):
                enable &= self.value(pins["ENA"][0])
                gates.append(driver)
                net = pins["CLK"][0]
            elif master.startswith(("BUF", "INV", "HB", "CKINV")):
                net = pins["A"][0]
            else:
                break
        return enable, gates, net


def next_state(simulation, instance):
    """The register's QN after one clock, as a function of the cut values."""
    enable, gates, root = simulation.clock_enables(instance)
    data = simulation.value(simulation.netlist.net(instance, "D"))
    state = simulation.value(simulation.netlist.net(instance, "QN"))
    return ((enable & ~data) | (~enable & state)) & MASK, gates, root


def cone_nets(simulation, net):
    """The nets of a cone above its cut values, the net itself included."""
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        while current in simulation.alias:
            current = simulation.alias[current]
        if current in found or current not in simulation.netlist.drivers or simulation.cut_label(current):
            continue
        found.add(current)
        instance, _ = simulation.netlist.drivers[current]
        master, pins = simulation.netlist.instances[instance]
        stack.extend(nets[0] for input_pin, nets in pins.items() if input_pin not in simulation.functions[master] and nets)
    return found


def fits_gate(operation, new_value, placed_value, term_value):
    """Whether the signatures allow new = placed OR term (or AND term)."""
    if operation == "or":
        return not (placed_value & ~new_value & MASK or term_value & ~new_value & MASK
                    or new_value & ~placed_value & ~term_value & MASK)
    return not (new_value & ~placed_value & MASK or new_value & ~term_value & MASK
                or placed_value & ~new_value & term_value & MASK)


def registers(netlist):
    return {name for name, (master, _) in netlist.instances.items() if is_flop(master)}


# PROOF
# A placed net that the signatures offer for a new one is taken only once a SAT proof shows the two
# equal, or complementary, for every value of the cut points that their cones share; scan enable is
# held low as in the signatures. All offered pairs of one pass go into one file of miter outputs, and
# the prover answers each output alone. Only an output proved unsatisfiable counts: a pair that is
# satisfiable, undecided or unanswered is refused, and the next pass copies the new net's driver.
PROVER = "yosys-abc"
PROVER_CONFLICTS = 200000
PROVER_TIMEOUT = 3600


def truth_rows(function, count):
    """The on-set of a cell function of count inputs, as rows of a cover."""
    width = 1 << count
    mask = (1 << width) - 1
    patterns = [sum(1 << minterm for minterm in range(width) if (minterm >> index) & 1) for index in range(count)]
    names, compiled = function
    value = compiled(*patterns, mask) if names else compiled(mask)
    return ["".join("1" if (minterm >> index) & 1 else "0" for index in range(count))
            for minterm in range(width) if (value >> minterm) & 1]


class Miter:
    def __init__(self, simulations):
        self.simulations = simulations
        self.lines = []
        self.signals = [{} for _ in simulations]
        self.inputs = {}
        self.outputs = []
        self.rows = {}

    def input(self, label):
        if label not in self.inputs:
            self.inputs[label] = f"c{len(self.inputs)}"
        return self.inputs[label]

    def signal(self, side, net):
        """The miter's signal for a net of one netlist, defined down to the cut points."""
        simulation = self.simulations[side]
        signals = self.signals[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in signals:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0") or current == "scan_en":
                signals[current] = "k0"
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                signals[current] = "k1"
                stack.pop()
                continue
            if current in simulation.alias:
                source = simulation.alias[current]
                if source not in signals:
                    stack.append(source)
                    continue
                signals[current] = signals[source]
                stack.pop()
                continue
            label = simulation.cut_label(current)
            if label is not None:
                signals[current] = self.input(label)
                stack.pop()
                continue
            instance, pin = simulation.netlist.drivers[current]
            master, pins = simulation.netlist.instances[instance]
            key = (master, pin)
            if key not in simulation.compiled:
                simulation.compiled[key] = compile_function(simulation.functions[master][pin])
            names = simulation.compiled[key][0]
            inputs = [pins[name][0] if pins.get(name) else "1'b0" for name in names]
            missing = [input_net for input_net in inputs if input_net not in signals]
            if missing:
                stack.extend(missing)
                continue
            if key not in self.rows:
                self.rows[key] = truth_rows(simulation.compiled[key], len(names))
            output = f"s{side}_{len(signals)}"
            self.lines.append(".names " + " ".join([signals[input_net] for input_net in inputs] + [output]))
            self.lines.extend(f"{row} 1" if row else "1" for row in self.rows[key])
            signals[current] = output
            stack.pop()
        return signals[net]

    def add(self, new_net, placed_net, inverted):
        """One output that is 1 where the new net differs from the placed net (or its complement)."""
        new_signal = self.signal(0, new_net)
        placed_signal = self.signal(1, placed_net)
        output = f"o{len(self.outputs)}"
        self.lines.append(f".names {new_signal} {placed_signal} {output}")
        self.lines.extend(["11 1", "00 1"] if inverted else ["10 1", "01 1"])
        self.outputs.append(output)

    def add_gate(self, new_net, placed_net, term_net, operation):
        """One output that is 1 where the new net differs from the placed net ORed or ANDed with a new net."""
        new_signal = self.signal(0, new_net)
        placed_signal = self.signal(1, placed_net)
        term_signal = self.signal(0, term_net)
        joined = f"j{len(self.outputs)}"
        self.lines.append(f".names {placed_signal} {term_signal} {joined}")
        self.lines.extend(["1- 1", "-1 1"] if operation == "or" else ["11 1"])
        output = f"o{len(self.outputs)}"
        self.lines.append(f".names {new_signal} {joined} {output}")
        self.lines.extend(["10 1", "01 1"])
        self.outputs.append(output)

    def prove(self, folder):
        """Proves every output constant 0; returns one of proved, differs or undecided for each."""
        if not self.outputs:
            return []
        folder = os.path.abspath(folder)
        os.makedirs(folder, exist_ok=True)
        model = os.path.join(folder, "miter.blif")
        with open(model, "w") as output:
            output.write(".model miter\n")
            output.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            output.write(".outputs " + " ".join(self.outputs) + "\n")
            output.write(".names k0\n.names k1\n1\n")
            output.write("\n".join(self.lines) + "\n.end\n")
        commands = [f"read_blif {model}", "strash", "&get"]
        for index in range(len(self.outputs)):
            commands += ["&put", f"cone -O {index}", f"iprove -C {PROVER_CONFLICTS}"]
        script = os.path.join(folder, "miter.abc")
        with open(script, "w") as output:
            output.write("\n".join(commands) + "\n")
        result = subprocess.run([PROVER, "-F", script], capture_output=True, text=True, timeout=PROVER_TIMEOUT,
                                cwd=folder, env=dict(os.environ, TMPDIR="/tmp"))
        with open(os.path.join(folder, "miter.log"), "w") as output:
            output.write(result.stdout + result.stderr)
        answers = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", result.stdout, re.M)
        if result.returncode != 0 or len(answers) != len(self.outputs):
            raise RuntimeError(f"the prover gave {len(answers)} answers for {len(self.outputs)} outputs "
                               f"(exit {result.returncode}); see {folder}/miter.log")
        return [{"UNSATISFIABLE": "proved", "SATISFIABLE": "differs"}.get(answer, "undecided") for answer in answers]


# PATCH
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="netlist written from the start database")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--steps", required=True, help="ECO steps for the database script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--proof", help="folder for the proofs of taken nets (default: proof beside the steps)")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    placed = Netlist(args.placed)
    new = Netlist(args.new)
    placed_sim = Simulation(placed, functions)
    new_sim = Simulation(new, functions)

    # CHANGED REGISTERS
    placed_registers = registers(placed)
    new_registers = registers(new)
    added = sorted(new_registers - placed_registers)
    dropped = sorted(placed_registers - new_registers)
    changed = []
    gate_mismatch = []
    for name in sorted(new_registers & placed_registers):
        new_next, new_gates, new_root = next_state(new_sim, name)
        placed_next, placed_gates, placed_root = next_state(placed_sim, name)
        if new_next != placed_next or any(re.search(pattern, name) for pattern in FORCED_CHANGES):
            changed.append(name)
            new_enable = new_sim.clock_enables(name)[0]
            placed_enable = placed_sim.clock_enables(name)[0]
            if new_enable != placed_enable:
                gate_mismatch.append(name)

    gates_changed = []
    for name, (master, pins) in new.instances.items():
        if master.startswith("ICG") and STABLE_GATE.search(name) and name in placed.instances:
            if new_sim.value(pins["ENA"][0]) != placed_sim.value(placed.net(name, "ENA")):
                gates_changed.append(name)

    if dropped or gate_mismatch:
        print(f"registers only in the placed netlist: {dropped}")
        print(f"changed registers whose clock gating differs: {gate_mismatch}")
        return 1

    # NETS OF THE PLACED NETLIST BY SIGNATURE
    known = {}
    for net in sorted(set(placed.drivers) | set(placed.loads)):
        if net.startswith("clknet") or net in placed.ports and placed.ports[net][0] == "output":
            continue
        signature = placed_sim.value(net)
        ones = bin(signature).count("1")
        if MIN_ONES <= ones <= PATTERNS - MIN_ONES:
            known.setdefault(signature, []).append(net)

    # ONE GATE IN FRONT OF A CHANGED REGISTER
    # A register whose new data is its placed data ORed or ANDed with one net of the new netlist keeps
    # the placed cone, with the timing that layout gave it, and takes one gate in front of D. A candidate
    # reads only cut values of the new data's cone and fits every signature. The data nets of new
    # registers come first, because their cones are copied anyway, then the nets of the new cone with
    # the fewest gates that copying would add. Each register's candidates are proved, and the first
    # proved one is used; a register without one takes its whole new cone.
    proof_folder = args.proof or os.path.join(os.path.dirname(os.path.abspath(args.steps)), "proof")

    def copy_cost(net):
        return sum(1 for member in cone_nets(new_sim, net)
                   if new_sim.value(member) not in known and (~new_sim.value(member) & MASK) not in known)

    added_data = [new.net(name, "D") for name in added]
    gate_miter = Miter([new_sim, placed_sim])
    offers = []
    for name in changed:
        new_data = new.net(name, "D")
        placed_data = placed.net(name, "D")
        new_value = new_sim.value(new_data)
        placed_value = placed_sim.value(placed_data)
        support = new_sim.support(new_data)
        fitting = []
        for term in added_data + sorted(cone_nets(new_sim, new_data) - {new_data} - set(added_data)):
            if not new_sim.support(term) <= support:
                continue
            for operation in ("or", "and"):
                if fits_gate(operation, new_value, placed_value, new_sim.value(term)):
                    fitting.append((term not in added_data, copy_cost(term), term, operation))
        for _, _, term, operation in sorted(fitting)[:GATE_CANDIDATES]:
            gate_miter.add_gate(new_data, placed_data, term, operation)
            offers.append((name, term, operation))
    gate_patch = {}
    for (name, term, operation), answer in zip(offers, gate_miter.prove(os.path.join(proof_folder, "gates"))):
        if answer == "proved" and name not in gate_patch:
            gate_patch[name] = (term, operation)
    print(f"one-gate patches: {len(gate_patch)} of {len(changed)} changed registers, {len(offers)} candidates tried")
    for name, (term, operation) in sorted(gate_patch.items()):
        print(f"  {name}: placed data {operation.upper()} {term}")

    # PATCH PASSES
    # A pass copies the cones with the placed nets that signatures offer, less those refused so far.
    # The pairs that it took are then proved; a pass that took only proved pairs is the patch.
    def build(refused):
        # A placed net stands for a new one only if both also reach the same cut values. Two functions
        # that differ on a few input values can share every signature, and most such pairs read
        # different inputs.
        def placed_match(signature, net):
            support = new_sim.support(net)
            for candidate in known.get(signature, [])[:8]:
                if candidate not in refused[net] and placed_sim.support(candidate) == support:
                    return candidate
            return None

        taken = []

        # CONE COPY
        # A new cell reads an input port at the output of the port's buffer, as every placed cell does.
        placed_ports = set(placed.port_bits("input")) | set(placed.port_bits("output"))
        port_buffer = {}
        for port in placed.port_bits("input"):
            port_loads = placed.loads.get(port, [])
            if len(port_loads) == 1 and placed.instances[port_loads[0][0]][0].startswith("BUF"):
                port_buffer[port] = placed.net(port_loads[0][0], "Y")
        steps = []
        copied = {}
        new_nets = []
        cells = Counter()
        origins = Counter()

        def new_net():
            name = f"eco_net_{len(new_nets)}"
            new_nets.append(name)
            steps.append(f"net {name}")
            return name

        register_output = {}
        for name in added:
            register_output[name] = new_net()

        def copy(net):
            if net in copied:
                return copied[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in copied:
                    stack.pop()
                    continue
                if current in new_sim.alias:
                    source = new_sim.alias[current]
                    if source not in copied:
                        stack.append(source)
                        continue
                    copied[current] = copied[source]
                    stack.pop()
                    continue
                driver = new.drivers.get(current)
                if driver is None:
                    if current in placed_ports or current in placed.drivers:
                        copied[current] = port_buffer.get(current, current)
                        stack.pop()
                        continue
                    raise ValueError(f"net {current} has no driver in the new netlist and is not a port")
                instance, pin = driver
                master, pins = new.instances[instance]
                if master.startswith(SEQUENTIAL) or new_sim.cut_label(current):
                    if instance in register_output:
                        copied[current] = register_output[instance]
                    elif instance in placed.instances:
                        copied[current] = placed.net(instance, pin)
                    else:
                        raise ValueError(f"cone reaches {instance}, which the placed netlist lacks")
                    stack.pop()
                    continue
                signature = new_sim.value(current)
                match = placed_match(signature, current)
                if match is not None:
                    taken.append((current, match, False))
                    copied[current] = match
                    stack.pop()
                    continue

                # The complement of a placed net costs one inverter, never more than copying the driver.
                complement = placed_match(~signature & MASK, current)
                if complement is not None:
                    taken.append((current, complement, True))
                    output = new_net()
                    cell = f"eco_cell_{sum(cells.values())}"
                    cells[INVERTER] += 1
                    origins["inverted"] += 1
                    steps.append(f"cell {cell} {INVERTER}")
                    steps.append(f"connect {cell} A {complement}")
                    steps.append(f"connect {cell} Y {output}")
                    copied[current] = output
                    stack.pop()
                    continue
                inputs = [nets[0] for input_pin, nets in pins.items() if input_pin not in functions[master] and nets]
                missing = [input_net for input_net in inputs if input_net not in copied]
                if missing:
                    stack.extend(missing)
                    continue
                output = new_net()
                cell = f"eco_cell_{sum(cells.values())}"
                cells[master] += 1
                origins[re.sub(r"\.[^.]*$", "", instance) if "." in instance else "top"] += 1
                steps.append(f"cell {cell} {master}")
                for input_pin, nets in pins.items():
                    if not nets:
                        continue
                    if input_pin in functions[master]:
                        if input_pin == pin:
                            steps.append(f"connect {cell} {input_pin} {output}")
                        continue
                    steps.append(f"connect {cell} {input_pin} {copied[nets[0]]}")
                copied[current] = output
                stack.pop()
            return copied[net]

        def add_cell(master, inputs, origin):
            output = new_net()
            cell = f"eco_cell_{sum(cells.values())}"
            cells[master] += 1
            origins[origin] += 1
            steps.append(f"cell {cell} {master}")
            for input_pin, input_net in inputs.items():
                steps.append(f"connect {cell} {input_pin} {input_net}")
            steps.append(f"connect {cell} Y {output}")
            return output

        # New registers: data cone, then the clock, which the database script joins to the tree. A
        # register that synthesis put behind a clock gate of its own is clocked by the nearest
        # instantiated gate instead and holds its value through a multiplexer on D, because the tree
        # is not rebuilt for a new gate. The QN output holds the inverted state.
        for name in added:
            master, pins = new.instances[name]
            data = copy(pins["D"][0])
            _, gates, root = new_sim.clock_enables(name)
            stable = [gate for gate in gates if STABLE_GATE.search(gate)]
            inferred = [gate for gate in gates if not STABLE_GATE.search(gate)]
            origin = re.sub(r"\.[^.]*$", "", name) if "." in name else "top"
            if inferred:
                enable = copy(new.net(inferred[0], "ENA"))
                for gate in inferred[1:]:
                    enable = add_cell(AND_CELL, {"A": enable, "B": copy(new.net(gate, "ENA"))}, origin)
                held = add_cell(INVERTER, {"A": register_output[name]}, origin)
                disabled = add_cell(INVERTER, {"A": enable}, origin)
                data = add_cell(HOLD_MUX_CELL, {"A1": enable, "A2": data, "B1": disabled, "B2": held}, origin)
            clock = stable[0] if stable else f"port:{root}"
            steps.append(f"flop {name} {master} {clock}")
            steps.append(f"connect {name} D {data}")
            steps.append(f"connect {name} QN {register_output[name]}")

        rewired = []
        for name in changed:
            if name in gate_patch:
                term, operation = gate_patch[name]
                origin = re.sub(r"\.[^.]*$", "", name) if "." in name else "top"
                data = add_cell(OR_CELL if operation == "or" else AND_CELL,
                                {"A": placed.net(name, "D"), "B": copy(term)}, origin)
            else:
                data = copy(new.net(name, "D"))
            steps.append(f"reconnect {name} D {data}")
            rewired.append((name, "D", data))
        for name in gates_changed:
            enable = copy(new.net(name, "ENA"))
            steps.append(f"reconnect {name} ENA {enable}")
            rewired.append((name, "ENA", enable))

        # DEAD GATES
        # After the new cones take over, a gate of the placed netlist whose every load is gone or removed
        # is removed too, down to register outputs and ports.
        loads = defaultdict(set)
        for net, pin_list in placed.loads.items():
            for instance, pin in pin_list:
                loads[net].add((instance, pin))
        for instance, pin, _ in rewired:
            old = placed.net(instance, pin)
            loads[old].discard((instance, pin))
        output_ports = {bit for bit in placed.port_bits("output")}
        for left, right in placed.assigns:
            if left in output_ports:
                loads[right].add(("port", left))
        for step in steps:
            words = step.split()
            if words[0] in ("connect", "reconnect") and not words[3].startswith("eco_net_"):
                loads[words[3]].add((words[1], words[2]))
        removed = set()
        candidates = [placed.net(instance, pin) for instance, pin, _ in rewired]
        while candidates:
            net = candidates.pop()
            if loads.get(net) or net in output_ports or net not in placed.drivers:
                continue
            instance, _ = placed.drivers[net]
            master, pins = placed.instances[instance]
            if master.startswith(SEQUENTIAL) or instance in removed:
                continue
            outputs = [nets[0] for output_pin, nets in pins.items() if output_pin in functions.get(master, {}) and nets]
            if any(loads.get(output) for output in outputs):
                continue
            removed.add(instance)
            for input_pin, nets in pins.items():
                if input_pin in functions.get(master, {}) or not nets:
                    continue
                loads[nets[0]].discard((instance, input_pin))
                candidates.append(nets[0])
        for instance in sorted(removed):
            steps.append(f"remove {instance}")
        return {"steps": steps, "cells": cells, "origins": origins, "new_nets": new_nets, "removed": removed,
                "taken": taken}

    refused = defaultdict(set)
    proved = set()
    for attempt in range(1, MAX_PASSES + 1):
        patch = build(refused)
        pending = sorted(set(patch["taken"]) - proved)
        miter = Miter([new_sim, placed_sim])
        for new_net, placed_net, inverted in pending:
            miter.add(new_net, placed_net, inverted)
        answers = miter.prove(os.path.join(proof_folder, f"pass{attempt}"))
        tally = Counter(answers)
        for pair, answer in zip(pending, answers):
            if answer == "proved":
                proved.add(pair)
            else:
                refused[pair[0]].add(pair[1])
        print(f"pass {attempt}: {len(patch['taken'])} placed nets taken, {len(pending)} newly proved: "
              f"{tally['proved']} equal, {tally['differs']} differ, {tally['undecided']} undecided; "
              f"{sum(patch['cells'].values())} cells copied")
        if not pending or tally["proved"] == len(pending):
            break
    else:
        print(f"ERROR: pairs still refused after {MAX_PASSES} passes")
        return 1
    steps, cells, origins = patch["steps"], patch["cells"], patch["origins"]
    new_nets, removed = patch["new_nets"], patch["removed"]
    refused_pairs = sorted((new_net, placed_net) for new_net, placeds in refused.items() for placed_net in placeds)

    with open(args.steps, "w") as output:
        output.write("\n".join(steps) + "\n")

    report = {
        "registers_added": added,
        "registers_changed": changed,
        "gates_changed": gates_changed,
        "one_gate_patches": {name: f"{operation} {term}" for name, (term, operation) in sorted(gate_patch.items())},
        "cells_added": sum(cells.values()),
        "cells_added_by_master": dict(cells.most_common()),
        "cells_added_by_module": dict(origins.most_common()),
        "flops_added": len(added),
        "cells_removed": len(removed),
        "nets_added": len(new_nets),
        "patterns": PATTERNS,
        "placed_nets_taken": len(patch["taken"]),
        "placed_nets_proved": len(proved),
        "placed_nets_refused": [f"{new_net} -> {placed_net}" for new_net, placed_net in refused_pairs],
        "proof_passes": attempt,
    }
    with open(args.report, "w") as output:
        json.dump(report, output, indent=1)
    print(f"registers: {len(added)} added, {len(changed)} changed; named clock gates changed: {len(gates_changed)}")
    print(f"cells: {sum(cells.values())} copied, {len(removed)} removed; nets: {len(new_nets)} added")
    for group, count in sorted(Counter(re.sub(r"\[\d+\].*", "", name) for name in added + changed).items()):
        print(f"  {group}: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
