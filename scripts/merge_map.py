#!/usr/bin/env python3
"""Merge map of the synthesized registers"""

import argparse
import json
import random
import re
import sys
import time
from collections import defaultdict

from eco_patch import Netlist, base_type, changed_rtl_sinks, pin_direction, read_liberty

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
HEADER = "register\tcarrier\trelation\tpolarity\tmembers\tevidence\n"


def say(text):
    print(f"merge_map: {text}", flush=True)


def register_name(instance):
    return SUFFIX.sub("", instance)


# Elaborated RTL: single-bit gates, registers and macros of the top module
class Elaborated:
    def __init__(self, path):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        top = [name for name, body in modules.items() if body["attributes"].get("top")] \
            or [name for name, body in modules.items() if not body["attributes"].get("blackbox")]
        body = modules[top[0]]

        # bit names, as rtl_sinks of the patch script gives them
        names = {}
        for name, net in sorted(body["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
            if net.get("hide_name"):
                continue
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int) and bit not in names:
                    names[bit] = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"

        self.gates = []
        self.registers = {}
        self.leaves = {}
        self.clock_cells = {}
        for name, cell in body["cells"].items():
            kind = cell["type"]
            pins = {pin: bits for pin, bits in cell["connections"].items()}
            if "DFF" in kind:
                label = names.get(pins["Q"][0], register_name(name))
                reset = None
                if kind in ("$_DFF_PP0_", "$_DFF_PP1_"):
                    reset = int(kind[-2])
                elif kind not in ("$_DFF_P_", "$_DFFE_PP_"):
                    raise SystemExit(f"merge_map: register kind {kind} of {name} is not handled")
                self.registers[label] = {
                    "instance": name, "q": pins["Q"][0], "d": pins["D"][0], "clock": pins["C"][0],
                    "enable": pins["E"][0] if "E" in pins else None,
                    "reset": pins["R"][0] if "R" in pins else None, "value": reset}
            elif kind in ("$_AND_", "$_XOR_"):
                self.gates.append((pins["Y"][0], kind[2:-1], [pins["A"][0], pins["B"][0]]))
            elif kind in ("$_NOT_", "$_BUF_"):
                self.gates.append((pins["Y"][0], kind[2:-1], [pins["A"][0]]))
            elif base_type(kind) in ("sg13g2_mux2", "sg13g2_slgcp"):
                output = "X" if "X" in pins else "GCLK"
                self.clock_cells[pins[output][0]] = (base_type(kind), {pin: bits[0] for pin, bits in pins.items()})
            elif kind.startswith("$") or kind.startswith("sg13g2_"):
                raise SystemExit(f"merge_map: cell kind {kind} of {name} is not handled")
            else:
                # macro outputs are free inputs, as synthesis sees them
                for pin, bits in pins.items():
                    if cell["port_directions"][pin] == "output":
                        for index, bit in enumerate(bits):
                            label = pin if len(bits) == 1 else f"{pin}[{index}]"
                            self.leaves[bit] = f"{name}/{label}"
        self.inputs = {}
        for port, description in body["ports"].items():
            if description["direction"] == "input":
                bits = description["bits"]
                for index, bit in enumerate(bits):
                    self.inputs[bit] = port if len(bits) == 1 else f"{port}[{index}]"

    def domain(self, net):
        # clock port of a register, through the clock gate and through the
        # clock mux in function mode
        gates = []
        while net in self.clock_cells:
            kind, pins = self.clock_cells[net]
            if kind == "sg13g2_slgcp":
                gates.append((pins["GATE"], pins["SCE"]))
                net = pins["CLK"]
            else:
                net = pins["A0"]
        if net not in self.inputs:
            raise SystemExit(f"merge_map: clock net {net} comes from no port")
        return self.inputs[net], tuple(gates)


# Synthesized netlist in the same terms: cells as Python expressions
class Synthesized:
    def __init__(self, path, cells):
        netlist = Netlist(path)
        self.gates = []
        self.registers = {}
        self.leaves = {}
        self.clock_cells = {}
        self.inputs = {net: net for net in netlist.inputs}
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"merge_map: no Liberty cell {master} for {instance}")
            kind = base_type(master)
            if kind == "sg13g2_dfrbpq":
                self.registers[register_name(instance)] = {
                    "instance": instance, "q": pins["Q"], "d": pins["D"], "clock": pins["CLK"],
                    "enable": None, "reset_low": pins["RESET_B"], "value": 0}
            elif kind == "sg13g2_slgcp" or (kind == "sg13g2_mux2" and self.clocked(netlist, pins["X"])):
                output = "X" if "X" in pins else "GCLK"
                self.clock_cells[pins[output]] = (kind, pins)
            elif cell["state"]:
                for pin, net in pins.items():
                    if pin_direction(cells, master, pin) == "output":
                        self.leaves[net] = f"{instance}/{pin}"
            else:
                for pin, function in cell["functions"].items():
                    if pin in pins:
                        inputs = [pins[name] for name in re.findall(r"[A-Za-z_]\w*", function) if name in pins]
                        self.gates.append((pins[pin], function, inputs, pins))

    @staticmethod
    def clocked(netlist, net):
        return any(pins.get("CLK") == net for _, pins in netlist.instances.values())

    domain = Elaborated.domain


