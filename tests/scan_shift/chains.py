#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(
    r"\s*(?:"
    r"(//[^\n]*|/\*.*?\*/)"
    r"|\\(\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\S))",
    re.S,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
DECLARATION = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}
TYPE_WORDS = {"wire", "reg", "logic", "signed", "unsigned", "tri"}

SCAN_FLOP = re.compile(r"SDF")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        comment, escaped, name, number, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield "name", escaped if SIMPLE_NAME.match(escaped) else "\\" + escaped
        elif name is not None:
            yield "name", name
        elif number is not None:
            yield "number", number
        elif symbol is not None:
            yield "symbol", symbol


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port, way in self.directions.items() if way == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise NetlistError(f"expected '{value}', found '{text}'")

    def number(self):
        kind, text = self.take()
        if kind != "number":
            raise NetlistError(f"expected a number, found '{text}'")
        return int(text)

    def range(self):
        self.expect("[")
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    def skip_statement(self):
        depth = 0
        while True:
            kind, text = self.take()
            if kind == "end":
                return
            if text in "([{":
                depth += 1
            elif text in ")]}":
                depth -= 1
            elif text == ";" and depth <= 0:
                return

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, text = self.take()
            if text == "module":
                module = self.module()
                found[module.name] = module
            elif text == "primitive":
                while self.take()[1] not in ("endprimitive", ""):
                    pass
        return found

    def module(self):
        module = Module(self.take()[1])
        self.header(module)
        while True:
            kind, text = self.peek()
            if kind == "end" or text == "endmodule":
                self.take()
                return module
            if text in DECLARATION:
                self.declaration(module)
            elif text == "specify":
                while self.take()[1] not in ("endspecify", ""):
                    pass
            elif kind == "name" and self.peek(1)[0] == "name" and self.peek(2)[1] == "(":
                self.instance(module)
            elif kind == "name" and self.peek(1)[1] == "#":
                self.instance(module)
            else:
                self.skip_statement()

    def header(self, module):
        if self.peek()[1] == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.take()
            direction = None
            width = None
            while True:
                kind, text = self.peek()
                if text == ")":
                    self.take()
                    break
                if text in ("input", "output", "inout"):
                    direction = text
                    width = None
                    self.take()
                elif text in TYPE_WORDS:
                    self.take()
                elif text == "[":
                    width = self.range()
                elif kind == "name":
                    self.take()
                    if direction:
                        module.directions[text] = direction
                        if width:
                            module.ranges[text] = width
                else:
                    self.take()
        self.skip_statement()

    def skip_group(self, opening, closing):
        self.expect(opening)
        depth = 1
        while depth:
            text = self.take()[1]
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1

    def declaration(self, module):
        direction = self.take()[1]
        width = None
        while True:
            kind, text = self.peek()
            if text == ";":
                self.take()
                return
            if text in TYPE_WORDS:
                self.take()
            elif text == "[":
                width = self.range()
            elif kind == "name":
                self.take()
                if direction in ("input", "output", "inout"):
                    module.directions[text] = direction
                if width:
                    module.ranges[text] = width
            elif text == "=":
                self.skip_statement()
                return
            else:
                self.take()

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            if self.peek()[1] == "(":
                self.skip_group("(", ")")
            else:
                self.take()
        if self.peek()[0] != "name":
            self.skip_statement()
            return
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while True:
            kind, text = self.take()
            if text == ")":
                break
            if text == ".":
                pin = self.take()[1]
                self.expect("(")
                pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
                self.expect(")")
        self.expect(";")
        module.instances.append(Instance(cell, name, pins))

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"unexpected '{separator}' in a concatenation")
        self.take()
        if kind == "number":
            return [f"constant {text}"]
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            if self.peek()[1] == ":":
                self.take()
                lsb = self.number()
            else:
                lsb = msb
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{text}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(text)


