#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist."""
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class TraceError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


def parse(paths):
    """Read modules with their ports, buses, instances and assignments."""
    modules = {}
    for path in paths:
        items = tokens(open(path).read())
        position = 0
        module = None

        def take():
            nonlocal position
            position += 1
            return items[position - 1]

        def peek():
            return items[position] if position < len(items) else ""

        def expression():
            # Return a list of bits, most significant first
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(expression())
                    if take() == "}":
                        return bits
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                digits = value[1:].replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    return ["const_x"] * int(width)
                number = int(digits, base)
                return ["const_%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]
            name = token.lstrip("\\")
            if peek() == "[":
                take()
                high = int(take())
                low = high
                if peek() == ":":
                    take()
                    low = int(take())
                take()
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            if module is not None and name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            return [name]

        while position < len(items):
            token = take()
            if token == "(" and peek() == "*":
                while not (take() == "*" and peek() == ")"):
                    pass
                take()
            elif token == "module":
                module = Module(take().lstrip("\\"))
                modules[module.name] = module
                if peek() == "(":
                    take()
                    while peek() != ")":
                        token = take()
                        if token != ",":
                            module.ports.append(token.lstrip("\\"))
                    take()
                take()
            elif token == "endmodule":
                module = None
            elif token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                span = None
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    span = (high, low)
                while True:
                    name = take().lstrip("\\")
                    if span:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression()
                take()
                right = expression()
                take()
                module.aliases.extend(zip(left, right))
            elif module is not None and re.match(r"[A-Za-z_\\]", token):
                cell = token.lstrip("\\")
                name = take().lstrip("\\")
                take()
                pins = {}
                while peek() != ")":
                    if take() != ".":
                        continue
                    pin = take().lstrip("\\")
                    take()
                    bits = [] if peek() == ")" else expression()
                    take()
                    pins[pin] = bits
                take()
                take()
                module.instances.append((cell, name, pins))
    return modules


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (port, bit) for bit in range(high, low + step, step)]
    return [port]