def ordered(gates):
    # each gate after the gates that drive it
    producer = {gate[0]: position for position, gate in enumerate(gates)}
    order, state = [], [0] * len(gates)
    for start in range(len(gates)):
        stack = [start]
        while stack:
            position = stack[-1]
            if state[position] == 2:
                stack.pop()
                continue
            state[position] = 1
            pending = [producer[net] for net in gates[position][2] if net in producer and state[producer[net]] == 0]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            state[position] = 2
            order.append(position)
    return order


# Random simulation from reset, many runs side by side in the bits of one integer
class Simulation:
    def __init__(self, design, width):
        self.design = design
        self.width = width
        self.mask = (1 << width) - 1
        index = {}

        def slot(net):
            if net not in index:
                index[net] = len(index)
            return index[net]
        self.slot = slot

        gates = design.gates
        order = ordered(gates)

        lines = ["def evaluate(v):"]
        for position in order:
            gate = gates[position]
            output = slot(gate[0])
            if len(gate) == 3:
                kind, inputs = gate[1], [f"v[{slot(net)}]" if isinstance(net, int) else self.constant(net)
                                         for net in gate[2]]
                expression = {"AND": "{0}&{1}", "XOR": "{0}^{1}", "NOT": "{0}^M", "BUF": "{0}"}[kind].format(*inputs)
            else:
                pins = gate[3]
                expression = re.sub(r"[A-Za-z_]\w*|\d+", lambda match: self.operand(match.group(0), pins), gate[1])
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = f"({expression})&M"
            lines.append(f" v[{output}]={expression}")
        namespace = {"M": self.mask}
        exec(compile("\n".join(lines) + "\n", design.__class__.__name__, "exec"), namespace)
        self.evaluate = namespace["evaluate"]

        self.inputs = sorted((name, slot(net)) for net, name in design.inputs.items())
        self.leaves = sorted((name, slot(net)) for net, name in design.leaves.items())
        self.names = sorted(design.registers)

        # register slots: output, data, enable, reset, value, clock and gates
        self.registers = []
        for name in self.names:
            register = design.registers[name]
            clock, gates = design.domain(register["clock"])
            gate = [(slot(enable), slot(test)) for enable, test in gates]
            if "reset_low" in register:
                reset, value, inverted = slot(register["reset_low"]), register["value"], True
            else:
                reset = slot(register["reset"]) if register["reset"] is not None else None
                value, inverted = register["value"], False
            enable = slot(register["enable"]) if register["enable"] is not None else None
            self.registers.append((slot(register["q"]), slot(register["d"]), enable, reset, inverted,
                                   self.mask if value else 0, clock, gate))
        self.slots = index
        self.ones = [slot(constant) for constant in ("1", "1'b1")]
        slot("0")
        slot("1'b0")

    def operand(self, token, pins):
        if token in pins:
            return f"v[{self.slot(pins[token])}]"
        return {"0": "0", "1": "M"}[token]

    def constant(self, net):
        return {"0": "0", "1": "M"}[net]

    def run(self, cycles, warmup, reset_cycles, seed, start=None):
        mask, registers = self.mask, self.registers
        values = [0] * len(self.slots)
        for position in self.ones:
            values[position] = mask
        for name, register in zip(self.names, registers):
            values[register[0]] = start(name) & mask if start else 0

        resettable = [register for register in registers if register[3] is not None]
        signatures = [0] * len(registers)
        flips = [0] * len(registers)
        for cycle in range(cycles):
            generator = random.Random(f"{seed}:{cycle}")
            ticks = {"core_clk": mask, "ring_clk": generator.getrandbits(self.width)}
            for name, position in self.inputs:
                if name in ("test_mode", "scan_en"):
                    values[position] = 0
                elif name.endswith("_rst_n"):
                    values[position] = 0 if cycle < reset_cycles else mask
                else:
                    values[position] = generator.getrandbits(self.width)
            for name, position in self.leaves:
                values[position] = generator.getrandbits(self.width)
            self.evaluate(values)

            # An asserted reset clears or sets its registers at once. Settle
            # again, as reset synchronizers reset the registers behind them.
            for _ in range(4):
                forced = False
                for q, _, _, reset, inverted, value, _, _ in resettable:
                    active = values[reset] ^ mask if inverted else values[reset]
                    held = (values[q] & ~active | value & active) & mask
                    if held != values[q]:
                        values[q] = held
                        forced = True
                if not forced:
                    break
                self.evaluate(values)

            if cycle == warmup:
                flips = [mask if values[register[0]] & 1 else 0 for register in registers]
            if cycle >= warmup:
                signatures = [hash((signature, values[register[0]] ^ flip))
                              for signature, register, flip in zip(signatures, registers, flips)]

            updates = []
            for q, d, enable, reset, inverted, value, clock, gate in registers:
                tick = ticks[clock]
                for gate_enable, gate_test in gate:
                    tick &= values[gate_enable] | values[gate_test]
                following = values[d]
                if enable is not None:
                    following = (following & values[enable]) | (values[q] & ~values[enable])
                following = (following & tick) | (values[q] & ~tick)
                if reset is not None:
                    active = values[reset] ^ mask if inverted else values[reset]
                    following = (following & ~active) | (value & active)
                updates.append((q, following & mask))
            for q, following in updates:
                values[q] = following
        return {name: (signature, flip & 1) for name, signature, flip in zip(self.names, signatures, flips)}