def plain(names):
    return " ".join(name.replace("\\", "") for name in names)


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.drivers = {}
        self.cache = {}

    def outputs_of(self, cell):
        if cell in self.modules:
            source = self.modules[cell]
        elif cell in self.library:
            source = self.library[cell]
        else:
            raise NetlistError(f"no model gives the pins of {cell}")
        return {pin for pin, way in source.directions.items() if way == "output"}

    def pin_bits(self, cell, pin, nets):
        module = self.modules.get(cell) or self.library.get(cell)
        if module is None:
            raise NetlistError(f"no model gives the pins of {cell}")
        names = module.bits(pin)
        if len(names) != len(nets):
            raise NetlistError(f"{cell}.{pin} has {len(names)} bits and {len(nets)} connections")
        return list(zip(names, nets))

    def connectivity(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances:
            outputs = self.outputs_of(instance.cell)
            for pin, nets in instance.pins.items():
                if pin in outputs and nets:
                    for port_bit, net in self.pin_bits(instance.cell, pin, nets):
                        drivers.setdefault(net, []).append((instance, port_bit))
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, net, owner):
        key = (module.name, net)
        if key in self.cache:
            return self.cache[key]
        drivers = self.connectivity(module)
        inputs = set(module.port_bits("input"))
        flops = []
        inversions = 0
        segments = []
        passed = set()
        while net not in inputs:
            if net in passed:
                raise NetlistError(f"{owner}: {module.name} chain loops at net {net}")
            passed.add(net)
            found = drivers.get(net, [])
            if len(found) != 1:
                where = ", ".join(f"{i.cell} {i.name}" for i, _ in found) or "nothing"
                raise NetlistError(f"{owner}: {module.name} net {net} is driven by {where}")
            instance, port_bit = found[0]
            pin = port_bit.split("[")[0]
            if instance.cell in self.modules:
                inner = self.modules[instance.cell]
                _, inner_flops, inner_inversions, start = self.trace(inner, port_bit, owner)
                segments.append((instance.name, port_bit, start, len(inner_flops)))
                flops.extend(f"{instance.name}/{flop}" for flop in inner_flops)
                inversions += inner_inversions
                start_nets = dict(self.pin_bits(instance.cell, start.split("[")[0], instance.pins[start.split("[")[0]]))
                net = start_nets[start]
            elif SCAN_FLOP.match(instance.cell) and pin == "QN":
                flops.append(instance.name)
                inversions += 1
                net = instance.pins["SI"][0]
            elif BUFFER.match(instance.cell) and pin == "Y":
                net = instance.pins["A"][0]
            elif INVERTER.match(instance.cell) and pin == "Y":
                inversions += 1
                net = instance.pins["A"][0]
            else:
                raise NetlistError(f"{owner}: chain runs back into {instance.cell} {instance.name} pin {pin}")
        result = (segments, flops[::-1], inversions, net)
        self.cache[key] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--library", action="append", default=[], help="cell and macro models, for pin directions")
    parser.add_argument("--unscanned", action="append", default=[], help="registers that may stay off the chains")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the bench")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlists)
    library = read_modules(arguments.library)
    if arguments.top not in modules:
        raise NetlistError(f"{arguments.top} is not in {' '.join(arguments.netlists)}")
    design = Design(modules, library)
    top = modules[arguments.top]

    # CHAINS
    chain_count = len(top.bits("scan_in"))
    if len(top.bits("scan_out")) != chain_count:
        raise NetlistError("scan_in and scan_out differ in width")
    chains = []
    for chain in range(chain_count):
        segments, flops, inversions, start = design.trace(top, f"scan_out[{chain}]", f"chain {chain}")
        if start != f"scan_in[{chain}]":
            raise NetlistError(f"chain {chain}: scan_out[{chain}] is reached from {start}")
        chains.append((chain, segments, flops, inversions))

    # EVERY SCAN FLOP ON ONE CHAIN
    on_chains = [flop for _, _, flops, _ in chains for flop in flops]
    if len(set(on_chains)) != len(on_chains):
        raise NetlistError("a flop is on two chains")
    scan_flops = []
    unscanned = []

    def collect(module, prefix):
        for instance in module.instances:
            if instance.cell in modules:
                collect(modules[instance.cell], f"{prefix}{instance.name}/")
            elif SCAN_FLOP.match(instance.cell):
                scan_flops.append(prefix + instance.name)
            elif SEQUENTIAL.match(instance.cell):
                unscanned.append(prefix + instance.name)

    collect(top, "")
    missing = set(scan_flops) - set(on_chains)
    if missing:
        raise NetlistError(f"{len(missing)} scan flops on no chain, such as {plain(sorted(missing)[:3])}")
    unexpected = [name for name in unscanned if not any(fnmatch.fnmatch(plain([name]), pattern) for pattern in arguments.unscanned)]
    if unexpected:
        raise NetlistError(f"{len(unexpected)} registers without scan, such as {plain(unexpected[:3])}")

    # REPORT
    print(f"{arguments.top}: {chain_count} chains, {len(on_chains)} scan flops, all on chains")
    if unscanned:
        print(f"registers left without scan: {plain(unscanned)}")
    for chain, segments, flops, inversions in chains:
        parts = ""
        if segments:
            own = len(flops) - sum(count for _, _, _, count in segments)
            inner = ", ".join(f"{count} in {plain([instance])} through its {port_bit}" for instance, port_bit, _, count in segments)
            parts = f" ({own} at this level, {inner})"
        print(f"chain {chain}: {len(flops)} flops{parts}, {inversions} inverting stages")

    lengths = ", ".join(str(len(flops)) for _, _, flops, _ in chains)
    inverts = ", ".join(f"1'b{inversions % 2}" for _, _, _, inversions in chains)
    with open(arguments.include, "w", encoding="utf-8") as handle:
        handle.write(f"localparam int TRACED_CHAINS = {chain_count};\n")
        handle.write(f"localparam int CHAIN_LENGTH [TRACED_CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [TRACED_CHAINS] = '{{{inverts}}};\n")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        sys.exit(1)
