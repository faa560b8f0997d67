#!/usr/bin/env python3
"""Functional ECO patch between two synthesized netlists"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:=#]")


# Liberty: pin directions and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and "{" in text:
                    cell = {"pins": {}, "state": False, "functions": {}, "resets": set()}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and cell is not None and "{" in text:
                    pin = match.group(1)
                    pin_depth = depth
                if cell is not None:
                    if re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text) \
                            or text.startswith("clock_gating_integrated_cell") or text.startswith("memory"):
                        cell["state"] = True
                    match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    if match and pin is not None:
                        cell["pins"][pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match and pin is not None:
                        cell["functions"][pin] = match.group(1)
                    match = re.match(r"(?:clear|preset)\s*:\s*\"[!(\s]*(\w+)", text)
                    if match:
                        cell["resets"].add(match.group(1))
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# Gate-level Verilog: ports, assigns and instances of one flat module
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        tokens = TOKEN.findall(text)
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.aliases = {}
        self.buses = {}
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            self.read_statement(statement)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(self, tokens):
        # returns the bits of an expression, most significant first
        if tokens[0] == "{":
            bits, part = [], []
            depth = 0
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
            if part:
                bits += self.expression(part)
            return bits
        if re.match(r"\d+'", tokens[0]):
            width, value = tokens[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = self.name(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def read_statement(self, tokens):
        head = tokens[0]
        if head in ("input", "output", "wire", "inout"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = self.name(token)
                if width:
                    self.buses[name] = width
                    msb, lsb = width
                    step = -1 if msb >= lsb else 1
                    bits = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                else:
                    bits = [name]
                if head == "input":
                    self.inputs += bits
                elif head == "output":
                    self.outputs += bits
            return
        if head == "assign":
            split = tokens.index("=")
            left = self.expression(tokens[1:split])
            right = self.expression(tokens[split + 1:])
            for bit_left, bit_right in zip(left, right):
                self.aliases[bit_left] = bit_right
            return
        master, instance = head, self.name(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    token = tokens[end]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                if end > start:
                    bits = self.expression(tokens[start:end])
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        width = len(bits)
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{width - 1 - index}]"] = bit
                position = end + 1
            else:
                position += 1
        self.instances[instance] = (master, pins)


def base_type(master):
    return re.sub(r"_\d+$", "", master)


def pin_direction(cells, master, pin):
    cell = cells[master]
    bus = re.sub(r"\[\d+\]$", "", pin)
    return cell["pins"].get(pin) or cell["pins"].get(bus) or "input"


# Structural keys of every net, from ports, register outputs and macro outputs
class Structure:
    def __init__(self, netlist, cells, transparent):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin_direction(cells, master, pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.transparent = transparent
        self.keys = {}
        self.interned = {}
        self.inverse = {}

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 100:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def is_state(self, master):
        return self.cells.get(master, {"state": True})["state"]

    def intern(self, key):
        if key not in self.interned:
            self.interned[key] = len(self.interned)
        return self.interned[key]

    def key(self, net):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.keys[current] = self.intern(("const", current))
                stack.pop()
                continue
            if current not in self.driver:
                self.keys[current] = self.intern(("port", current))
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.netlist.instances[instance]
            if self.is_state(master):
                self.keys[current] = self.intern(("state", instance, pin))
                stack.pop()
                continue
            inputs = sorted((name, self.resolve(value)) for name, value in pins.items()
                            if pin_direction(self.cells, master, name) != "output")
            missing = [value for _, value in inputs if value not in self.keys]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            kind = base_type(master)
            if kind in self.transparent and len(inputs) == 1:
                self.keys[current] = self.keys[inputs[0][1]]
                continue
            input_keys = tuple((name, self.keys[value]) for name, value in inputs)
            if kind == "sg13g2_inv" and len(inputs) == 1:
                inner = self.inverse.get(input_keys[0][1])
                if inner is not None:
                    self.keys[current] = inner
                    continue
            self.keys[current] = self.intern((kind, pin, input_keys))
            if kind == "sg13g2_inv":
                self.inverse[self.keys[current]] = input_keys[0][1]
        return self.keys[net]



# Elaborated RTL (JSON of single-bit gates): the state inputs whose logic differs
def rtl_sinks(path):
    module = json.load(open(path))["modules"]
    # Take the one module that is no black box where none is marked as top,
    # as in the JSON of synthesis.
    top = [name for name, body in module.items() if body["attributes"].get("top")] \
        or [name for name, body in module.items() if not body["attributes"].get("blackbox")]
    body = module[top[0]]
    names = {}
    for name, net in sorted(body["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"
    driver = {}
    for name, cell in body["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for index, bit in enumerate(bits):
                    driver[bit] = (name, port, index)
    keys = {}
    interned = {}

    def state(cell):
        if cell["type"] in ("$check", "$print", "$assert", "$assume", "$cover"):
            return False
        return not cell["type"].startswith("$_") or "DFF" in cell["type"] or "LATCH" in cell["type"]

    def key(bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in keys:
                stack.pop()
                continue
            if not isinstance(current, int):
                keys[current] = ("const", current)
                stack.pop()
                continue
            if current not in driver:
                keys[current] = ("port", names.get(current, current))
                stack.pop()
                continue
            name, port, index = driver[current]
            cell = body["cells"][name]
            if state(cell):
                keys[current] = ("state", names.get(current, name), port, index)
                stack.pop()
                continue
            inputs = sorted((pin, bits[0]) for pin, bits in cell["connections"].items()
                            if cell["port_directions"][pin] == "input")
            missing = [value for _, value in inputs if value not in keys]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            signature = (cell["type"], tuple((pin, keys[value]) for pin, value in inputs))
            keys[current] = interned.setdefault(signature, len(interned))
        return keys[bit]

    sinks = {}
    for name, cell in body["cells"].items():
        if not state(cell) or cell["type"] in ("$check", "$print"):
            continue
        if cell["type"].startswith("$_"):
            output = cell["connections"]["Q"][0]
            label = names.get(output, name)
        else:
            label = name
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for index, bit in enumerate(bits):
                pin = port if len(bits) == 1 else f"{port}[{index}]"
                sinks[(label, pin)] = key(bit)
    for port, description in body["ports"].items():
        if description["direction"] == "output":
            for index, bit in enumerate(description["bits"]):
                label = port if len(description["bits"]) == 1 else f"{port}[{index}]"
                sinks[("PORT", label)] = key(bit)
    return sinks, interned


SYMMETRIC = {"$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_"}


def changed_rtl_sinks(old_path, new_path):
    old_sinks, old_table = rtl_sinks(old_path)
    new_sinks, new_table = rtl_sinks(new_path)

    # Hash both tables alike. The inputs of symmetric gates are sorted first,
    # because their order follows the elaboration's own numbering of nets.
    def canonical(table):
        reverse = {number: signature for signature, number in table.items()}
        memo = {}

        def expand(value):
            if isinstance(value, tuple):
                return hash(value)
            if value not in memo:
                kind, inputs = reverse[value]
                children = tuple((pin, expand(key)) for pin, key in inputs)
                if kind in SYMMETRIC:
                    children = tuple(sorted(child for _, child in children))
                memo[value] = hash((kind, children))
            return memo[value]
        return expand

    expand_old, expand_new = canonical(old_table), canonical(new_table)
    hashed_old = {sink: expand_old(key) for sink, key in old_sinks.items()}
    changed = []
    for sink, key in new_sinks.items():
        if sink not in old_sinks or expand_new(key) != hashed_old[sink]:
            changed.append(sink)
    missing = [sink for sink in old_sinks if sink not in new_sinks]
    return sorted(changed), sorted(missing)




# Random simulation of a net's cone, 64-bit words at a time: register and
# macro outputs and ports take random values, scan_en and test_mode 0.
class Simulator:
    def __init__(self, netlist, cells, width, seed):
        self.netlist = netlist
        self.structure = Structure(netlist, cells, set())
        self.cells = cells
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.values = {}
        self.expressions = {}

    def leaf(self, name):
        if name in ("PORT:scan_en", "PORT:test_mode"):
            return 0
        generator = random.Random(f"{self.seed}:{name}")
        return generator.getrandbits(self.width)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.expressions:
            text = self.cells[master]["functions"][pin]
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.expressions[key] = compile(text, key[0], "eval")
        return self.expressions[key]

    def value(self, net):
        structure = self.structure
        stack = [structure.resolve(net)]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = self.mask if current.endswith("1") else 0
                stack.pop()
                continue
            if current not in structure.driver:
                self.values[current] = self.leaf("PORT:" + current)
                stack.pop()
                continue
            instance, pin = structure.driver[current]
            master, pins = self.netlist.instances[instance]
            if structure.is_state(master):
                self.values[current] = self.leaf(f"STATE:{instance}/{pin}")
                stack.pop()
                continue
            inputs = {name: structure.resolve(value) for name, value in pins.items()
                      if pin_direction(self.cells, master, name) != "output"}
            missing = [value for value in inputs.values() if value not in self.values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            environment = {name: self.values[value] for name, value in inputs.items()}
            self.values[current] = eval(self.function(master, pin), {}, environment) & self.mask
        return self.values[structure.resolve(net)]


def patched_layout(layout, patch, sinks):
    # the layout's netlist with the patch applied, for simulation
    copy = Netlist.__new__(Netlist)
    copy.inputs, copy.outputs, copy.aliases, copy.buses = layout.inputs, layout.outputs, layout.aliases, layout.buses
    copy.instances = dict(layout.instances)

    def net_of(reference):
        kind = next(iter(reference))
        if kind == "pin":
            instance, pin = reference["pin"]
            return layout.instances[instance][1][pin]
        return reference[kind]
    for instance in patch.instances.values():
        copy.instances[instance["name"]] = (instance["master"],
                                            {pin: net_of(reference) for pin, reference in instance["pins"].items()})
    for sink in sinks:
        master, pins = copy.instances[sink["instance"]]
        pins = dict(pins)
        pins[sink["pin"]] = net_of(sink["net"])
        copy.instances[sink["instance"]] = (master, pins)
    return copy


# Copy the fan-in of each changed sink from the new netlist into the layout
class Patch:
    def __init__(self, new, layout, cells, transparent, prefix):
        self.new, self.layout = new, layout
        self.cells = cells
        self.transparent = transparent
        self.prefix = prefix

        # Key the layout's own nets. Names of the synthesis cannot be trusted
        # there: the release's repairs reused cells in inverter pairs, so a
        # cell may keep its name and drive the complement.
        self.layout_structure = Structure(layout, cells, transparent)
        self.new_structure = Structure(new, cells, transparent)
        self.new_structure.interned = self.layout_structure.interned
        self.new_structure.inverse = self.layout_structure.inverse = {}
        self.layout_by_key = {}
        # An input port is taken behind its input buffer, as the release's own
        # logic takes it.
        for net in list(self.layout_structure.driver):
            instance, pin = self.layout_structure.driver[net]
            master, pins = layout.instances[instance]
            if base_type(master) in transparent:
                inputs = [self.layout_structure.resolve(value) for name, value in pins.items()
                          if pin_direction(cells, master, name) != "output"]
                if not inputs or inputs[0] in self.layout_structure.driver or inputs[0] not in layout.inputs:
                    continue
            self.layout_by_key.setdefault(self.layout_structure.key(net), (instance, pin))
        self.instances = {}
        self.nets = set()
        self.reused = 0

    def through_buffers(self, net):
        # Buffers of the new netlist are not copied: the repair after the
        # patch buffers the new nets for the layout's own loads.
        structure = self.new_structure
        net = structure.resolve(net)
        while net in structure.driver:
            instance, pin = structure.driver[net]
            master, pins = self.new.instances[instance]
            if base_type(master) not in self.transparent:
                break
            inputs = [value for name, value in pins.items() if pin_direction(self.cells, master, name) != "output"]
            net = structure.resolve(inputs[0])
        return net

    def reference(self, net):
        structure = self.new_structure
        net = self.through_buffers(net)
        if net.startswith("1'b"):
            return self.constant(net)
        if net not in structure.driver:
            match = self.layout_by_key.get(structure.key(net))
            if match is not None:
                self.reused += 1
                return {"pin": list(match)}
            return {"port": net}
        instance, pin = structure.driver[net]
        master = self.new.instances[instance][0]
        if structure.is_state(master):
            if instance not in self.layout.instances:
                raise SystemExit(f"eco_patch: {instance} of the new netlist is not in the layout")
            return {"pin": [instance, pin]}
        match = self.layout_by_key.get(structure.key(net))
        if match is not None:
            self.reused += 1
            return {"pin": list(match)}
        return self.copy(instance)

    def constant(self, value):
        name = f"{self.prefix}tie{value[-1]}"
        if name not in self.instances:
            master, pin = ("sg13g2_tiehi", "L_HI") if value.endswith("1") else ("sg13g2_tielo", "L_LO")
            self.instances[name] = {"name": name, "master": master, "pins": {pin: {"new": f"{name}_net"}}}
            self.nets.add(f"{name}_net")
        return {"new": f"{name}_net"}

    def copy(self, instance):
        # add one gate of the new netlist, and what it needs, depth first
        name = self.prefix + instance.strip("_")
        pending = [instance]
        while pending:
            current = pending[-1]
            current_name = self.prefix + current.strip("_")
            if current_name in self.instances:
                pending.pop()
                continue
            master, pins = self.new.instances[current]
            connections = {}
            meanings = {}
            waiting = False
            for pin, net in sorted(pins.items()):
                if pin_direction(self.cells, master, pin) == "output":
                    connections[pin] = {"new": self.prefix + "n" + self.new_structure.resolve(net).strip("_")}
                    meanings[pin] = self.new_structure.resolve(net)
                    continue
                resolved = self.through_buffers(net)
                meanings[pin] = resolved
                driver = self.new_structure.driver.get(resolved)
                if driver is not None and not self.new_structure.is_state(self.new.instances[driver[0]][0]) \
                        and self.new_structure.key(resolved) not in self.layout_by_key \
                        and self.prefix + driver[0].strip("_") not in self.instances:
                    pending.append(driver[0])
                    waiting = True
                    continue
                connections[pin] = self.reference(resolved)
            if waiting:
                continue
            pending.pop()
            for reference in connections.values():
                if "new" in reference:
                    self.nets.add(reference["new"])
            self.instances[current_name] = {"name": current_name, "master": master, "pins": connections,
                                            "source": current, "meanings": meanings}
        output = [reference for pin, reference in self.instances[name]["pins"].items()
                  if pin_direction(self.cells, self.new.instances[instance][0], pin) == "output"]
        return output[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old-rtl", required=True, help="elaborated released RTL (JSON)")
    parser.add_argument("--new-rtl", required=True, help="elaborated patched RTL (JSON)")
    parser.add_argument("--new-synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the released layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once each")
    parser.add_argument("--prefix", default="eco12_", help="prefix of new instance and net names")
    parser.add_argument("--vectors", type=int, default=4096, help="random vectors of the patch's check")
    parser.add_argument("--seed", default="1", help="seed of the random vectors")
    parser.add_argument("--spoil", action="store_true",
                        help="connect one reused net to the wrong layout cell, to show that the check fails")
    parser.add_argument("--merge-map", help="map of the registers that the base's synthesis merged")
    parser.add_argument("--out", required=True, help="patch file")
    arguments = parser.parse_args()

    # state inputs and outputs whose logic the RTL change touches
    changed, missing = changed_rtl_sinks(arguments.old_rtl, arguments.new_rtl)
    print(f"eco_patch: {len(changed)} state inputs or outputs changed in the RTL, {len(missing)} gone")
    for label, pin in changed + missing:
        print(f"eco_patch:   {label} {pin}")
    if missing:
        raise SystemExit("eco_patch: the patched RTL drops state inputs or outputs, which this ECO does not handle")

    # A change that parts one register from those merged with it has no
    # cell of its own to go to in the layout.
    if arguments.merge_map:
        from merge_map import check_merges
        problems = check_merges(arguments.merge_map, changed, arguments.new_rtl)
        for problem in problems:
            print(f"eco_patch: {problem}")
        if problems:
            raise SystemExit("eco_patch: FAIL, the change splits registers that synthesis merged")
        print("eco_patch: the change splits no register that synthesis merged")

    cells = read_liberty(arguments.lib)
    transparent = {base_type(name) for name, cell in cells.items()
                   if not cell["state"] and len(cell["functions"]) == 1
                   and list(cell["functions"].values())[0].strip() == "A"}
    new = Netlist(arguments.new_synth)
    layout = Netlist(arguments.layout)
    print(f"eco_patch: {len(new.instances)} cells in the new netlist and {len(layout.instances)} in the layout")

    # find each changed sink in the new netlist by its register or instance name
    registers = {}
    for instance, (master, pins) in new.instances.items():
        registers[re.sub(r"\$_[A-Z0-9_]+_$", "", instance)] = instance
    patch = Patch(new, layout, cells, transparent, arguments.prefix)
    sinks = []
    for label, pin in changed:
        if label == "PORT":
            raise SystemExit(f"eco_patch: output {pin} changed, which this ECO does not handle")
        instance = registers.get(label)
        if instance is None:
            raise SystemExit(f"eco_patch: no cell of the new netlist holds {label}")
        master, pins = new.instances[instance]
        # The elaboration can keep an enable, reset or set pin that the
        # library flop lacks. Synthesis folds the enable into the D logic and
        # takes a reset or set at the flop's clear or preset pin, so the
        # change is copied there.
        targets = [pin]
        if pin == "E" and pin not in pins:
            targets = ["D"]
        elif pin in ("R", "S") and pin not in pins:
            targets = sorted(cells[master]["resets"]) or [pin]
        for target in targets:
            if target not in pins:
                raise SystemExit(f"eco_patch: {instance} has no pin {target}")
            if any(sink["instance"] == instance and sink["pin"] == target for sink in sinks):
                continue
            reference = patch.reference(pins[target])
            sinks.append({"instance": instance, "pin": target, "net": reference})
            print(f"eco_patch: {instance}/{target} takes {reference}")

    # for the check's self-test, give one reused input another cell's net
    if arguments.spoil:
        references = [(instance, pin, reference) for instance in patch.instances.values()
                      for pin, reference in sorted(instance["pins"].items()) if "pin" in reference]
        first, pin, reference = references[0]
        other = next(item[2] for item in references if item[2] != reference)
        first["pins"][pin] = other
        print(f"eco_patch: spoiled {first['name']}/{pin}, now on {other['pin'][0]}/{other['pin'][1]}")

    # Simulate the new netlist and the patched layout side by side: every pin
    # of every new cell and every changed input must carry the same values in
    # both. A patch that differs anywhere is not written. Pins inside the
    # cones are checked too, because a peak decision rarely passes all of its
    # compares under random values and hides a wrong input behind them.
    reference_simulator = Simulator(new, cells, arguments.vectors, arguments.seed)
    patched_simulator = Simulator(patched_layout(layout, patch, sinks), cells, arguments.vectors, arguments.seed)
    checked = differing = 0
    for instance in patch.instances.values():
        pins = patched_simulator.netlist.instances[instance["name"]][1]
        for pin, meaning in instance.get("meanings", {}).items():
            checked += 1
            if reference_simulator.value(meaning) != patched_simulator.value(pins[pin]):
                differing += 1
                if differing <= 10:
                    print(f"eco_patch: {instance['name']}/{pin} differs from {meaning} of the new netlist")
    for sink in sinks:
        master, pins = new.instances[sink["instance"]]
        expected = reference_simulator.value(pins[sink["pin"]])
        got = patched_simulator.value(patched_simulator.netlist.instances[sink["instance"]][1][sink["pin"]])
        misses = bin(expected ^ got).count("1")
        checked += 1
        differing += misses > 0
        print(f"eco_patch: {sink['instance']}/{sink['pin']} agrees with the new netlist in "
              f"{arguments.vectors - misses} of {arguments.vectors} random vectors")
    print(f"eco_patch: {checked - differing} of {checked} pins of the patch agree with the new netlist "
          f"in {arguments.vectors} random vectors")
    if differing:
        raise SystemExit(f"eco_patch: FAIL, {differing} pins differ from the new netlist after the patch")

    print(f"eco_patch: {len(patch.instances)} cells to add, {len(patch.nets)} new nets, "
          f"{patch.reused} connections to nets of the layout")
    masters = defaultdict(int)
    for instance in patch.instances.values():
        masters[instance["master"]] += 1
    for master, count in sorted(masters.items()):
        print(f"eco_patch:   {count:4d} {master}")
    # one Tcl list a line: new nets, new cells with their pins, then the sinks
    def words(reference):
        kind = next(iter(reference))
        value = reference[kind]
        return [kind] + (value if isinstance(value, list) else [value])

    def line(*items):
        return " ".join("{" + str(item) + "}" for item in items) + "\n"

    with open(arguments.out, "w") as handle:
        handle.write("# functional ECO patch, written by scripts/eco_patch.py\n")
        for label, pin in changed:
            handle.write(line("changed", label, pin))
        for net in sorted(patch.nets):
            handle.write(line("net", net))
        for instance in sorted(patch.instances.values(), key=lambda item: item["name"]):
            handle.write(line("cell", instance["name"], instance["master"], instance.get("source", "")))
            for pin, reference in sorted(instance["pins"].items()):
                handle.write(line("pin", instance["name"], pin, *words(reference)))
        for sink in sinks:
            handle.write(line("sink", sink["instance"], sink["pin"], *words(sink["net"])))


if __name__ == "__main__":
    sys.exit(main())