# Structural hashing of AND and XOR gates with complemented edges. A literal
# is twice the node number plus the complement; 0 and 1 are the constants.
class Hashing:
    def __init__(self, leaves):
        self.leaves = leaves
        self.table = {}

    def node(self, key):
        if key not in self.table:
            self.table[key] = 2 * (self.leaves + 1 + len(self.table))
        return self.table[key]

    def conjunction(self, first, second):
        if first > second:
            first, second = second, first
        if first == 0 or first ^ 1 == second:
            return 0
        if first == 1 or first == second:
            return second
        return self.node((first, second))

    def parity(self, first, second):
        flip = (first ^ second) & 1
        first, second = first & ~1, second & ~1
        if first > second:
            first, second = second, first
        if first == second:
            return flip
        if first == 0:
            return second ^ flip
        return self.node((first, second, "xor")) ^ flip

    def choice(self, select, high, low):
        return self.conjunction(self.conjunction(select, high) ^ 1, self.conjunction(select ^ 1, low) ^ 1) ^ 1


# Next-state functions of the elaborated registers, with every register
# output replaced by a literal that a partition into classes gives it
class NextState:
    def __init__(self, design):
        self.design = design
        self.order = ordered(design.gates)
        self.names = sorted(design.registers)
        self.leaf = {}
        for net in list(design.inputs) + list(design.leaves):
            self.leaf[net] = 2 * (len(self.leaf) + 1)
        for name in self.names:
            self.leaf[name] = 2 * (len(self.leaf) + 1)
        self.domains = {name: design.domain(design.registers[name]["clock"]) for name in self.names}

    def signatures(self, substitute):
        design = self.design
        hashing = Hashing(len(self.leaf))
        literal = {"0": 0, "1": 1}
        literal.update((net, self.leaf[net]) for net in list(design.inputs) + list(design.leaves))
        for name in self.names:
            literal[design.registers[name]["q"]] = substitute[name]
        for position in self.order:
            output, kind, inputs = design.gates[position]
            values = [literal[net] for net in inputs]
            if kind == "AND":
                literal[output] = hashing.conjunction(*values)
            elif kind == "XOR":
                literal[output] = hashing.parity(*values)
            elif kind == "NOT":
                literal[output] = values[0] ^ 1
            else:
                literal[output] = values[0]
        result = {}
        for name in self.names:
            register = design.registers[name]
            following = literal[register["d"]]
            if register["enable"] is not None:
                following = hashing.choice(literal[register["enable"]], following, substitute[name])
            reset = literal[register["reset"]] if register["reset"] is not None else 0
            clock, gates = self.domains[name]
            clock = (clock, tuple((literal[enable], literal[test]) for enable, test in gates))
            result[name] = (clock, reset, register["value"], following)
        return result

    def refine(self, classes, constants, preferred):
        # Split the classes until every member has its representative's next
        # state, clock, reset and reset value under the classes themselves.
        # What is left is an inductive invariant, so the members of a class
        # hold the same value from reset on. Registers without a reset start
        # at no set value, and starting them alike is one start of many.
        rounds = 0
        while True:
            rounds += 1
            substitute = {}
            for representative, members in classes.items():
                for name, flip in members:
                    substitute[name] = self.leaf[representative] ^ flip
            substitute.update(constants)
            signature = self.signatures(substitute)

            def adjusted(name, flip):
                clock, reset, value, following = signature[name]
                return clock, reset, None if value is None else value ^ flip, following ^ flip

            changed = False
            refined = {}
            for representative, members in classes.items():
                groups = defaultdict(list)
                for name, flip in members:
                    groups[adjusted(name, flip)].append((name, flip))
                if len(groups) > 1:
                    changed = True
                for group in groups.values():
                    names = [name for name, _ in group]
                    chosen = representative if representative in names else \
                        min(names, key=lambda name: (name not in preferred, name))
                    base = dict(group)[chosen]
                    refined[chosen] = [(name, flip ^ base) for name, flip in group]
            # a constant that fails joins the others that fail alike
            failed = defaultdict(list)
            for name, value in list(constants.items()):
                clock, reset, reset_value, following = adjusted(name, value)
                if following != 0 or reset_value not in (None, 0):
                    del constants[name]
                    failed[clock, reset, reset_value, following].append((name, value))
                    changed = True
            for group in failed.values():
                chosen, base = min(group, key=lambda member: (member[0] not in preferred, member[0]))
                refined[chosen] = [(name, flip ^ base) for name, flip in group]
            classes = refined
            if not changed:
                return classes, constants, rounds


