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


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--connect", action="append", default=[],
                    help="INSTANCE.PIN=NET")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

for port in arguments.remove_port:
    text = remove_port(text, port)

for item in arguments.connect:
    target, net = item.split("=", 1)
    instance, pin = target.rsplit(".", 1)
    text = reconnect(text, instance, pin, net)

with open(arguments.copy, "w") as copy:
    copy.write(text)
