#!/usr/bin/env python3
"""Print the fan-in cone of a net or pin of a gate-level netlist, to map an ECO.

usage: netlist_cone.py NETLIST NET_OR_INSTANCE/PIN [--depth N]
"""
import argparse
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)]
        cells[name.lstrip("\\")] = (master, pins)
        for pin, net in pins:
            if pin in OUTPUTS:
                drivers[net.lstrip("\\")] = (name.lstrip("\\"), pin)
    return cells, drivers


def show(net, cells, drivers, depth, limit, seen):
    indent = "  " * depth
    if net not in drivers:
        print(f"{indent}{net}  (port or undriven)")
        return
    name, out_pin = drivers[net]
    master, pins = cells[name]
    inputs = [(pin, n.lstrip("\\")) for pin, n in pins if pin != out_pin and n]
    print(f"{indent}{net}  <- {name} ({master}) " + " ".join(f"{pin}={n}" for pin, n in inputs))
    if depth >= limit or net in seen or "_sdf" in master or "_df" in master:
        return
    seen.add(net)
    for _, n in inputs:
        show(n, cells, drivers, depth + 1, limit, seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("net")
    parser.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()
    cells, drivers = read_netlist(args.netlist)
    net = args.net
    if "/" in net:
        name, pin = net.rsplit("/", 1)
        if name not in cells:
            sys.exit(f"no cell {name}")
        nets = [n for p, n in cells[name][1] if p == pin]
        if not nets:
            sys.exit(f"no pin {pin} on {name}")
        net = nets[0].lstrip("\\")
    if net not in drivers:
        sys.exit(f"no driver of {net}")
    show(net, cells, drivers, 0, args.depth, set())


if __name__ == "__main__":
    main()