def zero_signature(cycles, warmup):
    signature = 0
    for _ in range(warmup, cycles):
        signature = hash((signature, 0))
    return signature


def entry(carrier, relation, flip, members, evidence):
    return {"carrier": carrier, "relation": relation, "flip": flip, "members": members, "evidence": evidence}


def build(arguments):
    started = time.time()
    rtl = Elaborated(arguments.rtl)
    cells = read_liberty(arguments.lib)
    netlist = Synthesized(arguments.netlist, cells)
    kept = set(rtl.registers) & set(netlist.registers)
    say(f"{len(rtl.registers)} register bits in the RTL, {len(netlist.registers)} registers in the netlist, "
        f"{len(kept)} under the same name")
    if set(rtl.inputs.values()) != set(netlist.inputs.values()) \
            or set(rtl.leaves.values()) != set(netlist.leaves.values()):
        raise SystemExit("merge_map: FAIL, the RTL and the netlist differ in their ports or macro pins")

    # Find candidate classes by a random simulation of the RTL alone. Every
    # register starts at 0, so that copies without a reset start alike.
    cycles, warmup, reset_cycles = arguments.cycles, arguments.warmup, 4
    rtl_simulation = Simulation(rtl, arguments.width)
    traces = rtl_simulation.run(cycles, warmup, reset_cycles, arguments.seed)
    zero = zero_signature(cycles, warmup)
    groups = defaultdict(list)
    constants = {}
    for name, (signature, flip) in traces.items():
        if signature == zero:
            constants[name] = flip
        else:
            groups[signature].append((name, flip))
    classes = {}
    for group in groups.values():
        chosen, base = min(group, key=lambda member: (member[0] not in kept, member[0]))
        classes[chosen] = [(name, flip ^ base) for name, flip in group]
    say(f"simulation of the RTL: {cycles} cycles of {arguments.width} runs, "
        f"{sum(len(members) > 1 for members in classes.values())} candidate classes and "
        f"{len(constants)} candidate constants")

    # keep the classes that hold by induction
    next_state = NextState(rtl)
    classes, constants, rounds = next_state.refine(classes, constants, kept)
    merged = {representative: members for representative, members in classes.items() if len(members) > 1}
    say(f"induction over the next states: {len(merged)} classes of {sum(map(len, merged.values()))} bits "
        f"and {len(constants)} constant bits hold, after {rounds} rounds")

    # The library's flip-flops reset to 0 only, so a register that resets to
    # 1 is kept inverted under its own name.
    def stored(name):
        return int(rtl.registers[name]["value"] == 1)

    # carry each class on the one member that the netlist keeps
    entries = {}
    renamed = []
    for representative, members in classes.items():
        carriers = [name for name, _ in members if name in kept]
        if len(carriers) == 1:
            carrier = carriers[0]
            base = dict(members)[carrier] ^ stored(carrier)
            for name, flip in members:
                entries[name] = entry(netlist.registers[carrier]["instance"], "kept" if name == carrier else "merged",
                                      flip ^ base, len(members), "name" if len(members) == 1 else "induction")
        elif not carriers:
            renamed.append(members)
        else:
            absent = [name for name, _ in members if name not in kept]
            if absent:
                raise SystemExit(f"merge_map: FAIL, {absent[0]} may be carried by any of {', '.join(carriers)}")
            for name in carriers:
                entries[name] = entry(netlist.registers[name]["instance"], "kept", stored(name), 1, "name")
    # a constant that the netlist still keeps stands for itself
    for name in set(constants) & kept:
        entries[name] = entry(netlist.registers[name]["instance"], "kept", stored(name), 1, "name")
        del constants[name]
    for name, value in constants.items():
        entries[name] = entry(f"1'b{value}", "constant", 0, len(constants), "induction")

    # Simulate the netlist and the RTL side by side from random start values.
    # The RTL's registers start as their carriers do.
    by_instance = {register["instance"]: name for name, register in netlist.registers.items()}

    def starts(seed):
        def start_of_netlist(name):
            return random.Random(f"{seed}:{name}").getrandbits(arguments.width)

        def start_of_rtl(name):
            found = entries.get(name)
            if found is None:
                return 0
            if found["relation"] == "constant":
                return -int(found["carrier"][-1])
            return start_of_netlist(by_instance[found["carrier"]]) ^ -found["flip"]
        return start_of_rtl, start_of_netlist

    start_of_rtl, start_of_netlist = starts(arguments.seed)
    netlist_simulation = Simulation(netlist, arguments.width)
    netlist_traces = netlist_simulation.run(cycles, reset_cycles, reset_cycles, arguments.seed, start_of_netlist)
    rtl_traces = rtl_simulation.run(cycles, reset_cycles, reset_cycles, arguments.seed, start_of_rtl)
    say(f"simulation of the netlist and the RTL side by side: {cycles} cycles of {arguments.width} runs")

    # A class that keeps no member's name is carried by the one netlist
    # register of another name that simulates alike.
    strangers = defaultdict(list)
    for name in netlist.registers:
        if name not in rtl.registers:
            strangers[netlist_traces[name][0]].append(name)
    for members in renamed:
        first, base = members[0]
        found = strangers.get(rtl_traces[first][0], [])
        if len(found) != 1:
            raise SystemExit(f"merge_map: FAIL, no single netlist register carries {first} "
                             f"({len(found)} simulate alike)")
        carrier = found[0]
        polarity = rtl_traces[first][1] ^ netlist_traces[carrier][1]
        evidence = "induction, simulation" if len(members) > 1 else "simulation"
        for name, flip in members:
            entries[name] = entry(netlist.registers[carrier]["instance"], "merged", flip ^ base ^ polarity,
                                  len(members), evidence)
        say(f"{first} is carried by {carrier}, which simulates alike")

    # account for every bit, and give every netlist register a bit
    missing = sorted(set(rtl.registers) - set(entries))
    if missing:
        raise SystemExit(f"merge_map: FAIL, {len(missing)} register bits have no carrier, such as {missing[0]}")
    carriers = {found["carrier"] for found in entries.values()}
    idle = sorted(instance for instance in by_instance if instance not in carriers)
    if idle:
        raise SystemExit(f"merge_map: FAIL, {len(idle)} netlist registers carry no RTL bit, such as {idle[0]}")

    def differing(rtl_traces, netlist_traces, zero):
        names = []
        for name, found in sorted(entries.items()):
            signature, flip = rtl_traces[name]
            if found["relation"] == "constant":
                agrees = signature == zero and flip == int(found["carrier"][-1])
            else:
                other, other_flip = netlist_traces[by_instance[found["carrier"]]]
                agrees = signature == other and flip ^ other_flip == found["flip"]
            if not agrees:
                names.append(name)
        return names

    def refuse(names, what):
        for name in names[:10]:
            say(f"{name} simulates apart from {entries[name]['carrier']}")
        raise SystemExit(f"merge_map: FAIL, {len(names)} register bits simulate apart from their carriers {what}")

    # check that every bit simulates as its carrier does from reset
    apart = differing(rtl_traces, netlist_traces, zero_signature(cycles, reset_cycles))
    if apart:
        refuse(apart, "from reset")

    # Random inputs leave much of the design idle, so also take single clock
    # edges from random states, set alike in both through the map.
    for trial in range(arguments.states):
        start_of_rtl, start_of_netlist = starts(f"{arguments.seed}:state{trial}")
        seed = f"{arguments.seed}:edge{trial}"
        apart = differing(rtl_simulation.run(2, 1, 0, seed, start_of_rtl),
                          netlist_simulation.run(2, 1, 0, seed, start_of_netlist), zero_signature(2, 1))
        if apart:
            refuse(apart, "after a clock edge from a random state")
    say(f"all {len(entries)} register bits simulate as their carriers, from reset and after "
        f"{arguments.states * arguments.width} clock edges from random states")

    # compare with what synthesis reported
    if arguments.registers is not None and arguments.registers != len(netlist.registers):
        raise SystemExit(f"merge_map: FAIL, the netlist holds {len(netlist.registers)} registers, "
                         f"synthesis reported {arguments.registers}")
    for name in arguments.constant:
        if entries.get(name, {}).get("relation") != "constant":
            raise SystemExit(f"merge_map: FAIL, synthesis reported {name} as a constant, the map does not")

    with open(arguments.out, "w") as handle:
        handle.write(f"# register merge map written by scripts/merge_map.py, {arguments.netlist} against {arguments.rtl}\n")
        handle.write(HEADER)
        for name, found in sorted(entries.items()):
            polarity = "-" if found["relation"] == "constant" else ("inverted" if found["flip"] else "same")
            handle.write(f"{name}\t{found['carrier']}\t{found['relation']}\t{polarity}\t"
                         f"{found['members']}\t{found['evidence']}\n")
    counts = defaultdict(int)
    for found in entries.values():
        counts[found["relation"], found["flip"]] += 1
    say(", ".join(f"{count} {relation}{' inverted' if flip else ''}" for (relation, flip), count in sorted(counts.items()))
        + f"; written to {arguments.out} in {time.time() - started:.0f} s")


