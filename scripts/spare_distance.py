#!/usr/bin/env python3
"""Distance from every standard cell of a layout to its nearest spare cluster."""
import argparse
import re
import sys

SET_APART = re.compile(r"sg13g2_(fill|decap|tap|antenna)")
SPARE = re.compile(r"spare_(\d+)_")
REVISION = re.compile(r"(.*u_revision\.g_bit\\?\[(\d+)\\?\])\.u_(high|low)$")


def cell_sizes(path):
    """Width and height in um of every macro in a LEF."""
    sizes = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    """(name, master, x, y, orientation) of every placed component, in um."""
    units = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("-"):
                match = pattern.match(line)
                if not match or units is None:
                    raise SystemExit(f"{path}: unparsed component line: {line.strip()}")
                name, master, x, y, orient = match.groups()
                yield name, master, int(x) / units, int(y) / units, orient
    raise SystemExit(f"{path}: no END COMPONENTS")


def centre(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def measure(level, path, sizes):
    boxes = {}
    cells = []
    revision = {}
    for name, master, x, y, orient in components(path):
        if master not in sizes or SET_APART.match(master):
            continue
        cx, cy = centre(sizes, master, x, y, orient)
        bit = REVISION.match(name)
        if bit:
            revision.setdefault(int(bit.group(2)), {})[bit.group(3)] = (cx, cy)
        spare = SPARE.match(name)
        if spare:
            width, height = sizes[master]
            box = boxes.setdefault(int(spare.group(1)), [x, y, x + width, y + height])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x + width), max(box[3], y + height)
        else:
            cells.append((name, cx, cy))
    if not boxes or not cells:
        raise SystemExit(f"{level}: {len(boxes)} spare clusters and {len(cells)} standard cells in {path}")
    clusters = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in boxes.values()]
    distances = []
    for name, x, y in cells:
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in clusters)
        distances.append((nearest, name, x, y))
    distances.sort()
    largest = distances[-1]
    percentile = distances[min(len(distances) - 1, int(0.95 * len(distances)))][0]
    return len(cells), len(clusters), largest, percentile, revision


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    parser.add_argument("--reach", type=float, required=True,
                        help="largest distance allowed from a cell to its nearest cluster, in um")
    parser.add_argument("--revision", action="append", default=[],
                        help="level whose eight revision bits each need a tie-high and a tie-low")
    parser.add_argument("layouts", nargs="+", help="LEVEL=DEF of each layout")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        sizes.update(cell_sizes(path))
    failed = False
    for item in args.layouts:
        level, _, path = item.partition("=")
        count, clusters, largest, percentile, revision = measure(level, path, sizes)
        distance, name, x, y = largest
        print(f"{level}: {count} cells, {clusters} spare clusters, Manhattan distance to the nearest cluster:")
        print(f"  largest          {distance:7.1f} um ({name} at {x:.1f}, {y:.1f} um)")
        print(f"  95th percentile  {percentile:7.1f} um")
        if distance > args.reach:
            print(f"FAIL  {level}: largest distance {distance:.1f} um, over the reach of {args.reach:.0f} um")
            failed = True
        else:
            print(f"PASS  {level}: largest distance {distance:.1f} um, within the reach of {args.reach:.0f} um")
        if level in args.revision:
            pairs = {bit: cells for bit, cells in revision.items() if set(cells) == {"high", "low"}}
            if sorted(pairs) != list(range(8)):
                print(f"FAIL  {level}: revision bits with both tie cells: {sorted(pairs)}, 0 to 7 expected")
                failed = True
                continue
            apart = max(abs(c["high"][0] - c["low"][0]) + abs(c["high"][1] - c["low"][1]) for c in pairs.values())
            verdict = "PASS" if apart <= args.reach else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict}  {level}: 8 revision bits with a tie-high and a tie-low each, at most {apart:.1f} um apart")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
