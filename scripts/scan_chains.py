#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port -> (direction, bits)
        self.cells = {}       # instance -> master
        self.pins = {}        # instance -> {pin bit: net}
        self.loads = {}       # net -> [(instance, pin bit)]

    def connect(self, instance, pin, net):
        self.pins.setdefault(instance, {})[pin] = net
        self.loads.setdefault(net, []).append((instance, pin))


# VERILOG NETLIST

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
    else:
        size, rest = text.split("'", 1)
        rest = rest.lstrip("sS")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            raise ChainError("unknown constant %s in the netlist" % text)
        value = int(digits, base)
        width = int(size) if size else 32
    return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]


class VerilogReader:
    def __init__(self, path):
        self.items = list(tokens(pathlib.Path(path).read_text(errors="replace")))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise ChainError("%s ends inside a statement" % self.path)
        if expected is not None and item[1] != expected:
            raise ChainError("%s: expected '%s', found '%s'" % (self.path, expected, item[1]))
        self.position += 1
        return item[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, widths):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(widths)
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(text)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first > second else 1
                return ["%s[%d]" % (name, bit) for bit in range(first, second + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, first)]
        return bus_bits(name, widths.get(name))

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        if not found:
            raise ChainError("no module in %s" % self.path)
        return found

    def module(self):
        module = Module(self.take())
        self.skip_statement()
        widths = {}
        assigns = 0
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                bits = self.range()
                while True:
                    name = self.take()
                    widths[name] = bits
                    if word != "wire":
                        module.ports[name] = (word, bus_bits(name, bits))
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression(widths)
                self.take("=")
                source = self.expression(widths)
                self.take(";")
                for target_bit, source_bit in zip(target, source):
                    instance = "assign %d" % assigns
                    assigns += 1
                    module.cells[instance] = "assign"
                    module.connect(instance, "A", source_bit)
                    module.connect(instance, "Y", target_bit)
            else:
                self.instance(module, word, widths)
        return module

    def instance(self, module, master, widths):
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                mark = self.take()
                depth += {"(": 1, ")": -1}.get(mark, 0)
                if depth == 0:
                    break
        name = self.take()
        module.cells[name] = master
        module.pins.setdefault(name, {})
        self.take("(")
        while self.peek()[1] == ".":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(widths) if self.peek()[1] != ")" else []
            self.take(")")
            if len(bits) == 1:
                module.connect(name, pin, bits[0])
            else:
                # Bus pins are named as the sub-module declares them, MSB first.
                for index, net in enumerate(bits):
                    module.connect(name, (pin, len(bits) - 1 - index), net)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")


def bus_bits(name, bits):
    if bits is None:
        return [name]
    msb, lsb = bits
    step = -1 if msb > lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def resolve_bus_pins(modules):
    # Bus pins of defined sub-modules get the bit numbers of their declaration.
    for module in modules.values():
        for instance, master in module.cells.items():
            if master not in modules:
                continue
            declared = modules[master].ports
            renamed = {}
            for pin, net in module.pins[instance].items():
                if isinstance(pin, tuple):
                    port, index = pin
                    bits = declared[port][1]
                    pin = bits[len(bits) - 1 - index]
                elif pin in declared and len(declared[pin][1]) == 1:
                    pin = declared[pin][1][0]
                renamed[pin] = net
            module.pins[instance] = renamed
        module.loads = {}
        for instance, pins in module.pins.items():
            for pin, net in pins.items():
                module.loads.setdefault(net, []).append((instance, pin))


def read_verilog(paths):
    modules = {}
    for path in paths:
        modules.update(VerilogReader(path).modules())
    resolve_bus_pins(modules)
    return modules


# DEF