class Netlist:
    """One module's connectivity, with assignments merged into single nets."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.sinks = {}
        self.drivers = {}
        self.flops = []
        for cell, name, pins in module.instances:
            if re.match(r"SDF", cell):
                self.flops.append(name)
            for pin, bits in pins.items():
                child = modules.get(cell)
                if child is not None:
                    child_bits = port_bits(child, pin)
                    direction = child.directions.get(pin, "input")
                    for child_bit, bit in zip(child_bits, bits):
                        self.connect(bit, name, child_bit, direction == "output")
                else:
                    output = pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")
                    for bit in bits:
                        self.connect(bit, name, pin, output)
        self.cells = {name: (cell, pins) for cell, name, pins in module.instances}
        self.ports_of = {}
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in port_bits(module, port):
                    self.ports_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    def connect(self, bit, inst, pin, output):
        net = self.find(bit)
        table = self.drivers if output else self.sinks
        table.setdefault(net, []).append((inst, pin))

    def pin_net(self, inst, pin):
        cell, pins = self.cells[inst]
        child = self.modules.get(cell)
        if child is not None:
            base = re.sub(r"\[\d+\]$", "", pin)
            bits = pins.get(base, [])
            names = port_bits(child, base)
            if pin in names and len(bits) == len(names):
                return self.find(bits[names.index(pin)])
            return None
        bits = pins.get(pin, [])
        return self.find(bits[0]) if bits else None

    def output_ports(self, net):
        return self.ports_of.get(net, [])


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.netlists = {}
        self.results = {}

    def netlist(self, name):
        if name not in self.netlists:
            self.netlists[name] = Netlist(self.modules[name], self.modules)
        return self.netlists[name]

    def stages(self, netlist, net):
        """Find the scan stages that a net reaches through buffers and inverters."""
        found = []
        ports = set()
        work = [(net, 0)]
        seen = set()
        while work:
            net, inverted = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in netlist.output_ports(net):
                if port.startswith("scan_out["):
                    found.append(("port", port, None, inverted))
            for inst, pin in netlist.sinks.get(net, []):
                cell = netlist.cells[inst][0]
                if cell in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("block", inst, pin, inverted))
                elif re.match(r"SDF", cell) and pin == "SI":
                    found.append(("flop", inst, None, inverted))
                elif re.match(r"D[HL]L", cell) and pin == "D":
                    found.append(("latch", inst, None, inverted))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    work.append((netlist.pin_net(inst, "Y"), inverted))
                elif re.match(r"INV", cell) and pin == "A":
                    work.append((netlist.pin_net(inst, "Y"), inverted ^ 1))
        return found

    def chain(self, name, port):
        """Trace one chain of a module from its scan_in port to a scan_out port."""
        key = (name, port)
        if key in self.results:
            return self.results[key]
        netlist = self.netlist(name)
        net = netlist.find(port)
        flops = []
        latches = 0
        inverted = 0
        length = 0
        while True:
            found = self.stages(netlist, net)
            if not found:
                raise TraceError("%s: chain from %s stops after %d flip-flops, at net %s" % (name, port, length, net))
            if len(found) > 1:
                raise TraceError("%s: chain from %s forks after %d flip-flops, at net %s into %s"
                                 % (name, port, length, net, ", ".join(item[1] for item in found[:4])))
            kind, inst, pin, path_inverted = found[0]
            inverted ^= path_inverted
            if kind == "port":
                result = (length, inverted, latches, inst, flops)
                self.results[key] = result
                return result
            if kind == "flop":
                if inst in flops:
                    raise TraceError("%s: chain from %s passes %s twice" % (name, port, inst))
                flops.append(inst)
                length += 1
                inverted ^= 1
                net = netlist.pin_net(inst, "QN")
            elif kind == "latch":
                latches += 1
                net = netlist.pin_net(inst, "Q")
            else:
                child = netlist.cells[inst][0]
                child_length, child_inverted, child_latches, child_out, _ = self.chain(child, pin)
                length += child_length
                inverted ^= child_inverted
                latches += child_latches
                net = netlist.pin_net(inst, child_out)
            if net is None:
                raise TraceError("%s: chain from %s has an unconnected output after %s" % (name, port, inst))

    def module_chains(self, name):
        """Trace every chain of a module and check that they hold each scan flop once."""
        netlist = self.netlist(name)
        module = self.modules[name]
        inputs = [bit for port in module.ports if port == "scan_in" for bit in port_bits(module, port)]
        if not inputs:
            raise TraceError("%s has no scan_in port" % name)
        chains = []
        used = {}
        for port in sorted(inputs, key=lambda bit: int(re.search(r"\d+", bit).group())):
            length, inverted, latches, end, flops = self.chain(name, port)
            index = int(re.search(r"\d+", port).group())
            if end != "scan_out[%d]" % index:
                raise TraceError("%s: chain from %s ends at %s" % (name, port, end))
            for flop in flops:
                if flop in used:
                    raise TraceError("%s: %s is on chains %d and %d" % (name, flop, used[flop], index))
                used[flop] = index
            chains.append((index, length, inverted, latches, len(flops)))
        plain = [name for cell, name, _ in module.instances if re.match(r"DFF", cell)]
        if plain:
            raise TraceError("%s: %d flip-flops without scan, such as %s" % (name, len(plain), plain[0]))
        missing = [flop for flop in netlist.flops if flop not in used]
        if missing:
            raise TraceError("%s: %d scan flops on no chain, such as %s" % (name, len(missing), missing[0]))
        return chains


def main():
    if len(sys.argv) < 3:
        print("usage: scan_trace.py CHAINS_OUT NETLIST [BLOCK_NETLIST ...]")
        return 2
    output = sys.argv[1]
    paths = sys.argv[2:]
    modules = parse(paths)
    top = parse(paths[:1])
    top_names = [name for name in top if modules[name].instances]
    if len(top_names) != 1:
        print("scan_trace: FAIL (%s defines %d modules)" % (paths[0], len(top_names)))
        return 1
    tracer = Tracer(modules)
    try:
        for name in modules:
            if name != top_names[0] and any(re.match(r"SDF", cell) for cell, _, _ in modules[name].instances):
                for index, length, inverted, latches, own in tracer.module_chains(name):
                    print("scan_trace: %s chain %d: %d flip-flops, %d lockup latches, %s"
                          % (name, index, length, latches, "inverted" if inverted else "true"))
        chains = tracer.module_chains(top_names[0])
    except TraceError as error:
        print("scan_trace: FAIL (%s)" % error)
        return 1
    with open(output, "w") as file:
        for index, length, inverted, latches, own in chains:
            print("scan_trace: %s chain %d: %d flip-flops (%d in %s), %d lockup latches, %s"
                  % (top_names[0], index, length, own, top_names[0], latches, "inverted" if inverted else "true"))
            file.write("%d %d %d\n" % (index, length, inverted))
    print("scan_trace: %d chains of %s written to %s" % (len(chains), top_names[0], output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
