#!/usr/bin/env python3
"""Repair cells of each level by kind and by the net they serve."""
import argparse
import csv
import math
import re
import sys

COLUMNS = ("name,master,area_um2,first_stage,root_net,root_driver,driver_master,driver_inputs,"
           "sinks,span_um,reset,scan_en,clock_gate,macro,port,data,sources,origin").split(",")
COUNTS = ("sinks", "reset", "scan_en", "clock_gate", "macro", "port", "data")
STAGES = ("floorplan", "placed", "cts", "grt", "routed", "final")
KINDS = ("slew", "capacitance", "fanout", "wire length", "setup", "hold", "port buffers")
CLASSES = ("channel-sample bus", "weight bus", "scan_en", "resets", "tile arithmetic", "rest")

REPAIR_NAME = re.compile(r"(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|hold|input|output)\d+")
TREE_NAME = re.compile(r"(scan_en|[A-Za-z]\w*_\d+)_tree(_inverted)?_(\d+|inverter)")

# Kind by prefix, at every stage. A rebuffer or split cell repairs setup
# after placement, and at placement what its root net breaks.
PREFIX_KINDS = {"input": "port buffers", "output": "port buffers", "hold": "hold", "load_slew": "slew",
                "max_cap": "capacitance", "fanout": "fanout", "wire": "wire length", "max_length": "wire length"}
SETUP_PREFIXES = ("rebuffer", "split")

# bus nets of each level, by the root net's name without backslashes
BUSES = {
    "wfs_tile": {
        "channel-sample bus": re.compile(r"smp_"),
        "weight bus": re.compile(r"weight_data\[|wgt_"),
    },
    "wfs": {
        "channel-sample bus": re.compile(r"gen_lane\[\d+\]\.u_lane\.lane_|gen_spine\[\d+\]\.u_spine\.smp_"),
        "weight bus": re.compile(r"u_weight_unit\.u_compute\.wgt_|gen_spine\[\d+\]\.u_spine\.wgt_"),
    },
}

# registers of a tile lane whose outputs are multiplier or adder operands
ARITHMETIC = re.compile(r"g_lane\[\d+\]\.u_lane\.(g_channel\[\d+\]\.last_[iq]|sample_[iq][012]|difference_[iq]1"
                        r"|frac1|step_[iq]2|delayed_[iq]3|weight_[iq]3|part_(ii|qq|iq|qi)4|product_[iq]5)")