def read_def(path):
    text = pathlib.Path(path).read_text(errors="replace")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, flags=re.M)
    if not design:
        raise ChainError("%s has no DESIGN line" % path)
    module = Module(design.group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)", section.group(1) if section else ""):
        module.cells[unescape(match.group(1))] = match.group(2)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, flags=re.M | re.S)
    for entry in (section.group(1) if section else "").split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s*DIRECTION\s+(\w+)", entry, flags=re.S)
        if match:
            direction = {"INPUT": "input", "OUTPUT": "output"}.get(match.group(2), "inout")
            name = unescape(match.group(1))
            module.ports[name] = (direction, [name])
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, flags=re.M | re.S)
    if not section:
        raise ChainError("%s has no NETS section" % path)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        net = unescape(match.group(1))
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry[match.end():].split("+", 1)[0])
        # A net on a port takes the port's name, as in the netlist.
        for instance, pin in connections:
            if instance == "PIN":
                net = unescape(pin)
        for instance, pin in connections:
            if instance != "PIN":
                module.connect(unescape(instance), unescape(pin), net)
    return module


def unescape(name):
    return name.replace("\\", "")


# TRACING

def driven_net(module, instance, pin):
    net = module.pins.get(instance, {}).get(pin)
    if net is None:
        raise ChainError("pin %s of %s is not connected" % (pin, instance))
    return net


def chain_sinks(module, net, inverted, blocks, seen):
    # Follow buffers and inverters from a net to every load that continues a chain.
    if net in seen:
        raise ChainError("a loop of buffers through net %s" % net)
    seen.add(net)
    found = []
    for instance, pin in module.loads.get(net, []):
        master = module.cells.get(instance, "")
        if master in blocks and pin in blocks[master]:
            found.append((instance, pin, inverted))
        elif pin == "SI" and FLOP.match(master):
            found.append((instance, pin, inverted))
        elif pin == "A" and (BUFFER.match(master) or master == "assign"):
            found += chain_sinks(module, driven_net(module, instance, "Y"), inverted, blocks, seen)
        elif pin == "A" and INVERTER.match(master):
            found += chain_sinks(module, driven_net(module, instance, "Y"), not inverted, blocks, seen)
    for port, (direction, bits) in module.ports.items():
        if direction == "output" and net in bits and net.startswith(SCAN_OUT):
            found.append(("PIN", net, inverted))
    return found


def trace(module, start, blocks):
    net = start
    inverted = False
    flops = []
    visited = set()
    while True:
        sinks = chain_sinks(module, net, inverted, blocks, set())
        if not sinks:
            raise ChainError("the chain from %s stops at net %s after %d flops" % (start, net, len(flops)))
        if len(sinks) > 1:
            names = ", ".join("%s/%s" % (instance, pin) for instance, pin, _ in sinks)
            raise ChainError("the chain from %s forks at net %s into %s" % (start, net, names))
        instance, pin, inverted = sinks[0]
        if instance == "PIN":
            return {"scan_in": start, "scan_out": pin, "length": len(flops), "inverted": inverted, "flops": flops}
        if instance in visited:
            raise ChainError("the chain from %s runs twice through %s" % (start, instance))
        visited.add(instance)
        master = module.cells[instance]
        if master in blocks:
            inner = blocks[master][pin]
            flops += ["%s/%s" % (instance, flop) for flop in inner["flops"]]
            inverted ^= inner["inverted"]
            net = driven_net(module, instance, inner["scan_out"])
            continue
        flops.append(instance)
        outputs = [name for name in ("Q", "QN") if name in module.pins[instance]]
        if len(outputs) != 1:
            raise ChainError("scan flop %s has outputs %s" % (instance, outputs or "none"))
        inverted ^= outputs[0] == "QN"
        net = module.pins[instance][outputs[0]]


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def trace_module(module, blocks):
    inputs = sorted((bit for direction, bits in module.ports.values() if direction == "input"
                     for bit in bits if bit.startswith(SCAN_IN)), key=port_index)
    outputs = sorted((bit for direction, bits in module.ports.values() if direction == "output"
                      for bit in bits if bit.startswith(SCAN_OUT)), key=port_index)
    if not inputs:
        raise ChainError("%s has no %s port" % (module.name, SCAN_IN))
    chains = [trace(module, net, blocks) for net in inputs]

    # Chain k runs from scan_in[k] to scan_out[k].
    for chain in chains:
        if port_index(chain["scan_in"]) != port_index(chain["scan_out"]):
            raise ChainError("%s reaches %s" % (chain["scan_in"], chain["scan_out"]))
        if chain["length"] == 0:
            raise ChainError("%s reaches %s through no flop" % (chain["scan_in"], chain["scan_out"]))
    if len(outputs) != len(inputs):
        raise ChainError("%s has %d scan inputs and %d scan outputs" % (module.name, len(inputs), len(outputs)))

    # Every scan flop and every chain of a block lies on one chain.
    on_chain = {flop for chain in chains for flop in chain["flops"] if "/" not in flop}
    scan_flops = {instance for instance, master in module.cells.items()
                  if FLOP.match(master) and "SI" in module.pins.get(instance, {})}
    missing = sorted(scan_flops - on_chain)
    if missing:
        raise ChainError("%d scan flops of %s are on no chain, such as %s" % (len(missing), module.name, missing[0]))
    used = {(flop.split("/")[0]) for chain in chains for flop in chain["flops"] if "/" in flop}
    for instance, master in module.cells.items():
        if master in blocks and blocks[master] and instance not in used:
            raise ChainError("the chains of %s (%s) are on no chain of %s" % (instance, master, module.name))
    plain = sorted(instance for instance, master in module.cells.items()
                   if FLOP.match(master) and "SI" not in module.pins.get(instance, {}))
    return chains, plain


