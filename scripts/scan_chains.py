#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{},;.:=#]"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)

# Cells that pass the scan bit through unchanged or inverted: buffers, delay
# cells, inverters, lockup latches and the test_mode gates at the chain ends,
# whose other input is 1 in shift. A latch adds no shift cycle.
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", False, False),
    (re.compile(r"sg13g2_and2_\d+$"), "A", "X", False, False),
    (re.compile(r"sg13g2_and2_\d+$"), "B", "X", False, False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True, False),
    (re.compile(r"sg13g2_dl[hl]r?q?_\d+$"), "D", "Q", False, True),
    (re.compile(r"sg13g2_dl[hl]r_\d+$"), "D", "Q_N", True, True),
]

SCAN_DATA_PIN = "SCD"
FLOP_OUTPUTS = (("Q", False), ("Q_N", True))
SEARCH_DEPTH = 16


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, text, top):
        self.text = text
        self.top = top
        self.vectors = {}
        self.ports = {}
        self.instances = []
        self.parent = {}
        self.connections = {}
        self._parse()
        self._index()

    # net aliases from assign statements
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if is_constant(first):
                first, second = second, first
            self.parent[first] = second

    def _parse(self):
        blanked = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), self.text)
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(blanked)]
        position = 0
        module = None
        found = False
        module_names = set()
        cells = []

        def statement_end(start):
            index = start
            while tokens[index][0] != ";":
                index += 1
            return index

        while position < len(tokens):
            word = tokens[position][0]
            if word == "module":
                module = tokens[position + 1][0]
                module_names.add(module)
                position = statement_end(position) + 1
                continue
            if word == "endmodule":
                if module == self.top:
                    found = True
                module = None
                position += 1
                continue
            end = statement_end(position)
            if module != self.top:
                position = end + 1
                continue
            words = [token[0] for token in tokens[position:end]]
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self._declaration(words)
            elif word == "assign":
                self._assign(words[1:])
            else:
                cells.append(self._instance(tokens[position:end]))
            position = end + 1

        if not found:
            raise NetlistError(f"module {self.top} not found")
        for instance in cells:
            if instance.cell in module_names:
                raise NetlistError(f"{instance.name} is a module of the netlist; give a flat netlist")
        self.instances = cells

    def _declaration(self, words):
        kind = words[0]
        index = 1
        while index < len(words) and words[index] in ("wire", "reg", "logic", "signed"):
            index += 1
        msb = lsb = None
        if index < len(words) and words[index] == "[":
            msb, lsb = int(words[index + 1]), int(words[index + 3])
            index += 5
        for name in words[index:]:
            if name == ",":
                continue
            if msb is not None:
                self.vectors[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def bits_of(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expand(self, words):
        """Bits of an expression, most significant first."""
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
            elif "'" in word:
                bits.extend(constant_bits(word))
                index += 1
            elif index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == ":":
                    msb, lsb = int(words[index + 2]), int(words[index + 4])
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{word}[{bit}]" for bit in range(msb, lsb + step, step))
                    index += 6
                else:
                    bits.append(f"{word}[{words[index + 2]}]")
                    index += 4
            else:
                bits.extend(self.bits_of(word))
                index += 1
        return bits

    def _assign(self, words):
        pairs = []
        depth = 0
        start = 0
        for index, word in enumerate(words + [","]):
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1
            elif word == "," and depth == 0:
                pairs.append(words[start:index])
                start = index + 1
        for pair in pairs:
            equals = pair.index("=")
            left, right = self.expand(pair[:equals]), self.expand(pair[equals + 1:])
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {' '.join(pair)}")
            for left_bit, right_bit in zip(left, right):
                self.join(left_bit, right_bit)

    def _instance(self, tokens):
        words = [token[0] for token in tokens]
        index = 1
        if words[index] == "#":
            depth = 0
            index += 1
            while True:
                if words[index] == "(":
                    depth += 1
                elif words[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
        instance = Instance(words[0], words[index])
        index += 2
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != ".":
                raise NetlistError(f"{instance.name}: only named connections are supported")
            pin = words[index + 1]
            depth = 0
            start = index + 3
            index += 2
            while True:
                if words[index] == "(":
                    depth += 1
                elif words[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            expression = words[start:index]
            if expression:
                bits = self.expand(expression)
                instance.pins[pin] = bits[0] if len(bits) == 1 else bits
                instance.spans[pin] = (tokens[start][1], tokens[index - 1][2])
            index += 1
        return instance

    def _index(self):
        for instance in self.instances:
            for pin, net in instance.pins.items():
                if isinstance(net, str):
                    self.connections.setdefault(self.find(net), []).append((instance, pin))


def constant_bits(word):
    size, value = word.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    else:
        text = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in text]


def is_constant(net):
    return net.startswith("1'b")


def pass_cell(cell):
    """Input pin and output pins of a pass-through cell."""
    outputs = []
    for pattern, input_pin, output_pin, inverting, latch in PASS_CELLS:
        if pattern.match(cell):
            outputs.append((input_pin, output_pin, inverting, latch))
    return outputs


class Tracer:
    def __init__(self, netlist, chains):
        self.netlist = netlist
        self.chains = chains
        self.flops = [instance for instance in netlist.instances if SCAN_DATA_PIN in instance.pins]
        self.owner = {}
        self.scan_outputs = {}
        for index in range(chains):
            self.scan_outputs[netlist.find(f"scan_out[{index}]")] = index

    def next_stops(self, net, inverted):
        """Scan flops and scan outputs that a net reaches through pass cells."""
        stops = []
        frontier = [(net, inverted, 0, 0)]
        seen = set()
        while frontier:
            current, parity, latches, depth = frontier.pop()
            current = self.netlist.find(current)
            if current in seen or is_constant(current):
                continue
            seen.add(current)
            if current in self.scan_outputs:
                stops.append(("port", self.scan_outputs[current], parity, latches))
            for instance, pin in self.netlist.connections.get(current, []):
                if pin == SCAN_DATA_PIN:
                    stops.append(("flop", instance, parity, latches))
                    continue
                if depth >= SEARCH_DEPTH:
                    continue
                for input_pin, output_pin, inverting, latch in pass_cell(instance.cell):
                    if pin == input_pin and isinstance(instance.pins.get(output_pin), str):
                        frontier.append((instance.pins[output_pin], parity ^ inverting,
                                         latches + latch, depth + 1))
        return stops

    def trace(self, index):
        """Flops of chain index, its inversion and its faults."""
        flops = []
        faults = []
        latches = 0
        sources = [(f"scan_in[{index}]", False)]
        inverted = False
        while True:
            stops = []
            for net, parity in sources:
                stops.extend(self.next_stops(net, parity))
            place = f"after {count(len(flops), 'flop')}" + (f" ({flops[-1].name})" if flops else "")
            if not stops:
                faults.append(f"chain {index} is broken {place}")
                break
            if len(stops) > 1:
                names = ", ".join(describe(stop) for stop in stops[:4])
                faults.append(f"chain {index} forks {place} into {names}")
                break
            kind, target, parity, passed = stops[0]
            latches += passed
            if kind == "port":
                if target != index:
                    faults.append(f"chain {index} leaves on scan_out[{target}]")
                inverted = parity
                break
            if target.name in self.owner:
                faults.append(f"chain {index} meets {target.name} of chain {self.owner[target.name]}")
                break
            self.owner[target.name] = index
            flops.append(target)
            sources = [(target.pins[pin], parity ^ flip) for pin, flip in FLOP_OUTPUTS
                       if isinstance(target.pins.get(pin), str)]
        if not flops and not faults:
            faults.append(f"chain {index} has no flop")
        return flops, inverted, latches, faults


def count(number, noun):
    plural = "es" if noun.endswith("ch") else "s"
    return f"{number} {noun}" + ("" if number == 1 else plural)


def describe(stop):
    kind, target = stop[:2]
    return f"scan_out[{target}]" if kind == "port" else target.name


def write_list(path, top, results):
    """Write each chain's ports, length and inversion, then its flops in order."""
    with open(path, "w") as handle:
        handle.write(f"# Scan chains of {top}, each flop from scan_in to scan_out\n")
        for index, (flops, inverted) in enumerate(results):
            handle.write(f"chain {index} scan_in scan_in[{index}] scan_out scan_out[{index}] "
                         f"length {len(flops)} inverted {'yes' if inverted else 'no'}\n")
            for flop in flops:
                name = flop.name[1:] if flop.name.startswith("\\") else flop.name
                handle.write(f"    {name}\n")
            handle.write(f"end chain {index}\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="assabet_ncc")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lengths", help="write one line a chain: length and inversion")
    parser.add_argument("--list", help="write each chain's ports, length and flops in shift order")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="tie the scan input of the middle flop of CHAIN to 0")
    parser.add_argument("--output", help="netlist copy written by --cut")
    parser.add_argument("--spares", default=r"spare_\d+_", help="names of spare flops, which no chain may hold")
    arguments = parser.parse_args()

    # read the netlist
    print(f"scan_chains: reading {arguments.netlist}", flush=True)
    with open(arguments.netlist) as handle:
        text = handle.read()
    try:
        netlist = Netlist(text, arguments.top)
    except NetlistError as error:
        print(f"scan_chains: FAIL, {error}")
        return 1
    tracer = Tracer(netlist, arguments.chains)
    print(f"scan_chains: {len(netlist.instances)} instances, {len(tracer.flops)} scan flops", flush=True)

    # trace every chain
    faults = []
    results = []
    for index in range(arguments.chains):
        flops, inverted, latches, chain_faults = tracer.trace(index)
        results.append((flops, inverted))
        faults.extend(chain_faults)
        notes = ["broken" if chain_faults else "complete"]
        if latches:
            notes.append(count(latches, "lockup latch"))
        if inverted:
            notes.append("inverted")
        print(f"scan_chains: chain {index:2d}: {len(flops):5d} flops, {', '.join(notes)}", flush=True)

    # Every scan flop but the spares must be on a chain, and no spare may be.
    spare = re.compile(arguments.spares)
    missing = [flop.name for flop in tracer.flops if flop.name not in tracer.owner and not spare.match(flop.name)]
    if missing:
        faults.append(f"{count(len(missing), 'scan flop')} on no chain, for example {missing[0]}")
    spares = [flop.name for flop in tracer.flops if spare.match(flop.name)]
    chained = [name for name in spares if name in tracer.owner]
    if chained:
        faults.append(f"{count(len(chained), 'spare flop')} on a chain, for example {chained[0]}")
    print(f"scan_chains: {count(len(spares), 'spare flop')} off the chains", flush=True)

    if arguments.lengths:
        with open(arguments.lengths, "w") as handle:
            for flops, inverted in results:
                handle.write(f"{len(flops)} {int(inverted)}\n")

    for fault in faults:
        print(f"scan_chains: {fault}")

    # Tie one scan input to 0 in a copy, for the self-test of the checks.
    if arguments.cut is not None:
        flops = results[arguments.cut][0]
        if faults or len(flops) < 2 or not arguments.output:
            print("scan_chains: FAIL, a cut needs an intact chain of two flops or more and --output")
            return 1
        victim = flops[len(flops) // 2]
        start, end = victim.spans[SCAN_DATA_PIN]
        with open(arguments.output, "w") as handle:
            handle.write(text[:start] + "1'b0" + text[end:])
        print(f"scan_chains: chain {arguments.cut} cut at flop {len(flops) // 2} ({victim.name}), "
              f"written to {arguments.output}")
        return 0

    lengths = [len(flops) for flops, _ in results]
    if faults:
        print(f"scan_chains: FAIL, {count(len(faults), 'fault')}")
        return 1

    if arguments.list:
        write_list(arguments.list, arguments.top, results)
        print(f"scan_chains: chain list written to {arguments.list}")
    print(f"scan_chains: PASS, {arguments.chains} chains, {sum(lengths)} flops, "
          f"lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
