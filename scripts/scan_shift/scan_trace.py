#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from scan_in through SI pins to scan_out"""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[(){}\[\],.;:=])
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
SPARE_LINE = re.compile(r"^-?\d+(\.\d+)? -?\d+(\.\d+)? \d+$")


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"scan_trace: cannot read netlist at: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


class Netlist:
    def __init__(self):
        self.ports = {}        # bit name -> "input" / "output"
        self.instances = {}    # instance -> master
        self.pins = {}         # (instance, pin) -> net
        self.loads = {}        # net -> [(instance, pin)]
        self.drivers = {}      # net -> (instance, pin)


def read_directions(paths):
    """Pin directions of every cell model: {master: {pin: direction}}."""
    directions = {}
    master = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").replace(",", " ").split()
                if not words:
                    continue
                if words[0] == "module":
                    master = words[1].split("(")[0]
                    directions[master] = {}
                elif words[0] in ("input", "output", "inout") and master:
                    for word in words[1:]:
                        if word not in ("wire", "logic", "reg") and not word.startswith("["):
                            directions[master][word] = words[0]
                elif words[0] == "endmodule":
                    master = None
    return directions


def parse(text, directions):
    tokens = tokenize(text)
    netlist = Netlist()
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[second] = first

    index = 0

    def peek(offset=0):
        return tokens[index + offset] if index + offset < len(tokens) else (None, None)

    def take(value=None):
        nonlocal index
        kind, text_value = tokens[index]
        if value is not None and text_value != value:
            raise SystemExit(f"scan_trace: expected {value!r}, found {text_value!r}")
        index += 1
        return text_value

    def range_bits():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def expression():
        """One connection, as a list of bit names (constants as '1'b0' etc.)."""
        kind, value = peek()
        if value == ")":
            return []
        if value == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression())
                if take() == "}":
                    return bits
        if kind == "number":
            return [take()]
        name = take()
        if peek()[1] == "[":
            take("[")
            first = take()
            if peek()[1] == ":":
                take(":")
                last = take()
                take("]")
                step = -1 if int(first) > int(last) else 1
                return [f"{name}[{bit}]" for bit in range(int(first), int(last) + step, step)]
            take("]")
            return [f"{name}[{first}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high > low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    widths = {}
    while index < len(tokens):
        kind, value = peek()
        if value in ("module",):
            while take() != ";":
                pass
        elif value in ("input", "output", "inout", "wire"):
            direction = take()
            bounds = range_bits() if peek()[1] == "[" else None
            names = [take()]
            while peek()[1] == ",":
                take(",")
                names.append(take())
            take(";")
            for name in names:
                bits = [name]
                if bounds:
                    widths[name] = bounds
                    high, low = bounds
                    step = -1 if high > low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                if direction in ("input", "output"):
                    for bit in bits:
                        netlist.ports[bit] = direction
        elif value == "assign":
            take("assign")
            left = expression()
            take("=")
            right = expression()
            take(";")
            for first, second in zip(left, right):
                union(first, second)
        elif value == "endmodule":
            take()
        elif kind == "name":
            master = take()
            instance = take()
            take("(")
            while peek()[1] == ".":
                take(".")
                pin = take()
                take("(")
                bits = expression()
                take(")")
                if len(bits) == 1:
                    netlist.pins[(instance, pin)] = bits[0]
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[instance] = master
        else:
            raise SystemExit(f"scan_trace: unexpected {value!r}")

    # Nets by their alias class; loads and drivers of each
    for (instance, pin), net in list(netlist.pins.items()):
        net = find(net)
        netlist.pins[(instance, pin)] = net
        direction = directions.get(netlist.instances[instance], {}).get(pin)
        if direction == "output":
            netlist.drivers[net] = (instance, pin)
        elif direction == "input":
            netlist.loads.setdefault(net, []).append((instance, pin))
    netlist.port_net = {port: find(port) for port in netlist.ports}
    netlist.net_ports = {}
    for port, net in netlist.port_net.items():
        netlist.net_ports.setdefault(net, []).append(port)
    return netlist


def scan_endpoints(netlist, net, parity, seen):
    """SI pins and output ports that a net reaches through buffers and inverters."""
    found = []
    for port in netlist.net_ports.get(net, []):
        if netlist.ports[port] == "output" and port.startswith("scan_out["):
            found.append(("port", port, parity))
    for instance, pin in netlist.loads.get(net, []):
        master = netlist.instances[instance]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", instance, parity))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            if instance in seen:
                continue
            seen.add(instance)
            output = netlist.pins.get((instance, "Y"))
            if output is not None:
                flip = 1 if INVERTER.match(master) else 0
                found.extend(scan_endpoints(netlist, output, parity ^ flip, seen))
    return found


def source_of(netlist, net):
    """Input port behind a net through buffers and inverters, with parity."""
    parity = 0
    for _ in range(64):
        ports = [port for port in netlist.net_ports.get(net, []) if netlist.ports[port] == "input"]
        if ports:
            return ports[0], parity
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, parity
        instance, _ = driver
        master = netlist.instances[instance]
        if BUFFER.match(master):
            pass
        elif INVERTER.match(master):
            parity ^= 1
        else:
            return master, parity
        net = netlist.pins.get((instance, "A"))
    return None, parity


def read_spares(path):
    """Instance names of a spare list: a '#' header, then 'instance cell x y group' lines."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"scan_trace: cannot read spare list {path}: {error.strerror}")
    spares = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5 or not SPARE_LINE.match(" ".join(words[2:])):
            raise SystemExit(f"scan_trace: {path} line {number} is not 'instance cell x y group': {line!r}")
        spares.add(words[0])
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--spares", help="spare list whose flops are on no chain on purpose")
    arguments = parser.parse_args()

    spares = read_spares(arguments.spares) if arguments.spares else set()

    directions = read_directions(arguments.models)
    with open(arguments.netlist) as handle:
        netlist = parse(handle.read(), directions)

    missing = sorted({master for master in netlist.instances.values() if master not in directions})
    errors = [f"no cell model for {master}" for master in missing]

    flops = [instance for instance, master in netlist.instances.items() if SCAN_FLOP.match(master)]
    if arguments.spares:
        absent = [name for name in spares if name not in netlist.instances]
        logic = [name for name in spares if name in netlist.instances and not SCAN_FLOP.match(netlist.instances[name])]
        flops = [flop for flop in flops if flop not in spares]
        print(f"spares {len(spares)} listed: {len(spares) - len(absent) - len(logic)} scan flops left out, "
              f"{len(logic)} not scan flops, {len(absent)} not in the design")
    owner = {}
    plusargs = []
    total = 0

    print(f"{'chain':>5}  {'length':>6}  {'polarity':<9} {'first flop':<40} last flop")
    for chain in range(arguments.chains):
        port = f"scan_in[{chain}]"
        if port not in netlist.port_net:
            errors.append(f"chain {chain}: no port {port}")
            continue
        net = netlist.port_net[port]
        parity = 0
        order = []
        problem = None
        while True:
            ends = scan_endpoints(netlist, net, parity, set())
            if len(ends) != 1:
                where = f"after {order[-1]}" if order else f"at {port}"
                listed = ", ".join(f"{name}" for _, name, _ in ends) or "nothing"
                problem = f"{len(ends)} scan loads {where} ({listed})"
                break
            kind, name, parity = ends[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problem = f"ends on {name}"
                break
            if name in owner:
                problem = f"{name} is reached again (already in chain {owner[name]})"
                break
            owner[name] = chain
            order.append(name)
            net = netlist.pins.get((name, "QN"))
            if net is None:
                problem = f"{name} has no QN net"
                break
            parity ^= 1
        if problem:
            errors.append(f"chain {chain}: {problem}")
            print(f"{chain:>5}  {'-':>6}  {'-':<9} broken: {problem}")
            continue
        total += len(order)
        plusargs.append(f"+length{chain}={len(order)}")
        plusargs.append(f"+polarity{chain}={parity}")
        polarity = "inverted" if parity else "true"
        first = order[0] if order else "-"
        last = order[-1] if order else "-"
        print(f"{chain:>5}  {len(order):>6}  {polarity:<9} {first:<40} {last}")

    unstitched = [flop for flop in flops if flop not in owner]
    print(f"scan flops {len(flops)}, in chains {len(owner)}, sum of traced lengths {total}")
    if unstitched:
        errors.append(f"{len(unstitched)} scan flops on no chain, first {unstitched[0]}")

    # Test enables of scan flops and clock gates come straight from scan_en
    enables = [(instance, "SE") for instance, master in netlist.instances.items()
               if (SCAN_FLOP.match(master) or master.startswith("ICG")) and instance not in spares]
    wrong = []
    for instance, pin in enables:
        net = netlist.pins.get((instance, pin))
        source, parity = source_of(netlist, net) if net else (None, 0)
        if source != "scan_en" or parity:
            wrong.append(f"{instance}/{pin} from {source}{' inverted' if parity else ''}")
    print(f"test enables {len(enables)}, from scan_en {len(enables) - len(wrong)}")
    if wrong:
        errors.append(f"{len(wrong)} test enables not on scan_en, first {wrong[0]}")

    with open(arguments.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")

    for error in errors:
        print(f"scan_trace: error: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
