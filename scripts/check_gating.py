#!/usr/bin/env python3
"""Share of flops clocked through a clock gate, in the netlists of each level."""

import re
import sys

MINIMUM = 90.0
GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
FLOP = re.compile(r"sg13g2_s?df\w*$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv)_\d+$")

MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        for name, body in MODULE.findall(text):
            instances = []
            for master, _, pins in INSTANCE.findall(body):
                instances.append((master, {pin: net.strip() for pin, net in PIN.findall(pins)}))
            modules[name] = instances
    return modules


# flops of one module, and those whose clock pin is driven by a gate through
# buffers and inverters alone
def count(instances):
    driver = {}
    for master, pins in instances:
        for output in ("GCLK", "X", "Y"):
            if output in pins and (master in GATES or PASS_THROUGH.match(master)):
                driver[pins[output]] = (master, pins)

    flops = gated = 0
    for master, pins in instances:
        if not FLOP.match(master):
            continue
        flops += 1
        net = pins.get("CLK")
        while net in driver:
            source, source_pins = driver[net]
            if source in GATES:
                gated += 1
                break
            net = source_pins.get("A")
    return flops, gated


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_gating.py NETLIST...")
    modules = read_modules(sys.argv[1:])
    if not modules:
        sys.exit("no module read")

    own = {name: count(instances) for name, instances in modules.items()}
    failed = False
    for name, instances in modules.items():
        flops, gated = own[name]
        if flops == 0:
            print(f"{name}: no flops")
            failed = True
            continue
        share = 100.0 * gated / flops
        verdict = "pass" if share >= MINIMUM else "FAIL"
        failed |= share < MINIMUM
        print(f"{name}: {gated} of {flops} flops behind a clock gate ({share:.1f}%): {verdict}")

        # the level with its hardened blocks
        blocks = [master for master, _ in instances if master in own]
        if blocks:
            for block in blocks:
                flops += own[block][0]
                gated += own[block][1]
            print(f"{name} with {len(blocks)} x {', '.join(sorted(set(blocks)))}: "
                  f"{gated} of {flops} flops ({100.0 * gated / flops:.1f}%)")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