def read_map(path):
    entries = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line == HEADER:
                continue
            name, carrier, relation, polarity, members, evidence = line.rstrip("\n").split("\t")
            entries[name] = entry(carrier, relation, int(polarity == "inverted"), int(members), evidence)
    return entries


def check_merges(map_path, changed, new_rtl):
    """Problems of an RTL change that splits registers merged by synthesis.
    changed holds (register, pin) pairs as changed_rtl_sinks gives them."""
    entries = read_map(map_path)
    classes = defaultdict(list)
    for name, found in entries.items():
        classes[found["carrier"]].append((name, found["flip"]))
    touched = defaultdict(set)
    for label, pin in changed:
        found = entries.get(label)
        if found is not None and (len(classes[found["carrier"]]) > 1 or found["relation"] == "constant"):
            touched[found["carrier"]].add(label)
    if not touched:
        return []

    # Hash the new next states with every register of the map replaced by
    # its carrier's output. Members that still hash alike stay merged.
    design = Elaborated(new_rtl)
    next_state = NextState(design)
    substitute = {}
    leaves = {}
    for name in next_state.names:
        found = entries.get(name)
        if found is None:
            substitute[name] = next_state.leaf[name]
        elif found["relation"] == "constant":
            substitute[name] = int(found["carrier"][-1])
        else:
            leaves.setdefault(found["carrier"], next_state.leaf[name] ^ found["flip"])
            substitute[name] = leaves[found["carrier"]] ^ found["flip"]
    signature = next_state.signatures(substitute)

    def adjusted(name, flip):
        clock, reset, value, following = signature[name]
        return clock, reset, None if value is None else value ^ flip, following ^ flip

    problems = []
    for carrier, labels in sorted(touched.items()):
        members = classes[carrier]
        gone = [name for name, _ in members if name not in signature]
        if gone:
            problems.append(f"{gone[0]}, carried by {carrier}, is gone from the new RTL")
            continue
        if carrier.startswith("1'b"):
            for name in sorted(labels):
                _, _, value, following = adjusted(name, int(carrier[-1]))
                if following != 0 or value not in (None, 0):
                    problems.append(f"{name} is no longer the constant {carrier[-1]} that synthesis made of it")
            continue
        shapes = defaultdict(list)
        for name, flip in members:
            shapes[adjusted(name, flip)].append(name)
        if len(shapes) > 1:
            # name the changed members that part from the largest group
            largest = max(shapes.values(), key=lambda names: (len(set(names) - labels), len(names)))
            for name in sorted(labels - set(largest)) or sorted(labels):
                problems.append(f"{name} no longer changes with the {len(members) - 1} other bits "
                                f"that {carrier} carries")
    return problems


