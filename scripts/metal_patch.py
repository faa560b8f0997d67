#!/usr/bin/env python3
"""Metal-only ECO patch: rectify the layout's netlist with spare cells"""

import argparse
import collections
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import (Netlist, Patch, Simulator, base_type, changed_rtl_sinks, pin_direction,  # noqa: E402
                       read_liberty)

# Rough count of two-input spare gates that one library gate takes, for
# choosing between rectifications before the cone is mapped.
def gate_cost(cells, master):
    inputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "input"]
    return max(1, len(inputs) - 1) + (1 if re.search(r"_(and|or)\d", master) else 0)


# Random values with a bias in two thirds of the vectors, mostly 0 in one
# third and mostly 1 in another, so that wide compares such as a count
# being 0 take both values. Uniform values alone made such terms constant.
class BiasedSimulator(Simulator):
    def leaf(self, name):
        if name in ("PORT:scan_en", "PORT:test_mode"):
            return 0
        generator = random.Random(f"{self.seed}:{name}")
        words = [generator.getrandbits(self.width) for _ in range(4)]
        third = self.width // 3
        sparse = ((1 << (2 * third)) - 1) ^ ((1 << third) - 1)
        dense = self.mask ^ ((1 << (2 * third)) - 1)
        uniform = (1 << third) - 1
        return ((words[0] & uniform) | (words[0] & words[1] & words[2] & words[3] & sparse)
                | ((words[0] | words[1] | words[2] | words[3]) & dense))


def register_map(netlist):
    registers = {}
    for instance in netlist.instances:
        registers[re.sub(r"\$_[A-Z0-9_]+_$", "", instance)] = instance
    return registers


def changed_sinks(arguments, cells, new, layout):
    changed, missing = changed_rtl_sinks(arguments.old_rtl, arguments.new_rtl)
    print(f"metal_patch: {len(changed)} state inputs or outputs changed in the RTL, {len(missing)} gone")
    if missing:
        raise SystemExit("metal_patch: the patched RTL drops state inputs or outputs")
    registers = register_map(new)
    sinks = []
    for label, pin in changed:
        if label == "PORT":
            raise SystemExit(f"metal_patch: output {pin} changed, which this ECO does not handle")
        instance = registers.get(label)
        if instance is None:
            raise SystemExit(f"metal_patch: no cell of the new netlist holds {label}")
        if instance not in layout.instances:
            raise SystemExit(f"metal_patch: {instance} of the new netlist is not in the layout")
        master, pins = new.instances[instance]
        targets = [pin]
        if pin == "E" and pin not in pins:
            targets = ["D"]
        elif pin in ("R", "S") and pin not in pins:
            targets = sorted(cells[master]["resets"]) or [pin]
        for target in targets:
            if (instance, target) not in sinks:
                sinks.append((instance, target))
    return changed, sinks