def block_table(chains):
    return {chain["scan_in"]: chain for chain in chains}


# OUTPUT

def write_include(path, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(int(chain["inverted"])) for chain in chains)
    text = ("localparam int CHAINS = %d;\n" % len(chains)
            + "localparam int LENGTH [CHAINS] = '{%s};\n" % lengths
            + "localparam bit INVERTED [CHAINS] = '{%s};\n" % inverted)
    pathlib.Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from scan_in to scan_out.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist of the top, and of each hardened block inside it")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="placed DEF of the top or of a block, traced to the same chains")
    parser.add_argument("--json", help="chains with their flops, in order from scan_in")
    parser.add_argument("--include", help="chain lengths and polarities for the bench")
    args = parser.parse_args()

    try:
        modules = read_verilog(args.netlist)
        if args.top not in modules:
            raise ChainError("module %s is in no netlist" % args.top)

        # Blocks first, so that the top's chains pass through them
        order = [name for name in modules if name != args.top] + [args.top]
        blocks = {}
        results = {}
        for name in order:
            if not any(bit.startswith(SCAN_IN) for _, bits in modules[name].ports.values() for bit in bits):
                continue
            chains, plain = trace_module(modules[name], blocks)
            blocks[name] = block_table(chains)
            results[name] = chains
            for chain in chains:
                print("%s: %s to %s, %d flops, %s" % (name, chain["scan_in"], chain["scan_out"], chain["length"],
                                                       "inverted" if chain["inverted"] else "same polarity"))
            inside = sum(1 for chain in chains for flop in chain["flops"] if "/" in flop)
            print("%s: %d flops on %d chains, %d of them in blocks" % (
                name, sum(chain["length"] for chain in chains), len(chains), inside))
            print("%s: %d flops without scan%s" % (name, len(plain), ": " + ", ".join(plain) if plain else ""))

        for path in args.defs:
            layout = read_def(path)
            if layout.name not in results:
                raise ChainError("%s is the layout of %s, which no netlist traced" % (path, layout.name))
            chains, _ = trace_module(layout, blocks)
            for placed, written in zip(chains, results[layout.name]):
                if placed["flops"] != written["flops"] or placed["inverted"] != written["inverted"]:
                    index = next((i for i, (a, b) in enumerate(zip(placed["flops"], written["flops"])) if a != b),
                                 min(len(placed["flops"]), len(written["flops"])))
                    raise ChainError("%s and the netlist differ on the chain from %s at flop %d"
                                     % (path, placed["scan_in"], index))
            print("%s: %s has the same %d chains" % (layout.name, path, len(chains)))
    except (ChainError, OSError) as error:
        print("FAIL: %s" % error)
        return 1

    chains = results[args.top]
    if args.json:
        pathlib.Path(args.json).write_text(json.dumps(chains, indent=1) + "\n")
    if args.include:
        write_include(args.include, chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
