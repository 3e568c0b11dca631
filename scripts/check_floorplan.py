#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py LEVEL DEF [--stage placed|final]
"""
import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_LEF = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", SRAM + ".lef")

# targets of the floorplan
TARGETS = {
    "wfs_tile": {
        "utilization": 68.0,
        "chains": {"clk": 2},
        "signal_layers": ("Metal2", "Metal4"),
        "supply_pins": "Metal5",
    },
    "wfs": {
        "utilization": 62.0,
        "chains": {"clk": 4, "pclk": 1},
        "signal_layers": ("Metal2", "Metal5"),
        "supply_pins": "TopMetal2",
    },
}
# placement leaves room for the tree, repair and hold cells that come later
GROWTH_POINTS = 15.0
FINAL_TOLERANCE = 3.0
HALO_UM = 40.0
SRAM_GAP_UM = 1.8
CHANNEL_UM = 40.0

# west edge of the top, north to south, by interface
WEST_ORDER = [
    ("apb", re.compile(r"^(pclk|presetn)$|^(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)(\[|$)")),
    ("stream", re.compile(r"^(coef_valid|coef_last|coef_ready|epoch_strobe)$|^coef_data\[")),
    ("clock", re.compile(r"^(clk|rst_n)$")),
    ("scan", re.compile(r"^(scan_en|test_mode)$|^scan_(in|out)\[")),
]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.items.append(text)


def read_lef(paths):
    """Master name -> {size, class, pins: {name: direction}}."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        item = {"master": words[2], "location": None, "orient": None, "halo": None}
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[at + 1] == "(":
                item["location"] = (int(words[at + 2]) / units, int(words[at + 3]) / units)
                item["orient"] = words[at + 5]
            elif word == "HALO":
                values = [w for w in words[at + 1:at + 6] if w != "SOFT"][:4]
                item["halo"] = tuple(int(v) / units for v in values)
        components[words[1]] = item

    pins = {}
    for entry in section("PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        item = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "location": None}
        for at, word in enumerate(words):
            if word == "NET":
                item["net"] = words[at + 1]
            elif word == "DIRECTION":
                item["direction"] = words[at + 1]
            elif word == "USE":
                item["use"] = words[at + 1]
            elif word == "LAYER" and item["layer"] is None:
                item["layer"] = words[at + 1]
            elif word in ("PLACED", "FIXED") and words[at + 1] == "(":
                item["location"] = (int(words[at + 2]) / units, int(words[at + 3]) / units)
        pins[words[1]] = item

    nets = {}
    for entry in section("NETS").split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def core_box(design):
    rows = design["rows"]
    height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1]) if len(rows) > 1 else 3.78
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + height)


def box_of(item, masters):
    width, height = masters[item["master"]]["size"]
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = item["location"]
    return (x, y, x + width, y + height)


def check_utilization(level, design, masters, stage, failures):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    tiles = 0.0
    for item in design["components"].values():
        master = item["master"]
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        width, height = masters[master]["size"]
        if master == "wfs_tile":
            tiles += width * height
        elif masters[master]["class"] == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    utilization = 100.0 * (cells + macros) / (core_area - tiles)
    target = TARGETS[level]["utilization"]
    print("      core %.0f um2, tiles %.0f um2, cells %.0f um2, macros %.0f um2: utilization %.1f%%"
          % (core_area, tiles, cells, macros, utilization))
    if stage == "final":
        failures.check(abs(utilization - target) <= FINAL_TOLERANCE,
                       "utilization %.1f%% within %.0f points of %.0f%%" % (utilization, FINAL_TOLERANCE, target))
    else:
        failures.check(target - GROWTH_POINTS <= utilization <= target,
                       "utilization %.1f%% at placement, between %.0f%% and %.0f%%"
                       % (utilization, target - GROWTH_POINTS, target))


def edge_of(pin, die):
    x, y = pin["location"]
    sides = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(sides, key=sides.get)


