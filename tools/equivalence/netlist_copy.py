import argparse
import re
import sys


def matching_paren(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    sys.exit(f"netlist_copy: unbalanced parentheses after offset {start}")


def remove_port(text, port):
    header = re.search(r"^module\s+\S+\s*\(", text, re.M)
    if not header:
        sys.exit("netlist_copy: no module header")
    close = matching_paren(text, header.end() - 1)
    ports = [name.strip() for name in text[header.end():close].split(",")]
    if port not in ports:
        sys.exit(f"netlist_copy: no port {port}")
    ports.remove(port)
    text = text[:header.end()] + ",\n    ".join(ports) + text[close:]

    # The nets stay as wires, so the cells that drove the port keep a load.
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                          rf"\1wire\2 {port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"netlist_copy: no output declaration of {port}")
    return text


def reconnect(text, instance, pin, net):
    head = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s*\(", text, re.M)
    if not head:
        sys.exit(f"netlist_copy: no instance {instance}")
    end = matching_paren(text, head.end() - 1)
    connection = re.compile(rf"\.{re.escape(pin)}\s*\(")
    found = connection.search(text, head.end(), end)
    if not found:
        sys.exit(f"netlist_copy: {instance} has no pin {pin}")
    close = matching_paren(text, found.end() - 1)
    return text[:found.end()] + net + text[close:]


def merge_clock_gate_copies(text):
    """Merge each clock gate copy (NAME_partN) into its original NAME.

    The layout copies a clock gate whose registers spread far, one copy for
    each part of them, and the checker finds no partner in the RTL for the
    copies' latches. A copy is merged only if it is the original's cell and
    its CLK, ENA and SE reach the same nets as the original's through
    buffers and inverters, with the same parity; otherwise the copy stops
    the check. The copy's output net is then driven by the original's
    output through an assign, and the copy is removed."""
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    cells = {}
    spans = {}
    for found in instance.finditer(text):
        cell, name, body = found.group(1), found.group(2).strip(), found.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {p: n.strip() for p, n in pin.findall(body)}
        cells[name] = (cell, pins)
        spans[name] = found.span()
    # buffer and inverter chains: output net -> (input net, inverting)
    drivers = {}
    for name, (cell, pins) in cells.items():
        if re.match(r"(BUF|HB)", cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (pins["A"], False)
        elif re.match(r"INV", cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (pins["A"], True)
    def root(net):
        parity = False
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            net, inverting = drivers[net]
            parity ^= inverting
        return net, parity
    copies = [name for name in cells if re.search(r"_part\d+$", name.rstrip())]
    merged = []
    for name in copies:
        original = re.sub(r"_part\d+$", "", name)
        if original not in cells:
            sys.exit(f"netlist_copy: no original {original} of the clock gate copy {name}")
        cell, pins = cells[name]
        ocell, opins = cells[original]
        if cell != ocell:
            sys.exit(f"netlist_copy: {name} is a {cell}, its original a {ocell}")
        for port in ("CLK", "ENA", "SE"):
            if port in pins or port in opins:
                if root(pins.get(port, "")) != root(opins.get(port, "")):
                    sys.exit(f"netlist_copy: {name}.{port} and {original}.{port} come from different nets: "
                             f"{root(pins.get(port, ''))} and {root(opins.get(port, ''))}")
        merged.append((name, pins["GCLK"], opins["GCLK"]))
    for name, net, source in sorted(merged, key=lambda item: spans[item[0]][0], reverse=True):
        start, end = spans[name]
        text = text[:start] + f"\n assign {net} = {source};" + text[end:]
    return text, len(merged)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--connect", action="append", default=[],
                    help="INSTANCE.PIN=NET")
parser.add_argument("--merge-clock-gate-copies", action="store_true")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

for port in arguments.remove_port:
    text = remove_port(text, port)

for item in arguments.connect:
    target, net = item.split("=", 1)
    instance, pin = target.rsplit(".", 1)
    text = reconnect(text, instance, pin, net)

if arguments.merge_clock_gate_copies:
    text, count = merge_clock_gate_copies(text)
    print(f"netlist_copy: {count} clock gate copies merged into their originals")

with open(arguments.copy, "w") as copy:
    copy.write(text)