class Rectifier:
    def __init__(self, arguments):
        self.cells = read_liberty(arguments.lib)
        self.transparent = {base_type(name) for name, cell in self.cells.items()
                            if not cell["state"] and len(cell["functions"]) == 1
                            and list(cell["functions"].values())[0].strip() == "A"}
        self.new = Netlist(arguments.new_synth)
        self.layout = Netlist(arguments.layout)
        self.changed, self.sinks = changed_sinks(arguments, self.cells, self.new, self.layout)
        self.vectors, self.seed = arguments.vectors, arguments.seed
        self.reference = BiasedSimulator(self.new, self.cells, self.vectors, self.seed)
        self.depth = arguments.depth
        self.patch = Patch(self.new, self.layout, self.cells, self.transparent, "x")
        self.work = self.copy(self.layout)
        self.seeds = {}
        self.restart()
        self.mask = self.simulator.mask
        self.original = self.simulator
        self.port_nets = {self.structure.resolve(port): port for port in self.layout.outputs}

    @staticmethod
    def copy(netlist):
        copied = Netlist.__new__(Netlist)
        copied.inputs, copied.outputs, copied.buses = netlist.inputs, netlist.outputs, netlist.buses
        copied.aliases = dict(netlist.aliases)
        copied.instances = dict(netlist.instances)
        return copied

    # simulate the working netlist, with the values of the new nets given
    def restart(self):
        self.simulator = BiasedSimulator(self.work, self.cells, self.vectors, self.seed)
        self.simulator.values.update(self.seeds)
        self.structure = self.simulator.structure

    def combinational(self, master):
        cell = self.cells.get(master)
        return cell is not None and not cell["state"]

    def outputs(self, master, pins):
        return [pin for pin in pins if pin_direction(self.cells, master, pin) == "output"]

    def inputs(self, master, pins):
        return [pin for pin in pins if pin_direction(self.cells, master, pin) != "output"]

    # nets behind a sink, up to registers, ports or the depth
    def fanin(self, net, depth):
        structure = self.structure
        found = {}
        frontier = [structure.resolve(net)]
        for level in range(depth + 1):
            following = []
            for current in frontier:
                if current in found or current.startswith("1'b"):
                    continue
                found[current] = level
                if current not in structure.driver:
                    continue
                instance, _ = structure.driver[current]
                master, pins = self.work.instances[instance]
                if not self.combinational(master):
                    continue
                following += [structure.resolve(pins[pin]) for pin in self.inputs(master, pins)]
            frontier = following
        return found

    # gates and sinks ahead of a net, in topological order
    def fanout(self, net, limit=3000):
        structure = self.structure
        gates = []
        seen_gates = set()
        sinks = []
        nets = {net}
        work = [net]
        while work:
            current = work.pop()
            for instance, pin in structure.loads.get(current, []):
                master, pins = self.work.instances[instance]
                if not self.combinational(master):
                    sinks.append((instance, pin))
                    continue
                if instance in seen_gates:
                    continue
                seen_gates.add(instance)
                gates.append(instance)
                if len(gates) > limit:
                    return None
                for output in self.outputs(master, pins):
                    target = structure.resolve(pins[output])
                    if target not in nets:
                        nets.add(target)
                        work.append(target)
            if current in self.port_nets:
                sinks.append(("PORT", self.port_nets[current]))
        order = []
        placed = set()
        pending = list(gates)
        inside = set(gates)
        while pending:
            progress = []
            for instance in pending:
                master, pins = self.work.instances[instance]
                ready = True
                for pin in self.inputs(master, pins):
                    source = structure.resolve(pins[pin])
                    driver = structure.driver.get(source)
                    if source != net and driver and driver[0] in inside and driver[0] not in placed:
                        ready = False
                        break
                if ready:
                    progress.append(instance)
            if not progress:
                raise SystemExit(f"metal_patch: combinational loop ahead of {net}")
            for instance in progress:
                placed.add(instance)
                order.append(instance)
            pending = [instance for instance in pending if instance not in placed]
        return order, sorted(set(sinks)), nets

    def evaluate(self, order, overrides):
        structure = self.structure
        values = dict(overrides)
        for instance in order:
            master, pins = self.work.instances[instance]
            environment = {}
            for pin in self.inputs(master, pins):
                source = structure.resolve(pins[pin])
                environment[pin] = values[source] if source in values else self.simulator.value(source)
            for output in self.outputs(master, pins):
                target = structure.resolve(pins[output])
                if target in overrides:
                    continue
                values[target] = eval(self.simulator.function(master, output), {}, environment) & self.mask
        return values

    def sink_net(self, sink):
        instance, pin = sink
        if instance == "PORT":
            return self.structure.resolve(pin)
        return self.structure.resolve(self.work.instances[instance][1][pin])

    def sink_value(self, values, sink):
        net = self.sink_net(sink)
        return values[net] if net in values else self.simulator.value(net)

    # What a net must carry so that every sink ahead of it that is right stays
    # right, and as many wrong ones as can be are put right
    def requirement(self, net, targets):
        cone = self.fanout(net)
        if cone is None:
            return None
        order, sinks, nets = cone
        wrong = [sink for sink in sinks if sink in targets and self.sink_value({}, sink) != targets[sink]]
        if not wrong:
            return None
        forced = [self.evaluate(order, {net: 0}), self.evaluate(order, {net: self.mask})]
        allowed = [self.mask, self.mask]
        for sink in sinks:
            if sink in wrong:
                continue
            target = targets.get(sink, self.sink_value({}, sink))
            for value in (0, 1):
                allowed[value] &= ~(self.sink_value(forced[value], sink) ^ target) & self.mask
        fixed = []
        for sink in wrong:
            trial = [allowed[value] & ~(self.sink_value(forced[value], sink) ^ targets[sink]) & self.mask
                     for value in (0, 1)]
            if ~(trial[0] | trial[1]) & self.mask:
                continue
            allowed = trial
            fixed.append(sink)
        if not fixed:
            return None
        need_one = allowed[1] & ~allowed[0] & self.mask
        need_zero = allowed[0] & ~allowed[1] & self.mask

        # A net whose sinks see it in few vectors is not tried, because
        # nearly any net would fit it there.
        if min(bin(need_one).count("1"), bin(need_zero).count("1")) < self.simulator.width // 128:
            return None
        return {"net": net, "covered": fixed, "sinks": sinks, "fanout_nets": nets,
                "need_one": need_one, "need_zero": need_zero, "old": self.simulator.value(net)}

    def fits(self, value, requirement):
        return (value & requirement["need_zero"]) == 0 and (~value & requirement["need_one"] & self.mask) == 0

    def balanced(self, value):
        ones = bin(value).count("1")
        width = self.simulator.width
        return width // 32 < ones < width - width // 32

    # gates of the new netlist that a net needs, with the layout nets it
    # reuses; None where it would read the rectified net's own fan-out
    def cone(self, net, forbidden, signatures):
        new_structure = self.patch.new_structure
        gates = {}
        reused = {}
        stack = [self.patch.through_buffers(net)]
        while stack:
            current = stack.pop()
            if current in reused or current in gates:
                continue
            match = self.layout_net(current, signatures)
            driver = new_structure.driver.get(current)
            combinational = driver is not None and self.combinational(self.new.instances[driver[0]][0])
            if match is not None and match not in forbidden:
                reused[current] = match
                continue
            if not combinational:
                return None
            instance, _ = driver
            master, pins = self.new.instances[instance]
            gates[current] = instance
            for pin in self.inputs(master, pins):
                source = self.patch.through_buffers(pins[pin])
                if not source.startswith("1'b"):
                    stack.append(source)
        return gates, reused

    # a net of the working layout with the same structure and value, or with
    # the same value where that value is not nearly constant
    def layout_net(self, net, signatures):
        new_structure = self.patch.new_structure
        if net.startswith("1'b"):
            return None
        value = self.reference.value(net)
        key = new_structure.key(net)
        match = self.patch.layout_by_key.get(key)
        if match is not None:
            instance, pin = match
            found = self.structure.resolve(self.work.instances[instance][1][pin])
            if self.simulator.value(found) == value:
                return found
        if net not in new_structure.driver and net in self.layout.inputs:
            return net
        if self.balanced(value):
            return signatures.get(value)
        return None

    def new_fanin(self, net):
        structure = self.patch.new_structure
        found = set()
        stack = [structure.resolve(net)]
        while stack:
            current = stack.pop()
            if current in found or current.startswith("1'b"):
                continue
            found.add(current)
            driver = structure.driver.get(current)
            if driver is None:
                continue
            master, pins = self.new.instances[driver[0]]
            if not self.combinational(master):
                continue
            stack += [structure.resolve(pins[pin]) for pin in self.inputs(master, pins)]
        return found

    # the cheapest new function of a net: a net of the new netlist or of the
    # layout, or the old value ORed or ANDed with one
    def realize(self, requirement, new_pool, layout_pool, signatures):
        forbidden = requirement["fanout_nets"]
        old = requirement["old"]
        best = None
        sources = [("new", net) for net in sorted(new_pool)] + \
                  [("layout", net) for net in sorted(layout_pool) if net not in forbidden]
        for kind, source in sources:
            value = self.reference.value(source) if kind == "new" else self.simulator.value(source)
            for inverted in (False, True):
                term = value ^ (self.mask if inverted else 0)
                for form, result in (("net", term), ("or", old | term), ("and", old & term)):
                    if not self.fits(result, requirement):
                        continue
                    if kind == "new":
                        found = self.cone(source, forbidden, signatures)
                        if found is None:
                            continue
                        gates, reused = found
                    else:
                        gates, reused = {}, {}
                    cost = sum(gate_cost(self.cells, self.new.instances[gate][0]) for gate in gates.values())
                    cost += inverted + (form != "net")
                    candidate = {"kind": kind, "source": source, "inverted": inverted, "form": form,
                                 "gates": gates, "reused": reused, "cost": cost}
                    if best is None or cost < best["cost"]:
                        best = candidate
                    break
            if best is not None and best["cost"] == 0:
                break
        return best

    def run(self, arguments):
        targets = {}
        for instance, pin in self.sinks:
            targets[(instance, pin)] = self.reference.value(self.new.instances[instance][1][pin])
        new_pools = {sink: self.new_fanin(self.new.instances[sink[0]][1][sink[1]]) for sink in self.sinks}
        chosen = []
        for step in range(arguments.steps):
            wrong = [sink for sink in self.sinks if self.sink_value({}, sink) != targets[sink]]
            print(f"metal_patch: step {step + 1}, {len(wrong)} of {len(self.sinks)} changed inputs differ "
                  f"from the new netlist in {self.simulator.width} random vectors")
            if not wrong:
                break

            # layout nets behind the wrong inputs, by value, for reuse
            layout_pool = {}
            for sink in wrong:
                for net, level in self.fanin(self.sink_net(sink), 40).items():
                    layout_pool[net] = min(level, layout_pool.get(net, level))
            signatures = {}
            for net in sorted(layout_pool, key=lambda name: (layout_pool[name], name)):
                value = self.simulator.value(net)
                if self.balanced(value):
                    signatures.setdefault(value, net)

            candidates = {}
            for sink in wrong:
                for net, level in self.fanin(self.sink_net(sink), self.depth).items():
                    candidates[net] = min(level, candidates.get(net, level))
            options = []
            for net in sorted(candidates, key=lambda name: (candidates[name], name)):
                requirement = self.requirement(net, targets)
                if requirement is None:
                    continue
                # nets of the new netlist behind changed inputs of the same unit
                units = {sink[0].rsplit(".", 1)[0] for sink in requirement["covered"]}
                new_pool = set()
                for sink, pool in new_pools.items():
                    if sink[0].rsplit(".", 1)[0] in units:
                        new_pool |= pool
                near_pool = {name for name, level in layout_pool.items() if level <= self.depth + 4}
                best = self.realize(requirement, new_pool, near_pool, signatures)
                if best is not None:
                    options.append((requirement, best))
            if not options:
                names = ", ".join(f"{instance}/{pin}" for instance, pin in sorted(wrong))
                raise SystemExit(f"metal_patch: FAIL, no net of the layout rectifies {names}")
            requirement, best = min(options, key=lambda item: (item[1]["cost"] / len(item[0]["covered"]),
                                                               -len(item[0]["covered"]), item[0]["net"]))
            self.apply(requirement, best, len(chosen))
            chosen.append((requirement, best))
            print(f"metal_patch: rectify {requirement['net']} as {describe(best)}, "
                  f"cost {best['cost']}, for {len(requirement['covered'])} inputs")
        else:
            raise SystemExit(f"metal_patch: FAIL, inputs still differ after {arguments.steps} rectifications")
        return chosen, targets

    # move the net's loads to the new function in the working netlist
    def apply(self, requirement, best, index):
        net = requirement["net"]
        name = f"eco_rectified_{index}"
        source = self.reference.value(best["source"]) if best["kind"] == "new" else self.simulator.value(best["source"])
        term = source ^ (self.mask if best["inverted"] else 0)
        value = {"net": term, "or": requirement["old"] | term, "and": requirement["old"] & term}[best["form"]]
        requirement["new_net"] = name
        for instance, (master, pins) in list(self.work.instances.items()):
            changed = {pin: name for pin, connected in pins.items()
                       if pin_direction(self.cells, master, pin) != "output" and self.structure.resolve(connected) == net}
            if changed:
                self.work.instances[instance] = (master, {**pins, **changed})
        for port, connected in list(self.work.aliases.items()):
            if port in self.layout.outputs and self.structure.resolve(connected) == net:
                self.work.aliases[port] = name
        self.seeds[name] = value
        requirement["driver"] = list(self.structure.driver[net])
        self.restart()

    # the chosen functions as one Verilog module of expressions, for mapping
    def write_cone(self, chosen, directory):
        gates = {}
        reused = {}
        for _, best in chosen:
            best["direct"] = not best["gates"] and not best["inverted"] and best["form"] == "net"
            if not best["direct"]:
                gates.update(best["gates"])
                reused.update(best["reused"])
        names = {}
        inputs = {}

        def input_port(layout_net):
            if layout_net not in inputs:
                inputs[layout_net] = f"in_{len(inputs)}"
            return inputs[layout_net]
        for net, layout_net in sorted(reused.items()):
            names[net] = input_port(layout_net)
        for index, net in enumerate(sorted(gates)):
            names[net] = f"w_{index}"
        lines = []
        for net in sorted(gates):
            instance = gates[net]
            master, pins = self.new.instances[instance]
            output = [pin for pin in self.outputs(master, pins)
                      if self.patch.new_structure.resolve(pins[pin]) == net][0]
            text = self.cells[master]["functions"][output]
            environment = {}
            for pin in self.inputs(master, pins):
                source = self.patch.through_buffers(pins[pin])
                environment[pin] = names.get(source, source)
            expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*",
                                lambda match: environment.get(match.group(0), match.group(0)), text)
            expression = expression.replace("!", "~").replace("*", " & ").replace("+", " | ")
            lines.append(f"  assign {names[net]} = {expression};")
        outputs = []
        plan = {"inputs": {}, "outputs": []}
        for index, (requirement, best) in enumerate(chosen):
            entry = {"port": f"out_{index}", "net": requirement["net"], "driver": requirement["driver"],
                     "covered": [list(sink) for sink in requirement["covered"]],
                     "sinks": [list(sink) for sink in requirement["sinks"]], "function": describe(best)}
            if best["direct"]:
                if best["kind"] == "new":
                    entry["direct"] = self.net_reference(best["reused"][best["source"]])
                else:
                    entry["direct"] = self.net_reference(best["source"])
                plan["outputs"].append(entry)
                continue
            if best["kind"] == "new":
                term = names.get(best["source"]) or input_port(best["reused"][best["source"]])
            else:
                term = input_port(best["source"])
            term = f"~{term}" if best["inverted"] else term
            if best["form"] != "net":
                old = input_port(requirement["net"])
                term = f"{old} {'|' if best['form'] == 'or' else '&'} {term}"
            lines.append(f"  assign out_{index} = {term};")
            outputs.append(f"out_{index}")
            plan["outputs"].append(entry)
        for layout_net, port in inputs.items():
            plan["inputs"][port] = self.net_reference(layout_net)
        ports = sorted(inputs.values(), key=lambda name: int(name[3:])) + outputs
        with open(os.path.join(directory, "cone.v"), "w") as handle:
            handle.write("// rectification cones of the metal-only ECO, written by scripts/metal_patch.py\n")
            handle.write(f"module eco_cone ({', '.join(ports)});\n")
            for port in sorted(inputs.values(), key=lambda name: int(name[3:])):
                handle.write(f"  input {port};\n")
            for port in outputs:
                handle.write(f"  output {port};\n")
            for index in range(len(gates)):
                handle.write(f"  wire w_{index};\n")
            handle.write("\n".join(lines) + "\nendmodule\n")
        return plan

    # a net by its driver in the base layout, or by its port
    def net_reference(self, net):
        if net.startswith("eco_rectified_"):
            raise SystemExit(f"metal_patch: a cone reads the new net {net}, which this ECO does not handle")
        driver = self.structure.driver.get(net)
        if driver is None:
            if net in self.layout.inputs:
                return {"port": net}
            raise SystemExit(f"metal_patch: layout net {net} has no driver")
        return {"pin": list(driver)}