def check_pins(level, design, failures):
    die = design["die"]
    signal = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal.items() if p["location"] is None]
    failures.check(not unplaced, "every signal pin is placed (%d unplaced)" % len(unplaced))
    placed = {n: p for n, p in signal.items() if p["location"] is not None}
    if level == "wfs_tile":
        # scan_out leaves west, towards the top's scan ports
        wrong = [n for n, p in placed.items()
                 if edge_of(p, die) != ("west" if p["direction"] == "INPUT" or n.startswith("scan_out") else "east")]
        failures.check(not wrong, "inputs and scan_out on the west edge, element outputs on the east edge (%d misplaced%s)"
                       % (len(wrong), ", such as " + wrong[0] if wrong else ""))
        return

    # top: the west edge by interface, north to south
    west = []
    for name, pin in placed.items():
        group = next((g for g, pattern in WEST_ORDER if pattern.search(name)), None)
        if group is not None:
            west.append((name, group, pin))
    wrong = [n for n, g, p in west if edge_of(p, die) != "west"]
    failures.check(not wrong, "APB, stream, strobe, clocks, resets and scan on the west edge (%d misplaced%s)"
                   % (len(wrong), ", such as " + wrong[0] if wrong else ""))
    order = [g for g, _ in WEST_ORDER]
    spans = {}
    for name, group, pin in west:
        low, high = spans.get(group, (1e12, -1e12))
        spans[group] = (min(low, pin["location"][1]), max(high, pin["location"][1]))
    overlaps = [(a, b) for a, b in zip(order, order[1:])
                if a in spans and b in spans and spans[a][0] < spans[b][1]]
    failures.check(not overlaps, "west edge in the order APB, stream and strobe, clocks and resets, scan, "
                   "from north to south%s" % ("" if not overlaps else " (%s runs into %s)" % overlaps[0]))

    # east edge: each tile's element bits beside it
    tiles = sorted(((n, c) for n, c in design["components"].items() if c["master"] == "wfs_tile"),
                   key=lambda item: -item[1]["location"][1])
    wrong = []
    for name, pin in placed.items():
        match = re.match(r"elem_data\[(\d+)\]", name)
        if match:
            tile = int(match.group(1)) // 32
        elif name in ("elem_valid", "elem_first"):
            tile = 0
        else:
            continue
        instance = "u_tile%d" % tile
        if instance not in design["components"] or edge_of(pin, die) != "east":
            wrong.append(name)
            continue
        box = box_of(design["components"][instance], MASTERS)
        if not box[1] <= pin["location"][1] <= box[3]:
            wrong.append(name)
    failures.check(not wrong, "each tile's elem_ pins on the east edge beside it (%d misplaced%s)"
                   % (len(wrong), ", such as " + wrong[0] if wrong else ""))
    failures.check(len(tiles) == 4, "four tiles are placed (%d found)" % len(tiles))


