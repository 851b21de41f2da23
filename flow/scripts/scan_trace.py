#!/usr/bin/env python3
"""Trace the scan chains of a bank netlist, or of a top netlist with its bank copies, from scan_out back to scan_in.

Prints each chain's length, inversions, clocks and last flop, writes the figures that the scan-shift testbench
expects, and exits 1 on a chain that cannot be traced or breaks a rule.
"""
import argparse
import collections
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
DECLARATION = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                         r"([A-Za-z_][A-Za-z0-9_$]*)")
MODULE = re.compile(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", re.DOTALL)

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
# register names of the first stage in txs_sync and txs_reset_sync
FIRST_STAGE = re.compile(r"(^|\.)stage_1($|[$\[])")
ANY_STAGE = re.compile(r"(^|\.)stage_\d+($|[$\[])")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.masters = {}
        self.parent = {}
        self.constants = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first


def port_directions(paths):
    directions = {}
    for path in paths:
        for name, body in MODULE.findall(pathlib.Path(path).read_text()):
            pins = directions.setdefault(name, {})
            for direction, _, msb, lsb, port in DECLARATION.findall(body):
                pins[port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    return directions


def net_name(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.fullmatch(name) else token
    return token


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Parser:
    def __init__(self, tokens, module):
        self.tokens = tokens
        self.position = 0
        self.module = module

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise TraceError(f"{self.module.name}: expected '{expected}' but found '{token}' in the netlist")
        self.position += 1
        return token

    # an expression as its bits, most significant first
    def expression(self):
        token = self.take()
        if token == "{":
            bits = self.expression()
            while self.peek() == ",":
                self.take()
                bits += self.expression()
            self.take("}")
            return bits
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "").lower()
            if base != "b":
                try:
                    digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
                except ValueError:
                    raise TraceError(f"{self.module.name}: constant {token} is not supported")
            width = int(width) if width else len(digits)
            return [f"constant:{digit}" for digit in digits.zfill(width)[-width:]]
        name = net_name(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            return [f"{name}[{index}]" for index in bit_range(msb, lsb)]
        if name in self.module.ranges:
            return [f"{name}[{index}]" for index in self.module.ranges[name]]
        return [name]


def parse_netlist(path, directions):
    modules = {}
    for name, body in MODULE.findall(pathlib.Path(path).read_text()):
        module = Module(name)
        for statement in body.split(";")[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout", "wire"):
                bits = None
                names = tokens[1:]
                if names and names[0] == "[":
                    bits = bit_range(int(names[1]), int(names[3]))
                    names = names[5:]
                for port in [net_name(token) for token in names if token != ","]:
                    if bits is not None:
                        module.ranges[port] = bits
                    if keyword != "wire":
                        module.ports[port] = (keyword, [f"{port}[{index}]" for index in bits] if bits else [port])
                continue
            parser = Parser(tokens, module)
            if keyword == "assign":
                parser.take()
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                if len(left) != len(right):
                    raise TraceError(f"{name}: assign of unequal widths in {path}")
                for target, source in zip(left, right):
                    if source.startswith("constant:"):
                        module.constants.setdefault(target, []).append(source)
                    else:
                        module.join(source, target)
                continue
            master = parser.take()
            instance = parser.take().lstrip("\\")
            parser.take("(")
            pins = {}
            pin_directions = directions.get(master, {})
            while parser.peek() == ".":
                parser.take()
                pin = parser.take()
                parser.take("(")
                bits = parser.expression() if parser.peek() != ")" else []
                parser.take(")")
                if parser.peek() == ",":
                    parser.take()
                direction, msb, lsb = pin_directions.get(pin, ("unknown", None, None))
                if len(bits) == 1 and msb is None:
                    pins[pin] = (direction, bits[0])
                else:
                    indexes = bit_range(msb, lsb) if msb is not None else list(range(len(bits) - 1, -1, -1))
                    if len(indexes) != len(bits):
                        raise TraceError(f"{name}: {instance}.{pin} has {len(bits)} bits, its port {len(indexes)}")
                    for index, bit in zip(indexes, bits):
                        pins[f"{pin}[{index}]"] = (direction, bit)
            parser.take(")")
            module.instances[instance] = pins
            module.masters[instance] = master
        modules[name] = module
    return modules


class Netlist:
    """Drivers and clocks of one module's nets."""

    def __init__(self, module):
        self.module = module
        self.drivers = collections.defaultdict(list)
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "input":
                    self.drivers[module.find(bit)].append(("port", bit))
        for net, constants in module.constants.items():
            for constant in constants:
                self.drivers[module.find(net)].append(("constant", constant))
        for instance, pins in module.instances.items():
            for pin, (direction, net) in pins.items():
                if direction in ("output", "inout") and not net.startswith("constant:"):
                    self.drivers[module.find(net)].append(("pin", instance, pin))

    def driver(self, net, what):
        if net.startswith("constant:"):
            raise TraceError(f"{what} is tied to {net.split(':')[1]}")
        drivers = self.drivers.get(self.module.find(net), [])
        if not drivers:
            raise TraceError(f"{what}: net {net} is undriven")
        if len(drivers) > 1:
            names = ", ".join(describe(driver) for driver in drivers)
            raise TraceError(f"{what}: net {net} has {len(drivers)} drivers ({names})")
        return drivers[0]

    def single_input(self, instance):
        inputs = [net for direction, net in self.module.instances[instance].values() if direction == "input"]
        if len(inputs) != 1:
            raise TraceError(f"{instance} ({self.module.masters[instance]}) has {len(inputs)} inputs")
        return inputs[0]

    # the port that clocks a pin, whether the clock is inverted and whether a clock gate lies on the way
    def clock_of(self, net, what):
        gated = False
        inverted = False
        for _ in range(1000):
            driver = self.driver(net, what)
            if driver[0] == "port":
                return driver[1], inverted, gated
            if driver[0] != "pin":
                raise TraceError(f"{what}: clock is {describe(driver)}")
            instance = driver[1]
            master = self.module.masters[instance]
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.single_input(instance)
            elif CLOCK_GATE.match(master):
                gated = True
                net = self.module.instances[instance]["CLK"][1]
            else:
                raise TraceError(f"{what}: clock comes from {instance} ({master})")
        raise TraceError(f"{what}: clock path does not end")


def describe(driver):
    if driver[0] == "pin":
        return f"{driver[1]}/{driver[2]}"
    if driver[0] == "port":
        return f"port {driver[1]}"
    return f"tie to {driver[1].split(':')[1]}"


class Flop:
    def __init__(self, name, clock, inverted, gated):
        self.name = name
        self.clock = clock
        self.inverted = inverted
        self.gated = gated

    def clock_name(self):
        return self.clock + (" inverted" if self.inverted else "")


class Chain:
    def __init__(self, output):
        self.output = output
        self.source = None
        self.flops = []
        self.inversions = 0
        self.segments = []


def scan_bits(module, port):
    if port not in module.ports:
        raise TraceError(f"{module.name} has no port {port}")
    return module.ports[port][1]


def trace_module(module, blocks):
    """Chains of one module, from each scan_out bit back to a scan_in bit; blocks maps a master to its chains."""
    netlist = Netlist(module)
    inputs = scan_bits(module, "scan_in")
    chains = []
    errors = []
    used = collections.Counter()
    for output in scan_bits(module, "scan_out"):
        chain = Chain(output)
        net = output
        what = f"{module.name} {output}"
        try:
            for _ in range(1000000):
                driver = netlist.driver(net, what)
                if driver[0] == "port":
                    if driver[1] not in inputs:
                        raise TraceError(f"{what} leads back to port {driver[1]}")
                    chain.source = driver[1]
                    break
                if driver[0] != "pin":
                    raise TraceError(f"{what} leads back to a {describe(driver)}")
                instance, pin = driver[1], driver[2]
                master = module.masters[instance]
                pins = module.instances[instance]
                if SCAN_FLOP.match(master):
                    if pin != "QN":
                        raise TraceError(f"{what} leads back to {instance}/{pin}, not a QN")
                    if "SI" not in pins:
                        raise TraceError(f"{what}: scan input of {instance} is unconnected")
                    chain.flops.append(Flop(instance, *netlist.clock_of(pins["CLK"][1], f"clock of {instance}")))
                    chain.inversions += 1
                    used[instance] += 1
                    if used[instance] > 1:
                        raise TraceError(f"{what} passes {instance} twice")
                    net = pins["SI"][1]
                elif BUFFER.match(master):
                    net = netlist.single_input(instance)
                elif INVERTER.match(master):
                    chain.inversions += 1
                    net = netlist.single_input(instance)
                elif master in blocks:
                    block = blocks[master].get(pin)
                    if block is None:
                        raise TraceError(f"{what} leads back to {instance}/{pin}, not a scan output of {master}")
                    key = (instance, pin)
                    used[key] += 1
                    if used[key] > 1:
                        raise TraceError(f"{what} passes {instance}/{pin} a second time")
                    clocks = {}
                    for flop in reversed(block.flops):
                        if flop.clock not in clocks:
                            if flop.clock not in pins:
                                raise TraceError(f"{what}: {instance}/{flop.clock} is unconnected")
                            clocks[flop.clock] = netlist.clock_of(pins[flop.clock][1],
                                                                  f"clock of {instance}/{flop.clock}")
                        clock, inverted, gated = clocks[flop.clock]
                        chain.flops.append(Flop(f"{instance}/{flop.name}", clock, inverted ^ flop.inverted,
                                                gated or flop.gated))
                    chain.inversions += block.inversions
                    chain.segments.append((instance, pin, block.source, len(block.flops)))
                    if block.source not in pins:
                        raise TraceError(f"{what}: {instance}/{block.source} is unconnected")
                    net = pins[block.source][1]
                else:
                    raise TraceError(f"{what} leads back through {instance} ({master})")
            else:
                raise TraceError(f"{what} does not end")
        except TraceError as error:
            errors.append(str(error))
            continue
        chain.flops.reverse()
        chain.segments.reverse()
        chains.append(chain)

    scan_flops = [name for name, master in module.masters.items() if SCAN_FLOP.match(master)]
    if not errors:
        orphans = [name for name in scan_flops if used[name] == 0]
        if orphans:
            errors.append(f"{module.name}: {len(orphans)} scan flops are on no chain, for example {orphans[0]}")
    sources = collections.Counter(chain.source for chain in chains)
    for source, count in sources.items():
        if count > 1:
            errors.append(f"{module.name}: {count} chains start at {source}")
    return chains, errors


def clock_changes(flops):
    return sum(1 for first, second in zip(flops, flops[1:]) if first.clock_name() != second.clock_name())


def bit_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0


def report(level, chains, errors, lines):
    lengths = [len(chain.flops) for chain in chains]
    for chain in sorted(chains, key=lambda chain: bit_index(chain.output)):
        clocks = collections.Counter(flop.clock_name() for flop in chain.flops)
        gated = sum(1 for flop in chain.flops if flop.gated)
        last = chain.flops[-1].name if chain.flops else "none"
        parts = ", ".join(f"{instance} chain {bit_index(pin)} {length}" for instance, pin, _, length in chain.segments)
        own = len(chain.flops) - sum(segment[3] for segment in chain.segments)
        clock_text = ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items()))
        synchronizer_stages = sum(1 for flop in chain.flops if ANY_STAGE.search(flop.name.split("/")[-1]))
        first_stage = bool(chain.flops) and bool(FIRST_STAGE.search(chain.flops[-1].name.split("/")[-1]))
        lines.append(f"{level} {chain.source} -> {chain.output}: {len(chain.flops)} flops"
                     f"{' (' + parts + ', own ' + str(own) + ')' if parts else ''}, {chain.inversions} inversions, "
                     f"clocks {clock_text}, {gated} behind clock gates, {clock_changes(chain.flops)} clock changes, "
                     f"{synchronizer_stages} synchronizer stages")
        lines.append(f"{level} {chain.output} last flop {last}: "
                     f"{'FIRST STAGE OF A SYNCHRONIZER' if first_stage else 'not a synchronizer first stage'}")
        if first_stage:
            errors.append(f"{level} {chain.output} ends on the synchronizer first stage {last}")
        if bit_index(chain.source) != bit_index(chain.output):
            errors.append(f"{level} {chain.output} starts at {chain.source}")
    if lengths:
        lines.append(f"{level}: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")


def trace(bank_path, top_path, directions):
    lines = []
    errors = []
    bank_modules = parse_netlist(bank_path, directions)
    if "txs_bank" not in bank_modules:
        raise TraceError(f"{bank_path} holds no module txs_bank")
    bank = bank_modules["txs_bank"]
    bank_chains, errors = trace_module(bank, {})
    report("txs_bank", bank_chains, errors, lines)
    if top_path is None:
        return bank_chains, lines, errors
    if errors:
        return [], lines, errors

    directions = dict(directions)
    directions["txs_bank"] = {}
    for port, (direction, _) in bank.ports.items():
        bits = bank.ranges.get(port)
        directions["txs_bank"][port] = (direction, bits[0], bits[-1]) if bits else (direction, None, None)
    top_modules = parse_netlist(top_path, directions)
    if "txs_top" not in top_modules:
        raise TraceError(f"{top_path} holds no module txs_top")
    blocks = {"txs_bank": {chain.output: chain for chain in bank_chains}}
    top_chains, top_errors = trace_module(top_modules["txs_top"], blocks)
    errors += top_errors
    report("txs_top", top_chains, errors, lines)

    # the interface specification: chain k passes through bank k/2, its chain k%2
    for chain in top_chains:
        index = bit_index(chain.output)
        expected = (f"u_bank_{index // 2}", f"scan_out[{index % 2}]")
        found = [(instance, pin) for instance, pin, _, _ in chain.segments]
        if found != [expected]:
            errors.append(f"txs_top {chain.output} passes {found or 'no bank'}, not {expected[0]} chain {index % 2}")
    return top_chains, lines, errors


def write_figures(chains, path):
    with open(path, "w") as handle:
        for chain in sorted(chains, key=lambda chain: bit_index(chain.output)):
            handle.write(f"{bit_index(chain.output)} {len(chain.flops)} {chain.inversions}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", required=True, help="netlist of txs_bank")
    parser.add_argument("--top", help="netlist of txs_top, whose txs_bank instances take the bank netlist")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models, for the pin directions")
    parser.add_argument("--chains", help="file for the testbench: chain, length and inversions a line")
    args = parser.parse_args()

    try:
        directions = port_directions(args.models)
        chains, lines, errors = trace(args.bank, args.top, directions)
    except (TraceError, OSError) as error:
        print(f"scan_trace: FAIL, {error}")
        sys.exit(1)
    print("\n".join(lines))
    for error in errors:
        print(f"scan_trace: {error}")
    if errors:
        print(f"scan_trace: FAIL, {len(errors)} faults")
        sys.exit(1)
    if args.chains:
        write_figures(chains, args.chains)
    print(f"scan_trace: PASS, {len(chains)} chains traced")


if __name__ == "__main__":
    main()