def describe(best):
    term = f"{'the complement of ' if best['inverted'] else ''}{best['kind']} net {best['source']}"
    if best["gates"]:
        term += f" ({len(best['gates'])} gates of the new netlist)"
    if best["form"] == "net":
        return term
    return f"its old value {best['form'].upper()} {term}"


def cone_command(arguments):
    # A change that parts one register from those that synthesis merged with
    # it has no flip-flop of its own in the layout.
    if arguments.merge_map:
        from merge_map import check_merges
        changed, _ = changed_rtl_sinks(arguments.old_rtl, arguments.new_rtl)
        problems = check_merges(arguments.merge_map, changed, arguments.new_rtl)
        for problem in problems:
            print(f"metal_patch: {problem}")
        if problems:
            raise SystemExit("metal_patch: FAIL, the change splits registers that synthesis merged")
        print("metal_patch: the change splits no register that synthesis merged")
    rectifier = Rectifier(arguments)
    chosen, targets = rectifier.run(arguments)
    os.makedirs(arguments.out_dir, exist_ok=True)
    plan = rectifier.write_cone(chosen, arguments.out_dir)
    plan["changed"] = [list(item) for item in rectifier.changed]
    plan["targets"] = [list(sink) for sink in sorted(targets)]
    with open(os.path.join(arguments.out_dir, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)

    # every library cell but the spare types is barred from the mapping
    spare_types = set(arguments.spare_type)
    barred = sorted(name for name, cell in rectifier.cells.items()
                    if name.startswith("sg13g2_") and name not in spare_types)
    with open(os.path.join(arguments.out_dir, "dont_use.txt"), "w") as handle:
        handle.write("\n".join(barred) + "\n")
    print(f"metal_patch: {len(plan['outputs'])} rectified nets, {len(plan['inputs'])} layout nets read by the cones")


# placed components of a DEF, by name: master and middle in um
def read_components(path):
    components = {}
    dbu = 1000.0
    sizes = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed:
                    components[words[1].replace("\\", "")] = (words[2], int(placed.group(1)) / dbu,
                                                             int(placed.group(2)) / dbu)
    return components


TIE_NET = re.compile(r"spare_\d+_tie_\d+_net$")
SPARE = re.compile(r"spare_(\d+)_")


def free_spares(layout, cells):
    spares = {}
    for instance, (master, pins) in layout.instances.items():
        if not SPARE.match(instance) or "_tie_" in instance or not cells.get(master):
            continue
        inputs = [pins.get(pin) for pin, direction in cells[master]["pins"].items()
                  if direction == "input" and pin != "CLK"]
        outputs = [pins.get(pin) for pin, direction in cells[master]["pins"].items() if direction == "output"]
        if all(net and TIE_NET.match(layout.aliases.get(net, net)) for net in inputs) and not any(outputs):
            spares[instance] = master
    return spares


def unit_of(sinks):
    parts = [instance.split(".")[:-1] for instance, _ in sinks]
    common = parts[0]
    for other in parts[1:]:
        size = 0
        while size < min(len(common), len(other)) and common[size] == other[size]:
            size += 1
        common = common[:size]
    return ".".join(common) or "top"


def bind_command(arguments):
    rectifier = Rectifier(arguments)
    cells, layout = rectifier.cells, rectifier.layout
    structure = rectifier.structure
    plan = json.load(open(arguments.plan))
    mapped = Netlist(arguments.mapped) if any("direct" not in entry for entry in plan["outputs"]) else None
    components = read_components(arguments.base_def)
    spare_types = set(arguments.spare_type)
    prefix = arguments.prefix

    def resolve_mapped(net):
        seen = 0
        while net in mapped.aliases and seen < 100:
            net = mapped.aliases[net]
            seen += 1
        return net

    def reference_net(reference):
        kind = next(iter(reference))
        if kind == "pin":
            instance, pin = reference["pin"]
            return structure.resolve(layout.instances[instance][1][pin])
        return structure.resolve(reference[kind])

    def place_of(instance):
        if instance not in components:
            raise SystemExit(f"metal_patch: {instance} has no place in the base layout")
        return components[instance][1:]

    # gates of the mapped cones, their pins as layout or new nets
    outputs = {entry["port"]: entry for entry in plan["outputs"] if "direct" not in entry}
    gates = {}
    if mapped is not None:
        for name, (master, pins) in mapped.instances.items():
            if master not in spare_types:
                raise SystemExit(f"metal_patch: FAIL, the mapping used {master}, which no spare group holds")
            connections = {}
            for pin, net in pins.items():
                net = resolve_mapped(net)
                if net in plan["inputs"]:
                    connections[pin] = ("layout", reference_net(plan["inputs"][net]), plan["inputs"][net])
                elif net in ("1'b0", "1'b1"):
                    if net == "1'b1" or pin_direction(cells, master, pin) == "output":
                        raise SystemExit(f"metal_patch: FAIL, mapped gate {name} needs a constant 1 at {pin}")
                    connections[pin] = ("tie",)
                else:
                    connections[pin] = ("new", prefix + net.strip("_").replace("$", "_"))
            gates[name] = (master, connections)
        for port in outputs:
            net = resolve_mapped(port)
            if not any(connection[0] == "new" and connection[1] == prefix + net.strip("_").replace("$", "_")
                       for _, connections in gates.values() for pin, connection in connections.items()
                       if pin_direction(cells, _, pin) == "output"):
                raise SystemExit(f"metal_patch: FAIL, mapped output {port} is not driven by a gate")
            outputs[port]["new_net"] = prefix + net.strip("_").replace("$", "_")

    # the unit of each gate: the unit of the first rectified net it reaches
    drivers_of = {}
    for name, (master, connections) in gates.items():
        for pin, connection in connections.items():
            if pin_direction(cells, master, pin) == "output":
                drivers_of[connection[1]] = name
    unit_of_gate = {}
    for entry in plan["outputs"]:
        if "direct" in entry:
            continue
        unit = unit_of(entry["covered"])
        work = [drivers_of[entry["new_net"]]]
        while work:
            name = work.pop()
            if name in unit_of_gate:
                continue
            unit_of_gate[name] = unit
            for pin, connection in gates[name][1].items():
                if connection[0] == "new" and pin_direction(cells, gates[name][0], pin) != "output":
                    work.append(drivers_of[connection[1]])

    neighbours = collections.defaultdict(list)
    for name, (master, connections) in gates.items():
        for pin, connection in connections.items():
            if connection[0] == "new":
                other = drivers_of.get(connection[1])
                if other is not None and other != name:
                    neighbours[name].append(other)
                    neighbours[other].append(name)

    # Read each net of the layout from its nearest copy in a buffer tree.
    layout_structure = rectifier.patch.layout_structure
    copies = collections.defaultdict(list)
    for net, (instance, pin) in layout_structure.driver.items():
        if layout_structure.key(net) is not None and instance in components:
            copies[layout_structure.key(net)].append(net)

    # spares within reach of each unit
    spares = free_spares(layout, cells)
    registers = collections.defaultdict(list)
    for instance, (master, x, y) in components.items():
        if re.match(r"sg13g2_s?df", master) and not SPARE.match(instance):
            for unit in set(unit_of_gate.values()):
                if instance.startswith(unit + "."):
                    registers[unit].append((x, y))
    reach = {}
    middles = {}
    report = []
    for unit in sorted(set(unit_of_gate.values())):
        places = registers[unit]
        if not places:
            raise SystemExit(f"metal_patch: FAIL, no register of {unit} in the base layout")
        middle = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        middles[unit] = middle
        near = {spare: master for spare, master in spares.items()
                if math.dist(place_of(spare), middle) <= arguments.reach}
        needed = collections.Counter(gates[name][0] for name, gate_unit in unit_of_gate.items() if gate_unit == unit)
        held = collections.Counter(near.values())
        print(f"metal_patch: {unit} around ({middle[0]:.0f}, {middle[1]:.0f}) um: "
              f"{len(set(SPARE.match(s).group(1) for s in near))} spare groups within {arguments.reach:.0f} um")
        for master in sorted(spare_types):
            print(f"metal_patch:   {master:16s} needed {needed[master]:3d}, free within reach {held[master]:3d}")
            report.append((unit, master, needed[master], held[master]))
        for master, count in sorted(needed.items()):
            if count > held[master]:
                raise SystemExit(f"metal_patch: FAIL, {unit} needs {count} {master} but the spare groups within "
                                 f"{arguments.reach:.0f} um hold {held[master]} free")
        reach[unit] = near

    # anchors: the nearest copies of the layout nets read, and the loads of
    # the rectified nets
    anchors = collections.defaultdict(list)
    for name, (master, connections) in gates.items():
        middle = middles[unit_of_gate[name]]
        for pin, connection in sorted(connections.items()):
            if connection[0] != "layout":
                continue
            options = copies.get(layout_structure.key(connection[1]), []) or [connection[1]]
            nearest = min(options, key=lambda net: (math.dist(place_of(structure.driver[structure.resolve(net)][0])
                                                              if structure.resolve(net) in structure.driver else middle,
                                                              middle), net))
            driver = structure.driver.get(structure.resolve(nearest))
            if driver is not None:
                anchors[name].append(place_of(driver[0]))
    for entry in outputs.values():
        name = drivers_of[entry["new_net"]]
        for instance, pin in structure.loads.get(entry["net"], []):
            anchors[name].append(place_of(instance))

    # place each gate between its anchors and neighbours, then bind it to the
    # nearest free spare of its type; bound places feed the next round
    targets = {}
    for name in gates:
        points = anchors[name] or [place_of(next(iter(reach[unit_of_gate[name]])))]
        targets[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    binding = {}
    for round_index in range(4):
        for _ in range(20):
            moved = {}
            for name in gates:
                points = list(anchors[name])
                for other in neighbours[name]:
                    points += [binding_place(binding, other, place_of) or targets[other]] * 2
                if points:
                    moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            targets.update(moved)
            if binding:
                break
        binding = {}
        taken = set()
        pairs = []
        for name, (master, _) in gates.items():
            for spare, spare_master in reach[unit_of_gate[name]].items():
                if spare_master == master:
                    pairs.append((math.dist(targets[name], place_of(spare)), name, spare))
        for distance, name, spare in sorted(pairs):
            if name in binding or spare in taken:
                continue
            binding[name] = spare
            taken.add(spare)
    if arguments.verbose:
        for name in sorted(binding):
            print(f"metal_patch:   {name} {gates[name][0]} {unit_of_gate[name]} target "
                  f"({targets[name][0]:.0f}, {targets[name][1]:.0f}) bound {binding[name]} "
                  f"({place_of(binding[name])[0]:.0f}, {place_of(binding[name])[1]:.0f}), anchors "
                  + " ".join(f"({x:.0f},{y:.0f})" for x, y in anchors[name]))
    length = sum(math.dist(targets[name], place_of(spare)) for name, spare in binding.items())
    print(f"metal_patch: {len(binding)} gates bound to spares, {length:.0f} um from their targets in all")

    # Copies ahead of a rectified net carry its new value, and reading one
    # would close a loop.
    ahead = set()
    for entry in plan["outputs"]:
        cone = rectifier.fanout(entry["net"])
        if cone is None:
            raise SystemExit(f"metal_patch: FAIL, the fan-out of {entry['net']} is too large to follow")
        ahead |= cone[2] - {entry["net"]}
    switched = 0
    for name in sorted(gates):
        master, connections = gates[name]
        for pin, connection in sorted(connections.items()):
            if connection[0] != "layout":
                continue
            options = [net for net in copies.get(layout_structure.key(connection[1]), [])
                       if structure.resolve(net) not in ahead]
            if len(options) < 2:
                continue
            nearest = min(options, key=lambda net: (math.dist(place_of(layout_structure.driver[net][0]),
                                                              place_of(binding[name])), net))
            if nearest != connection[1]:
                driver = list(layout_structure.driver[nearest])
                connections[pin] = ("layout", structure.resolve(nearest), {"pin": driver})
                switched += 1
    print(f"metal_patch: {switched} inputs read a nearer copy of their net")

    # A spare gate of the smallest size drives a long net too slowly for the
    # slew bound, so such a net gets a spare buffer next to its driver.
    taken = set(binding.values())
    buffer_type = arguments.buffer_type
    for net in sorted({connection[1] for _, connections in gates.values() for connection in connections.values()
                       if connection[0] == "new"}):
        driver = drivers_of[net]
        points = [place_of(binding[driver])]
        for name, (master, connections) in gates.items():
            if name != driver and any(connection == ("new", net) for connection in connections.values()):
                points.append(place_of(binding[name]))
        for entry in outputs.values():
            if entry["new_net"] == net:
                points += [place_of(instance) for instance, _ in structure.loads.get(entry["net"], [])]
        span = (max(p[0] for p in points) - min(p[0] for p in points)) + (max(p[1] for p in points) - min(p[1] for p in points))
        if span <= arguments.buffer_length or gates[driver][0] == buffer_type:
            continue
        unit = unit_of_gate[driver]
        free = [spare for spare, master in reach[unit].items() if master == buffer_type and spare not in taken]
        if not free:
            raise SystemExit(f"metal_patch: FAIL, {unit} needs another {buffer_type} for net {net} but the spare "
                             f"groups within {arguments.reach:.0f} um hold no free one")
        spare = min(free, key=lambda name: math.dist(place_of(name), points[0]))
        buffered = net + "_buffered"
        for name, (master, connections) in gates.items():
            if name != driver:
                for pin, connection in list(connections.items()):
                    if connection == ("new", net):
                        connections[pin] = ("new", buffered)
        for entry in outputs.values():
            if entry["new_net"] == net:
                entry["new_net"] = buffered
        name = f"buffer_{net}"
        gates[name] = (buffer_type, {"A": ("new", net), "X": ("new", buffered)})
        drivers_of[buffered] = name
        unit_of_gate[name] = unit
        binding[name] = spare
        taken.add(spare)
        print(f"metal_patch: net {net} spans {span:.0f} um, buffered by {spare}")

    # A buffer next to a point: a spare BUF2, or else two spare inverters,
    # an XNOR2 with one input left on its low tie serving as one.
    def add_buffer(source, radius, unit, connection, net):
        free = [spare for spare, master in spares.items() if spare not in taken and master == buffer_type
                and math.dist(place_of(spare), source) <= radius]
        if free:
            spare = min(free, key=lambda other: (math.dist(place_of(other), source), other))
            name = f"buffer_{net}"
            gates[name] = (buffer_type, {"A": connection, "X": ("new", net)})
            drivers_of[net] = name
            unit_of_gate[name] = unit
            binding[name] = spare
            taken.add(spare)
            return [spare]
        inverters = [spare for spare, master in spares.items() if spare not in taken
                     and master in ("sg13g2_inv_1", "sg13g2_xnor2_1") and math.dist(place_of(spare), source) <= radius]
        if len(inverters) < 2:
            return None
        first = min(inverters, key=lambda other: (math.dist(place_of(other), source), other))
        second = min((other for other in inverters if other != first),
                     key=lambda other: (math.dist(place_of(other), place_of(first)), other))
        middle = net + "_inverted"
        chain = []
        for spare, source_connection, output in ((first, connection, middle), (second, ("new", middle), net)):
            master = spares[spare]
            pins = {"A": source_connection, "Y": ("new", output)}
            if master == "sg13g2_xnor2_1":
                pins["B"] = ("tie",)
            name = f"buffer_{output}"
            gates[name] = (master, pins)
            drivers_of[output] = name
            unit_of_gate[name] = unit
            binding[name] = spare
            taken.add(spare)
            chain.append(spare)
        return chain

    # A far spare that reads a net of the layout would load that net's
    # driver with a long wire, so it reads a spare buffer next to the driver.
    all_free = {spare: master for spare, master in spares.items() if spare not in taken}
    for name in sorted(gates):
        master, connections = gates[name]
        for pin, connection in sorted(connections.items()):
            if connection[0] != "layout":
                continue
            driver = structure.driver.get(connection[1])
            if driver is None:
                continue
            source = place_of(driver[0])
            distance = math.dist(source, place_of(binding[name]))
            if distance <= arguments.read_length:
                continue
            buffered = prefix + "read_" + re.sub(r"[^A-Za-z0-9_]", "_", connection[1])
            if buffered not in drivers_of:
                chain = add_buffer(source, arguments.read_length, unit_of_gate[name], connection, buffered)
                if chain is None and distance <= arguments.buffer_length:
                    print(f"metal_patch: {connection[1]} is read {distance:.0f} um from its driver, unbuffered")
                    continue
                if chain is None:
                    raise SystemExit(f"metal_patch: FAIL, {name} reads {connection[1]} {distance:.0f} um from its "
                                     f"driver, and no free buffer or inverter pair lies within "
                                     f"{arguments.read_length:.0f} um of that driver")
                print(f"metal_patch: {connection[1]} is read {distance:.0f} um from its driver, "
                      f"through {' and '.join(chain)}")
            connections[pin] = ("new", buffered)

    # A net of the layout that the spares would load past the fanout limit
    # gets a spare buffer next to its driver, which takes the new reads and
    # the base loads nearest to it.
    rectified_nets = {entry["net"] for entry in plan["outputs"]}
    reads = collections.defaultdict(list)
    for name in sorted(gates):
        for pin, connection in sorted(gates[name][1].items()):
            if connection[0] == "layout":
                reads[connection[1]].append((name, pin))
    moved_loads = []
    for net, readers in sorted(reads.items()):
        base = [] if net in rectified_nets else list(structure.loads.get(net, []))
        if len(base) + len(readers) <= arguments.max_fanout:
            continue
        driver = structure.driver.get(net)
        if driver is None:
            raise SystemExit(f"metal_patch: FAIL, port net {net} would drive more than {arguments.max_fanout} loads")
        source = place_of(driver[0])
        moving = len(base) + 1 - arguments.max_fanout
        if len(readers) + moving > arguments.max_fanout:
            raise SystemExit(f"metal_patch: FAIL, {net} needs more than one buffer for its loads")
        buffered = prefix + "fanout_" + re.sub(r"[^A-Za-z0-9_]", "_", net)
        connection = gates[readers[0][0]][1][readers[0][1]]
        chain = add_buffer(source, arguments.buffer_length, unit_of_gate[readers[0][0]], connection, buffered)
        if chain is None:
            raise SystemExit(f"metal_patch: FAIL, {net} would drive {len(base) + len(readers)} loads and no free "
                             f"buffer or inverter pair lies within {arguments.buffer_length:.0f} um of its driver")
        spare = chain[-1]
        for name, pin in readers:
            gates[name][1][pin] = ("new", buffered)
        nearest = sorted(base, key=lambda load: (math.dist(place_of(load[0]), place_of(spare)), load))[:moving]
        for instance, pin in nearest:
            moved_loads.append((instance, pin, buffered))
        print(f"metal_patch: {net} would drive {len(base) + len(readers)} loads; {spare} takes "
              f"{len(readers)} new reads and {moving} of its loads")

    # For the check's self-test, give one bound gate's input another net.
    if arguments.spoil:
        for name in sorted(gates):
            master, connections = gates[name]
            reads = [pin for pin, connection in sorted(connections.items()) if connection[0] in ("layout", "new")
                     and pin_direction(cells, master, pin) != "output"]
            if len(reads) >= 2 and connections[reads[0]] != connections[reads[1]]:
                connections[reads[0]] = connections[reads[1]]
                print(f"metal_patch: spoiled {binding[name]}/{reads[0]}, now on the net of {reads[1]}")
                break

    # the patched netlist, checked against the new synthesis on fresh vectors
    patched = Netlist.__new__(Netlist)
    patched.inputs, patched.outputs, patched.buses = layout.inputs, layout.outputs, layout.buses
    patched.aliases = dict(layout.aliases)
    patched.instances = dict(layout.instances)
    moves = {}
    for entry in plan["outputs"]:
        moves[entry["net"]] = reference_net(entry["direct"]) if "direct" in entry else entry["new_net"]
    for instance, (master, pins) in layout.instances.items():
        changed = {pin: moves[structure.resolve(net)] for pin, net in pins.items()
                   if pin_direction(cells, master, pin) != "output" and structure.resolve(net) in moves}
        if changed:
            patched.instances[instance] = (master, {**pins, **changed})
    for instance, pin, net in moved_loads:
        master, pins = patched.instances[instance]
        patched.instances[instance] = (master, {**pins, pin: net})
    for name, spare in binding.items():
        master, connections = gates[name]
        pins = dict(layout.instances[spare][1])
        for pin, connection in connections.items():
            if connection[0] != "tie":
                pins[pin] = connection[1]
        patched.instances[spare] = (master, pins)
    # no loop through the bound gates
    patched_structure = BiasedSimulator(patched, cells, 64, "loops").structure
    for spare in binding.values():
        master, pins = patched.instances[spare]
        start = [patched_structure.resolve(pins[pin]) for pin in pins if pin_direction(cells, master, pin) != "output"]
        seen = set()
        while start:
            net = start.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = patched_structure.driver.get(net)
            if driver is None or not rectifier.combinational(patched.instances[driver[0]][0]):
                continue
            if driver[0] == spare:
                raise SystemExit(f"metal_patch: FAIL, the patch closes a loop through {spare}")
            driver_master, driver_pins = patched.instances[driver[0]]
            start += [patched_structure.resolve(driver_pins[pin]) for pin in driver_pins
                      if pin_direction(cells, driver_master, pin) != "output"]
    reference = BiasedSimulator(rectifier.new, cells, arguments.check_vectors, "check")
    original = BiasedSimulator(layout, cells, arguments.check_vectors, "check")
    result = BiasedSimulator(patched, cells, arguments.check_vectors, "check")
    targets_set = {tuple(sink) for sink in plan["targets"]}
    checked = differing = 0
    for entry in plan["outputs"]:
        for instance, pin in entry["sinks"]:
            net = layout.instances[instance][1][pin] if instance != "PORT" else pin
            got = result.value(patched.instances[instance][1][pin] if instance != "PORT" else pin)
            if (instance, pin) in targets_set:
                expected = reference.value(rectifier.new.instances[instance][1][pin])
            else:
                expected = original.value(net)
            misses = bin(expected ^ got).count("1")
            checked += 1
            if misses:
                differing += 1
                print(f"metal_patch: {instance}/{pin} differs from the new netlist in {misses} of "
                      f"{arguments.check_vectors} vectors")
    print(f"metal_patch: {checked - differing} of {checked} inputs behind the rectified nets agree with the new "
          f"netlist in {arguments.check_vectors} fresh random vectors")
    if differing > 0:
        raise SystemExit(f"metal_patch: FAIL, {differing} inputs differ after the patch")

    # the patch, one Tcl list a line
    def words(reference):
        kind = next(iter(reference))
        value = reference[kind]
        return [kind] + (value if isinstance(value, list) else [value])

    def line(*items):
        return " ".join("{" + str(item) + "}" for item in items) + "\n"

    with open(arguments.out, "w") as handle:
        handle.write("# metal-only ECO patch, written by scripts/metal_patch.py\n")
        for label, pin in plan["changed"]:
            handle.write(line("changed", label, pin))
        new_nets = sorted({connection[1] for _, connections in gates.values()
                           for connection in connections.values() if connection[0] == "new"})
        for net in new_nets:
            handle.write(line("net", net))
        for entry in plan["outputs"]:
            target = entry["direct"] if "direct" in entry else {"new": entry["new_net"]}
            handle.write(line("loads", *words({"pin": entry["driver"]}), *words(target)))
        for name in sorted(binding):
            spare = binding[name]
            master, connections = gates[name]
            handle.write(line("bind", spare, master, unit_of_gate[name], *place_of(spare)))
            for pin, connection in sorted(connections.items()):
                if connection[0] == "layout":
                    handle.write(line("pin", spare, pin, *words(connection[2])))
                elif connection[0] == "new":
                    handle.write(line("pin", spare, pin, "new", connection[1]))
        for instance, pin, net in moved_loads:
            handle.write(line("move", instance, pin, "new", net))
        for unit, master, needed, held in report:
            handle.write(line("reach", unit, master, needed, held, arguments.reach))
    print(f"metal_patch: {len(binding)} spares bound, {len(new_nets)} new nets, "
          f"{len(plan['outputs'])} rectified nets")
    for master, count in sorted(collections.Counter(gates[name][0] for name in binding).items()):
        print(f"metal_patch:   {count:4d} {master}")


def binding_place(binding, name, place_of):
    spare = binding.get(name)
    return place_of(spare) if spare else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cone = commands.add_parser("cone", help="find the rectified nets and write their cones")
    cone.add_argument("--old-rtl", required=True)
    cone.add_argument("--new-rtl", required=True)
    cone.add_argument("--new-synth", required=True)
    cone.add_argument("--layout", required=True)
    cone.add_argument("--lib", action="append", required=True)
    cone.add_argument("--spare-type", action="append", required=True)
    cone.add_argument("--vectors", type=int, default=8192)
    cone.add_argument("--seed", default="1")
    cone.add_argument("--depth", type=int, default=8)
    cone.add_argument("--steps", type=int, default=12)
    cone.add_argument("--merge-map", help="map of the registers that the base's synthesis merged")
    cone.add_argument("--out-dir", required=True)
    bind = commands.add_parser("bind", help="bind the mapped cones to spare cells and write the patch")
    for parser_of in (bind,):
        parser_of.add_argument("--old-rtl", required=True)
        parser_of.add_argument("--new-rtl", required=True)
        parser_of.add_argument("--new-synth", required=True)
        parser_of.add_argument("--layout", required=True)
        parser_of.add_argument("--lib", action="append", required=True)
        parser_of.add_argument("--spare-type", action="append", required=True)
        parser_of.add_argument("--vectors", type=int, default=8192)
        parser_of.add_argument("--seed", default="1")
        parser_of.add_argument("--depth", type=int, default=8)
    bind.add_argument("--plan", required=True)
    bind.add_argument("--mapped", required=True)
    bind.add_argument("--base-def", required=True)
    bind.add_argument("--reach", type=float, default=350.0, help="reach of a unit's spares in um")
    bind.add_argument("--prefix", default="eco21_")
    bind.add_argument("--buffer-length", type=float, default=200.0, help="longest new net left without a buffer, um")
    bind.add_argument("--buffer-type", default="sg13g2_buf_2")
    bind.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit")
    bind.add_argument("--read-length", type=float, default=100.0,
                      help="farthest a spare reads a net of the layout without a buffer, um")
    bind.add_argument("--check-vectors", type=int, default=16384)
    bind.add_argument("--spoil", action="store_true")
    bind.add_argument("--verbose", action="store_true")
    bind.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "cone":
        cone_command(arguments)
    else:
        bind_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
