#!/usr/bin/env python3
"""A level's Liberty view against its routed layout's own timing at the ports."""
import argparse
import re
import sys
from collections import defaultdict

# A difference is reported beyond 5% of the layout's figure or 20 ps,
# whichever is larger.
SHARE = 0.05
FLOOR = 0.020


def liberty_ports(path, cell):
    """Ports of one cell of a Liberty file: (name, direction, width) in file order."""
    text = open(path).read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not start:
        sys.exit(f"{path}: no cell {cell}")
    text = text[start.end():]
    ports = []
    buses = {}
    for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*(?:bus_type\s*:\s*\S+\s*;\s*)?direction\s*:\s*(\w+)', text):
        kind, name, direction = match.groups()
        if kind == "bus":
            buses[name] = direction
            continue
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if bit and bit.group(1) in buses:
            continue
        ports.append((name, direction, 0))
    for name, direction in buses.items():
        bits = [int(b) for b in re.findall(r'pin\s*\(\s*"?%s\[(\d+)\]' % re.escape(name), text)]
        if not bits:
            sys.exit(f"{path}: bus {name} has no pins")
        ports.append((name, direction, (max(bits), min(bits))))
    return ports


def write_shell(liberty, cell, top, out):
    ports = liberty_ports(liberty, cell)
    lines = [f"module {top} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        if direction not in ("input", "output", "inout"):
            sys.exit(f"{liberty}: port {name} has direction {direction}")
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{span} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {cell} u_view (\n    {connections});")
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_figures(path):
    """Port figures {(port, clock, quantity): (value, role)} and latencies {clock: (early, late)}."""
    ports = {}
    latency = {}
    finished = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, None, str(error)
    for line in lines:
        words = line.split()
        if not words or words[0] in ("side", "corner", "drivers"):
            continue
        if words[0] == "port" and len(words) in (5, 6):
            ports[(words[1], words[2], words[3])] = (float(words[4]), words[5] if len(words) == 6 else "")
        elif words[0] == "latency" and len(words) == 4:
            latency[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "latency" and words[2:] == ["none"]:
            latency[words[1]] = None
        elif words[0] == "period" and len(words) == 3:
            ports[("clock", words[1], "period")] = (float(words[2]), "")
        elif words == ["finished"]:
            finished = True
        else:
            return None, None, f"{path}: unparsed line: {line}"
    if not finished:
        return None, None, f"{path}: the session did not finish"
    return ports, latency, None


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def beyond(layout, model):
    return abs(model - layout) > max(SHARE * abs(layout), FLOOR)


def read_pair(pattern, corner, faults):
    sides = []
    for side in ("layout", "model"):
        ports, latency, error = read_figures(pattern.replace("SIDE", side).replace("CORNER", corner))
        if error:
            faults.append(f"{corner}: {error}")
            return None
        ports.update({("clock", clock, "latency_" + edge): (value[index], "insertion")
                      for clock, value in latency.items() if value
                      for index, edge in ((0, "min"), (1, "max"))})
        ports.update({("clock", clock, "latency_" + edge): None
                      for clock, value in latency.items() if not value for edge in ("min", "max")})
        sides.append(ports)
    return sides


def verdict(key, driven, undriven):
    """'' within the tolerance, LOAD where only the ports' drivers make the
    difference, DIFF otherwise."""
    layout, model = driven
    if layout.get(key) is None or model.get(key) is None:
        return "MISSING", None
    difference = model[key][0] - layout[key][0]
    if not beyond(layout[key][0], model[key][0]):
        return "", difference
    layout, model = undriven
    if layout.get(key) is not None and model.get(key) is not None and not beyond(layout[key][0], model[key][0]):
        return "LOAD", difference
    return "DIFF", difference


def compare_corner(corner, pattern, undriven_pattern, rows, faults, core_period=None):
    driven = read_pair(pattern, corner, faults)
    undriven = read_pair(undriven_pattern, corner, faults)
    if not driven or not undriven:
        return
    layout, model = driven

    # the constraints of the grade judged, on both sides
    if core_period is not None:
        for side, figures in (("layout", layout), ("model", model)):
            period = figures.get(("clock", "clk", "period"))
            if period is None or abs(period[0] - core_period) > 0.0005:
                found = f"{period[0]:.4f} ns" if period else "none"
                faults.append(f"{corner}: clk period on the {side} side is {found}, not the grade's {core_period} ns")

    groups = defaultdict(list)
    for key in sorted(set(layout) | set(model)):
        port, clock, quantity = key
        groups[(group_of(port) if port != "clock" else "clock " + clock, clock, quantity)].append(key)

    rank = {"": 0, "LOAD": 1, "DIFF": 2, "MISSING": 3}
    for (group, clock, quantity), keys in sorted(groups.items()):
        worst = max if quantity not in ("output_min", "latency_min") else min
        layout_values = [layout[k][0] for k in keys if layout.get(k)]
        model_values = [model[k][0] for k in keys if model.get(k)]
        roles = sorted({layout[k][1] for k in keys if layout.get(k) and layout[k][1]})
        flag = ""
        largest = None
        for key in keys:
            mark, difference = verdict(key, driven, undriven)
            if mark == "MISSING":
                faults.append(f"{corner} {group} {clock} {quantity}: {key[0]} has a figure on one side only")
            elif mark == "DIFF":
                faults.append(f"{corner} {group} {clock} {quantity}: {key[0]} differs by {difference * 1000:+.0f} ps")
            if rank[mark] > rank[flag]:
                flag = mark
            if difference is not None and (largest is None or abs(difference) > abs(largest[0])):
                largest = (difference, key[0] if key[0] != "clock" else clock)
        rows.append((corner, group, len(keys), clock, quantity,
                     worst(layout_values) if layout_values else None,
                     worst(model_values) if model_values else None,
                     largest, "/".join(roles), flag))


def compare(args):
    rows = []
    faults = []
    for corner in args.corners:
        compare_corner(corner, args.figures, args.undriven, rows, faults, args.core_period)

    print(f"{args.level}: Liberty view against the routed layout's own timing at its ports")
    print(f"commit {args.commit}, run {args.run}")
    if args.grade:
        print(f"grade {args.grade}, core clock {args.core_period} ns")
    print(f"A difference counts beyond {SHARE:.0%} of the layout's figure or {FLOOR * 1000:.0f} ps, whichever is larger.")
    print("LOAD marks one that is gone without the ports' driving cells: the driver meets the net's")
    print("resistance in the layout and a lumped pin capacitance in the view.")
    print()
    header = (f"{'corner':6} {'group':26} {'bits':>4} {'clock':5} {'figure':12} {'layout':>8} {'view':>8} "
              f"{'largest':>8} {'at':18} {'check':16} flag")
    print(header)
    print("-" * len(header))

    def number(value):
        return f"{value:8.3f}" if value is not None else f"{'none':>8}"

    loads = 0
    for corner, group, bits, clock, quantity, layout, model, largest, roles, flag in rows:
        difference = f"{largest[0]:+8.3f}" if largest else f"{'':8}"
        at = largest[1] if largest else ""
        loads += flag == "LOAD"
        print(f"{corner:6} {group:26} {bits:4d} {clock:5} {quantity:12} {number(layout)} {number(model)} "
              f"{difference} {at:18} {roles:16} {flag}")
    print()
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        print(f"LIBERTY CHECK FAIL: {len(faults)} differences")
        return 1
    print(f"LIBERTY CHECK PASS: {len(rows)} rows at {' '.join(args.corners)}, {loads} of them LOAD")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    shell = commands.add_parser("shell", help="Verilog wrapper around a Liberty cell, read as a parent reads it")
    shell.add_argument("liberty")
    shell.add_argument("cell")
    shell.add_argument("top")
    shell.add_argument("out")
    check = commands.add_parser("compare", help="both sides of flow/port_timing.tcl at each corner, by port group")
    check.add_argument("level")
    check.add_argument("figures", help="path with SIDE and CORNER in it, with the ports' drivers")
    check.add_argument("undriven", help="the same without them")
    check.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    check.add_argument("--grade", help="speed grade of the constraints")
    check.add_argument("--core-period", type=float, help="the grade's clk period in ns, which both sides must show")
    check.add_argument("--commit", default="unknown")
    check.add_argument("--run", default="local")
    args = parser.parse_args()
    if args.command == "shell":
        write_shell(args.liberty, args.cell, args.top, args.out)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
