#!/usr/bin/env python3
"""Pin activity of a netlist from the simulator's SAIF of its nets."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


def tokens(path):
    text = open(path).read()
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unreadable text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = list(tokens(path))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return ("end", "", 0)
        return self.items[self.index]

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value and item[1] != value):
            wanted = value or kind or "more text"
            raise NetlistError(f"{self.path}:{item[2]}: expected {wanted}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def at(self, value):
        return self.peek()[1] == value and self.peek()[0] in ("symbol", "name")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []


def read_range(reader):
    reader.take("symbol", "[")
    high = int(reader.take("number"))
    reader.take("symbol", ":")
    low = int(reader.take("number"))
    reader.take("symbol", "]")
    return high, low


def expand(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def read_primary(reader, module):
    """Bits of one term, most significant first: net names or constants."""
    kind, value, line = reader.peek()
    if kind == "constant":
        reader.take()
        width, digits = value.split("'")
        base = digits[0].lower()
        digits = digits[1:].replace("_", "")
        if base != "b" or (width and int(width) != len(digits)):
            raise NetlistError(f"{reader.path}:{line}: constant {value} is not written bit by bit")
        return ["'" + digit for digit in digits]
    name = reader.take("name")
    if reader.at("["):
        reader.take()
        high = int(reader.take("number"))
        if reader.at(":"):
            reader.take()
            low = int(reader.take("number"))
            reader.take("symbol", "]")
            return [f"{name}[{bit}]" for bit in expand(high, low)]
        reader.take("symbol", "]")
        return [f"{name}[{high}]"]
    if name in module.ranges:
        return [f"{name}[{bit}]" for bit in expand(*module.ranges[name])]
    return [name]


def read_connection(reader, module):
    """Bits of a pin's connection, and whether it is a bus."""
    if reader.at(")"):
        return [], False
    if reader.at("{"):
        reader.take()
        bits = read_primary(reader, module)
        while reader.at(","):
            reader.take()
            bits += read_primary(reader, module)
        reader.take("symbol", "}")
        return bits, True
    bits = read_primary(reader, module)
    return bits, len(bits) > 1


def read_netlist(path, modules):
    reader = Reader(path)
    while reader.peek()[0] != "end":
        reader.take("name", "module")
        module = Module(reader.take("name"))
        reader.take("symbol", "(")
        while not reader.at(")"):
            reader.take()
        reader.take("symbol", ")")
        reader.take("symbol", ";")
        while not reader.at("endmodule"):
            word = reader.take("name")
            if word in DECLARATIONS:
                span = read_range(reader) if reader.at("[") else None
                while True:
                    name = reader.take("name")
                    if span:
                        module.ranges[name] = span
                    if not reader.at(","):
                        break
                    reader.take()
                reader.take("symbol", ";")
                continue
            instance = reader.take("name")
            pins = []
            reader.take("symbol", "(")
            while not reader.at(")"):
                reader.take("symbol", ".")
                pin = reader.take("name")
                reader.take("symbol", "(")
                bits, bus = read_connection(reader, module)
                reader.take("symbol", ")")
                pins.append((pin, bits, bus))
                if reader.at(","):
                    reader.take()
            reader.take("symbol", ")")
            reader.take("symbol", ";")
            module.instances.append((word, instance, pins))
        reader.take("name", "endmodule")
        modules[module.name] = module