def check_macros(level, design, masters, failures):
    components = design["components"]
    srams = {n: c for n, c in components.items() if c["master"] == SRAM}
    tiles = {n: c for n, c in components.items() if c["master"] == "wfs_tile"}
    if level == "wfs_tile":
        failures.check(not srams and not tiles, "the tile holds no macro")
        return
    failures.check(len(srams) == 14, "14 SRAMs are placed (%d found)" % len(srams))
    core = core_box(design)
    blocks = {n: box_of(c, masters) for n, c in list(srams.items()) + list(tiles.items())}

    for name, item in sorted(srams.items()):
        orient = item["orient"]
        failures.check(orient in ("N", "FS"), "%s is R0 or MX (%s)" % (name, orient))
        halo = item["halo"]
        failures.check(halo is not None and min(halo) >= HALO_UM - 1e-6,
                       "%s has a halo of %.0f um or more on every side (%s)" % (name, HALO_UM, halo))
        # the pin edge faces the logic: 40 um of free core beyond it
        box = blocks[name]
        if orient == "N":
            strip = (box[0], box[1] - HALO_UM, box[2], box[1])
        else:
            strip = (box[0], box[3], box[2], box[3] + HALO_UM)
        inside = strip[1] >= core[1] - 1e-6 and strip[3] <= core[3] + 1e-6
        clear = all(not overlaps(strip, other) for other_name, other in blocks.items() if other_name != name)
        failures.check(inside and clear, "%s faces its pins to free core (%.0f um)" % (name, HALO_UM))

    # The kit's SRAM draws Metal2 and NWell shapes 0.025 um inside its
    # outline, so two SRAMs keep at least the PWell width between NWells apart.
    names = sorted(srams)
    for at, first in enumerate(names):
        for second in names[at + 1:]:
            a, b = blocks[first], blocks[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            failures.check(gap >= SRAM_GAP_UM - 1e-6, "%s and %s are %.2f um apart, at least %.1f"
                           % (first, second, gap, SRAM_GAP_UM))

    # the control column: face-to-face pairs, R0 above and MX below
    column = sorted((n for n in srams if "coef_buffer" in n or "weight_buffer" in n),
                    key=lambda n: -blocks[n][1])
    orients = [srams[n]["orient"] for n in column]
    failures.check(orients == ["N", "FS"] * (len(column) // 2),
                   "control column in face-to-face pairs, R0 above MX, from north to south (%s)" % " ".join(orients))

    # tiles stacked north to south on the east side, plain channels between them
    stack = sorted(tiles, key=lambda n: -blocks[n][1])
    failures.check(stack == ["u_tile%d" % t for t in range(len(stack))],
                   "tiles 0 to 3 stacked from north to south (%s)" % " ".join(stack))
    for upper, lower in zip(stack, stack[1:]):
        channel = blocks[upper][1] - blocks[lower][3]
        failures.check(0 <= channel <= CHANNEL_UM, "channel between %s and %s is %.1f um, at most %.0f"
                       % (upper, lower, channel, CHANNEL_UM))
    west = min(blocks[n][0] for n in stack) if stack else 0
    failures.check(all(abs(blocks[n][0] - west) < 1e-3 for n in stack), "tiles share one west edge")


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_chains(level, design, masters, failures):
    components = design["components"]
    pin_net = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif components.get(instance) and masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
    readers = {}
    for net, connections in design["nets"].items():
        readers[net] = [(i, p) for i, p in connections if (i, p) != drivers.get(net)]

    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT" and p not in ("VDD", "VSS")]
            step = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if step is None:
                return None
            net = pin_net.get((source, step))
        return None

    def through_buffers(net):
        """The nets that a net reaches through buffers and inverters, itself first."""
        reached = [net]
        for current in reached:
            for instance, pin in readers.get(current, []):
                item = components.get(instance)
                if item and re.match(r"sg13g2_(buf|inv|dlygate\w*)_", item["master"]):
                    output = next((p for p, d in masters[item["master"]]["pins"].items() if d == "OUTPUT"), None)
                    following = pin_net.get((instance, output))
                    if following and following not in reached:
                        reached.append(following)
        return reached

    # Spare flops stay out of the chains, whose lengths are part of the
    # interface, and are counted apart.
    flops = [n for n, c in components.items() if c["master"].startswith("sg13g2_sdf") and not n.startswith("spare_")]
    spares = [n for n, c in components.items() if c["master"].startswith("sg13g2_sdf") and n.startswith("spare_")]
    print("      %d scan flops, %d spare flops outside the chains" % (len(flops), len(spares)))
    clocks = {n: clock_of(n) for n in flops}
    found = {}
    chained = set()
    ports = sorted((p for p in design["pins"] if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    for port in ports:
        net = design["pins"][port]["net"]
        chain = []
        seen = set()
        ends = []
        while net is not None:
            reached = through_buffers(net)
            ends = [p for n in reached for i, p in design["nets"].get(n, []) if i == "PIN" and p.startswith("scan_out[")]
            following = [i for n in reached for i, p in readers.get(n, []) if p == "SCD" and i in components]
            if len(following) != 1 or following[0] in seen:
                break
            flop = following[0]
            seen.add(flop)
            chain.append(flop)
            net = pin_net.get((flop, "Q"))
        if not chain:
            continue
        domains = sorted({str(clocks.get(f)) for f in chain})
        failures.check(len(domains) == 1, "chain from %s: %d flops on one clock (%s)" % (port, len(chain), ", ".join(domains)))
        failures.check(ends == ["scan_out" + port[7:]], "chain from %s ends at scan_out%s (%s)" % (port, port[7:], ends))
        found[domains[0]] = found.get(domains[0], 0) + 1
        chained.update(chain)
    for clock, count in TARGETS[level]["chains"].items():
        failures.check(found.get(clock, 0) == count, "%d chains on %s (%d found)" % (count, clock, found.get(clock, 0)))
    failures.check(set(found) <= set(TARGETS[level]["chains"]), "no chain on another clock (%s)" % sorted(found))
    plain = [n for n, c in components.items() if re.match(r"sg13g2_dfrbp", c["master"])]
    failures.check(not plain, "every flop is a scan flop (%d are not)" % len(plain))
    left = [f for f in flops if f not in chained]
    failures.check(not left, "every scan flop is in a chain (%d are not%s)" % (len(left), ", such as " + left[0] if left else ""))


def check_settings(level, design, failures):
    settings = {}
    with open(os.path.join("flow", level + ".mk")) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    low, high = TARGETS[level]["signal_layers"]
    failures.check(settings.get("MIN_ROUTING_LAYER") == low and settings.get("MAX_ROUTING_LAYER") == high,
                   "signal routing on %s to %s (%s to %s)" % (low, high, settings.get("MIN_ROUTING_LAYER"),
                                                              settings.get("MAX_ROUTING_LAYER")))
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    signal = [p for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND") and p["layer"]]
    high_pins = [p["net"] for p in signal if order.index(p["layer"]) > order.index(high)]
    failures.check(not high_pins, "no signal pin above %s (%d)" % (high, len(high_pins)))
    supply = {p["layer"] for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")}
    failures.check(supply == {TARGETS[level]["supply_pins"]},
                   "supply pins on %s (%s)" % (TARGETS[level]["supply_pins"], ", ".join(sorted(map(str, supply)))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed")
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"), SRAM_LEF]
    if args.level == "wfs":
        lefs.append(os.path.join("build", "wfs_tile", "views", "wfs_tile.lef"))
    global MASTERS
    MASTERS = read_lef(lefs)
    design = read_def(args.def_file)
    failures = Failures()
    print("%s: %s" % (args.level, args.def_file))
    check_utilization(args.level, design, MASTERS, args.stage, failures)
    check_macros(args.level, design, MASTERS, failures)
    check_pins(args.level, design, failures)
    check_chains(args.level, design, MASTERS, failures)
    check_settings(args.level, design, failures)
    if failures.items:
        print("FLOORPLAN CHECK FAIL: %d of the targets missed" % len(failures.items))
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