def check(arguments):
    changed, missing = changed_rtl_sinks(arguments.old_rtl, arguments.new_rtl)
    say(f"{len(changed)} state inputs or outputs changed in the RTL, {len(missing)} gone")
    entries = read_map(arguments.map)
    for label, pin in changed + missing:
        found = entries.get(label)
        if found is None:
            say(f"  {label} {pin}: not a register of the map")
        else:
            say(f"  {label} {pin}: {found['relation']}, one of {found['members']} on {found['carrier']}")
    problems = check_merges(arguments.map, changed + missing, arguments.new_rtl)
    for problem in problems:
        say(problem)
    if problems:
        raise SystemExit(f"merge_map: FAIL, the change splits {len(problems)} merged register bits")
    say("PASS, the change splits no merged register")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("build", help="write the map")
    making.add_argument("--rtl", required=True, help="elaborated RTL of the base (JSON)")
    making.add_argument("--netlist", required=True, help="synthesized netlist of the base")
    making.add_argument("--lib", action="append", required=True, help="Liberty file, once each")
    making.add_argument("--registers", type=int, help="register count that synthesis reported")
    making.add_argument("--constant", action="append", default=[],
                        help="a register bit that synthesis reported as constant")
    making.add_argument("--cycles", type=int, default=100)
    making.add_argument("--warmup", type=int, default=16)
    making.add_argument("--width", type=int, default=128, help="runs simulated side by side")
    making.add_argument("--states", type=int, default=16, help="random states, each for one clock edge")
    making.add_argument("--seed", default="1")
    making.add_argument("--out", required=True)
    checking = commands.add_parser("check", help="check an RTL change against the map")
    checking.add_argument("--map", required=True)
    checking.add_argument("--old-rtl", required=True, help="elaborated RTL of the base (JSON)")
    checking.add_argument("--new-rtl", required=True, help="elaborated patched RTL (JSON)")
    arguments = parser.parse_args()
    if arguments.command == "build":
        build(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    sys.exit(main())