def read_saif(path):
    """Header lines, and the nets of each scope: {path tuple: {net: values}}."""
    text = open(path).read()
    items = re.findall(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text)
    stack = [[]]
    for item in items:
        if item == "(":
            stack.append([])
        elif item == ")":
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(item)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        raise NetlistError(f"{path}: not one SAIFILE group")
    header = []
    scopes = {}

    def walk(group, scope):
        for entry in group:
            if not isinstance(entry, list):
                continue
            if entry[0] == "INSTANCE":
                walk(entry[2:], scope + (unescape(entry[1]),))
            elif entry[0] in ("NET", "PORT"):
                nets = scopes.setdefault(scope, {})
                for net in entry[1:]:
                    values = {field[0]: int(field[1]) for field in net[1:]}
                    nets[unescape(net[0])] = values
            elif not scope:
                header.append(entry)

    walk(stack[0][0][1:], ())
    return header, scopes


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def format_group(group):
    if isinstance(group, list):
        return "(" + " ".join(format_group(entry) for entry in group) + ")"
    return group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the top in the SAIF, with /")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("nets_saif")
    parser.add_argument("pins_saif")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlist:
            read_netlist(path, modules)
        header, scopes = read_saif(args.nets_saif)
    except NetlistError as error:
        print(f"saif_pins: {error}")
        return 1
    if args.top not in modules:
        print(f"saif_pins: no module {args.top} in the netlists")
        return 1
    duration = next((int(entry[1]) for entry in header if entry[0] == "DURATION"), 0)
    if duration <= 0:
        print(f"saif_pins: {args.nets_saif} gives no duration")
        return 1
    constant = {"'0": {"T0": duration, "T1": 0, "TX": 0, "TC": 0},
                "'1": {"T0": 0, "T1": duration, "TX": 0, "TC": 0}}

    counts = {"pins": 0, "found": 0, "x_time": 0, "time": 0}
    missing = []
    out = open(args.pins_saif, "w")
    out.write("(SAIFILE\n")
    for entry in header:
        out.write(format_group(entry) + "\n")

    def values_text(values):
        return " ".join(f"({key} {values.get(key, 0)})" for key in ("T0", "T1", "TX", "TC"))

    def write_module(module, scope, depth):
        nets = scopes.get(scope, {})
        if not nets:
            raise NetlistError(f"no nets in the SAIF for scope {'/'.join(scope)}")
        indent = " " * depth
        out.write(f"{indent}(NET\n")
        for net, values in sorted(nets.items()):
            out.write(f"{indent} ({escape(net)} {values_text(values)})\n")
        out.write(f"{indent})\n")
        for cell, instance, pins in module.instances:
            out.write(f"{indent}(INSTANCE {escape(instance)}\n")
            if cell in modules:
                write_module(modules[cell], scope + (instance,), depth + 1)
            else:
                out.write(f"{indent} (NET\n")
                for pin, bits, bus in pins:
                    for position, bit in enumerate(bits):
                        name = f"{pin}[{len(bits) - 1 - position}]" if bus else pin
                        counts["pins"] += 1
                        values = constant.get(bit) or nets.get(bit)
                        if values is None:
                            missing.append(f"{'/'.join(scope + (instance, name))} (net {bit})")
                            continue
                        counts["found"] += 1
                        counts["x_time"] += values.get("TX", 0)
                        counts["time"] += duration
                        out.write(f"{indent}  ({escape(name)} {values_text(values)})\n")
                out.write(f"{indent} )\n")
            out.write(f"{indent})\n")

    scope = tuple(args.scope.split("/"))
    try:
        for depth, name in enumerate(scope):
            out.write(" " * depth + f"(INSTANCE {escape(name)}\n")
        write_module(modules[args.top], scope, len(scope))
        for depth in reversed(range(len(scope))):
            out.write(" " * depth + ")\n")
    except NetlistError as error:
        print(f"saif_pins: {error}")
        return 1
    out.write(")\n")
    out.close()

    for line in missing[:10]:
        print(f"saif_pins: no activity for pin {line}")
    share = counts["x_time"] / counts["time"] if counts["time"] else 1.0
    print(f"saif_pins: {counts['found']} of {counts['pins']} cell pins have activity, "
          f"unknown for {100 * share:.3f}% of their time, over {duration} time units")
    return 0 if counts["pins"] and not missing else 1


if __name__ == "__main__":
    sys.exit(main())