# classes that every list of the level must show
REQUIRED = {
    "wfs_tile": ("channel-sample bus", "weight bus", "scan_en", "tile arithmetic"),
    "wfs": ("channel-sample bus", "weight bus", "scan_en"),
}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_list(path):
    """Header fields and rows of one level's list of repair cells and tree buffers."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    header = {}
    for line in lines[:2]:
        words = line.lstrip("# ").split()
        if line.startswith("# level") and len(words) >= 6:
            header["level"], header["stage"], header["database"] = words[1], words[3], words[5]
        elif line.startswith("# limits") and len(words) % 2 == 1:
            try:
                header["limits"] = {words[i]: float(words[i + 1]) for i in range(1, len(words), 2)}
            except ValueError:
                fail(f"{path}: unparsed limits line")
    if "level" not in header or "limits" not in header:
        fail(f"{path}: no level or limits line")
    if header["level"] not in BUSES:
        fail(f"{path}: unknown level {header['level']}")
    missing = {"max_transition", "max_capacitance", "max_fanout", "wire_resistance",
               "wire_capacitance"} - header["limits"].keys()
    if missing:
        fail(f"{path}: the limits line lacks {', '.join(sorted(missing))}")
    if len(lines) < 3 or lines[2].split(",") != COLUMNS:
        fail(f"{path}: no column line")

    rows = []
    for number, fields in enumerate(csv.reader(lines[3:]), start=4):
        if fields and fields[0].startswith("# cells"):
            match = re.fullmatch(r"# cells (\d+) tree_buffers (\d+) root_nets (\d+)", ",".join(fields))
            repair = sum(row["origin"] == "repair" for row in rows)
            if not match or (int(match.group(1)), int(match.group(2))) != (repair, len(rows) - repair):
                fail(f"{path}: the closing line counts {','.join(fields)}, the list holds {repair} repair "
                     f"cells and {len(rows) - repair} tree buffers")
            if number != len(lines):
                fail(f"{path} line {number + 1}: a line after the closing line")
            return header, rows
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number}: {len(fields)} fields, {len(COLUMNS)} expected")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in COUNTS:
                row[key] = int(row[key])
            row["area_um2"] = float(row["area_um2"])
            row["span_um"] = float(row["span_um"])
        except ValueError:
            fail(f"{path} line {number}: unparsed number")
        if row["first_stage"] not in STAGES:
            fail(f"{path} line {number}: unknown stage {row['first_stage']}")
        pattern = {"repair": REPAIR_NAME, "tree": TREE_NAME}.get(row["origin"])
        if not pattern or not pattern.fullmatch(row["name"]):
            fail(f"{path} line {number}: {row['name']} is no {row['origin']} cell")
        row["root"] = row["root_net"].replace("\\", "")
        rows.append(row)
    fail(f"{path}: no closing line, the list is cut short")


def wire_length_limit(limits):
    """Longest wire within the kit's limits, in um, and the two bounds.

    The wire alone reaches the default max_capacitance at C / c, and the
    10-90% slew of its own distributed RC, 0.9 r c L^2, reaches the default
    max_transition at sqrt(S / (0.9 r c)). Wire values are kOhm and pF per um.
    """
    resistance, capacitance = limits["wire_resistance"], limits["wire_capacitance"]
    by_capacitance = limits["max_capacitance"] / capacitance
    by_slew = math.sqrt(limits["max_transition"] / (0.9 * resistance * capacitance))
    return min(by_capacitance, by_slew), by_capacitance, by_slew


def prefix_of(name):
    return re.match(r"(.*?)\d+$", name).group(1)


def kind_of(row, wire_limit, fanout_limit):
    prefix = prefix_of(row["name"])
    if prefix in PREFIX_KINDS:
        return PREFIX_KINDS[prefix]

    # Placement's rebuffers carry no mark of what they mended, so the root
    # net decides. Macro pins take a far sharper slew limit than the kit's
    # default, and a net within every limit was buffered for its delay.
    if row["first_stage"] == "placed":
        if row["sinks"] > fanout_limit:
            return "fanout"
        if row["span_um"] > wire_limit:
            return "wire length"
        if row["macro"]:
            return "slew"
        return "setup"
    if prefix not in SETUP_PREFIXES:
        fail(f"{row['name']}: no kind for prefix {prefix}")
    return "setup"


def class_of(row, level):
    for group, pattern in BUSES[level].items():
        if pattern.match(row["root"]):
            return group
    if 2 * row["scan_en"] > row["sinks"]:
        return "scan_en"
    if 2 * row["reset"] > row["sinks"]:
        return "resets"

    # An operand register, or logic whose fan-in holds operand registers only,
    # such as the multipliers' operand recoding and partial products
    sources = row["sources"].split(";")
    if level == "wfs_tile" and row["sources"] and all(ARITHMETIC.fullmatch(source) for source in sources):
        return "tile arithmetic"
    return "rest"


def bus_of(root):
    match = re.fullmatch(r"(.*)\[\d+\]", root)
    return match.group(1) if match else root


def buffer_floor(sinks, fanout_limit):
    """Fewest buffers that keep every driver of a tree within the fanout limit.

    The root and B buffers drive N sinks and the B buffers' own inputs, so
    (B + 1) F >= N + B.
    """
    return max(0, math.ceil((sinks - fanout_limit) / (fanout_limit - 1)))


def value_range(values):
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low}-{high}"


def table(title, head, lines):
    widths = [max(len(str(line[i])) for line in [head] + lines) for i in range(len(head))]
    numeric = [all(re.fullmatch(r"[-0-9.]+", str(line[i])) for line in lines) for i in range(len(head))]
    print(title)
    for line in [head] + lines:
        print(("  " + "  ".join(str(value).rjust(width) if right else str(value).ljust(width)
                               for value, width, right in zip(line, widths, numeric))).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="list of repair cells of one level and stage")
    parser.add_argument("--top", type=int, default=15, help="root nets to list for each level")
    parser.add_argument("--buses", type=int, default=12,
                        help="buses of the other classes to list for each level, by buffers above the floor")
    args = parser.parse_args()

    levels = []
    for path in args.lists:
        header, rows = read_list(path)
        if not any(row["origin"] == "repair" for row in rows):
            fail(f"{path}: empty table, no repair cells")
        if header["level"] in [other["level"] for other, _ in levels]:
            fail(f"{path}: level {header['level']} listed twice")
        levels.append((header, rows))
    names = [header["level"] for header, _ in levels]

    for header, rows in levels:
        limits = header["limits"]
        fanout_limit = int(limits["max_fanout"])
        wire_limit, by_capacitance, by_slew = wire_length_limit(limits)
        header["fanout_limit"] = fanout_limit
        for row in rows:
            row["class"] = class_of(row, header["level"])
            if row["origin"] == "repair":
                row["kind"] = kind_of(row, wire_limit, fanout_limit)
        for group in REQUIRED[header["level"]]:
            if not any(row["class"] == group for row in rows):
                fail(f"{header['level']}: no root net of the {group}")
        repair = [row for row in rows if row["origin"] == "repair"]
        header["repair"] = repair
        print(f"{header['level']}: {len(repair)} repair cells and {len(rows) - len(repair)} planned tree buffers "
              f"in {header['database']}, wire-length threshold {wire_limit:.0f} um (capacitance "
              f"{by_capacitance:.0f} um, slew {by_slew:.0f} um), fanout limit {fanout_limit}")
    print()

    def cells_and_area(select, nets=False):
        line = []
        for header, _ in levels:
            chosen = [row for row in header["repair"] if select(row)]
            if nets:
                line.append(len({row["root_net"] for row in chosen}))
            line += [len(chosen), f"{sum(row['area_um2'] for row in chosen):.0f}"]
        return line

    # kind
    head = ["kind"] + [f"{name} {column}" for name in names for column in ("cells", "area um2")]
    lines = [[kind] + cells_and_area(lambda row, kind=kind: row["kind"] == kind) for kind in KINDS]
    lines.append(["total"] + cells_and_area(lambda row: True))
    table("Repair cells by kind", head, lines)

    # class of the root net
    head = ["root net class"] + [f"{name} {column}" for name in names for column in ("nets", "cells", "area um2")]
    lines = [[group] + cells_and_area(lambda row, group=group: row["class"] == group, nets=True)
             for group in CLASSES]
    lines.append(["total"] + cells_and_area(lambda row: True, nets=True))
    table("Repair cells by the class of their root net", head, lines)

    # kind by class
    lines = []
    for header, _ in levels:
        for kind in KINDS + ("total",):
            chosen = [row for row in header["repair"] if kind in (row["kind"], "total")]
            lines.append([header["level"], kind] + [sum(row["class"] == group for row in chosen) for group in CLASSES]
                         + [len(chosen)])
    table("Repair cells by kind and class", ["level", "kind"] + list(CLASSES) + ["total"], lines)

    # Buses against the fanout floor. The bus classes, scan_en and the resets
    # are listed whole, the others by their buffers above the floor.
    lines = []
    for header, rows in levels:
        buses = {}
        for row in rows:
            buses.setdefault(bus_of(row["root"]), []).append(row)
        whole, others = [], []
        for bus, chosen in sorted(buses.items()):
            bits = {row["root"]: row for row in chosen}.values()
            floor = sum(buffer_floor(row["sinks"], header["fanout_limit"]) for row in bits)
            tree = sum(row["origin"] == "tree" for row in chosen)
            first = chosen[0]
            driver = first["driver_master"]
            if first["class"] == "resets" and first["driver_inputs"]:
                driver += f" of {first['driver_inputs']}"
            sinks = value_range([row["sinks"] for row in bits])
            line = [header["level"], bus, first["class"], driver, len(bits), sinks,
                    f"{max(row['span_um'] for row in bits):.0f}", tree, len(chosen) - tree, floor,
                    f"{len(chosen) / floor:.2f}" if floor else "-"]
            if first["class"] in ("tile arithmetic", "rest"):
                if floor:
                    others.append((floor - len(chosen), line))
            else:
                whole.append((CLASSES.index(first["class"]), line))
        lines += [line for _, line in sorted(whole, key=lambda entry: entry[0])]
        lines += [line for _, line in sorted(others, key=lambda entry: entry[0])[:args.buses]]
    table("Buses against the fanout limit's floor, ceil((sinks - 8) / 7) a bit",
          ["level", "bus", "class", "driver", "bits", "sinks a bit", "span um", "tree", "repair", "floor", "ratio"],
          lines)

    # first stage, with the root nets that took the most
    lines = []
    for header, _ in levels:
        for stage in STAGES:
            chosen = [row for row in header["repair"] if row["first_stage"] == stage]
            if not chosen:
                continue
            prefixes, roots = {}, {}
            for row in chosen:
                prefixes[prefix_of(row["name"])] = prefixes.get(prefix_of(row["name"]), 0) + 1
                roots[row["root"]] = roots.get(row["root"], 0) + 1
            ranked = sorted(roots.items(), key=lambda item: (-item[1], item[0]))[:3]
            lines.append([header["level"], stage, len(chosen), f"{sum(row['area_um2'] for row in chosen):.0f}",
                          ", ".join(f"{prefix} {count}" for prefix, count in
                                    sorted(prefixes.items(), key=lambda item: (-item[1], item[0]))),
                          ", ".join(f"{root} {count}" for root, count in ranked)])
    table("Repair cells by first stage", ["level", "stage", "cells", "area um2", "prefixes", "most cells on"], lines)

    # root nets with the most repair cells
    for header, _ in levels:
        roots = {}
        for row in header["repair"]:
            roots.setdefault(row["root"], []).append(row)
        ranked = sorted(roots.items(), key=lambda item: (-len(item[1]), item[0]))[:args.top]
        lines = []
        for net, chosen in ranked:
            first = chosen[0]
            kinds = {}
            for row in chosen:
                kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
            lines.append([net, first["driver_master"], first["sinks"], f"{first['span_um']:.0f}", first["class"],
                          len(chosen), f"{sum(row['area_um2'] for row in chosen):.0f}",
                          ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda k: -k[1]))])
        table(f"Root nets of {header['level']} with the most repair cells",
              ["root net", "driver", "sinks", "span um", "class", "cells", "area um2", "kinds"], lines)


if __name__ == "__main__":
    main()
