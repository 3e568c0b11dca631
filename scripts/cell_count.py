#!/usr/bin/env python3
"""Cells as placed in a final DEF, by kind."""
import argparse
import re
import sys

KINDS = [
    ("fill", re.compile(r"sg13g2_(fill|decap)_")),
    ("tap", re.compile(r"sg13g2_tap")),
    ("antenna diode", re.compile(r"sg13g2_antenna")),
]


# standard cells by kind: cell type first, then the instance name that the
# flow's steps give
def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if "u_revision" in name and master.startswith("sg13g2_tie"):
        return "revision cells"
    if re.match(r"sg13g2_(s?dfr|sdf)", master):
        return "flops"
    if "lgcp" in master:
        return "clock gates"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree buffers"
    if name.startswith("hold") or master.startswith("sg13g2_dlygate"):
        return "hold buffers and delay cells"
    if re.match(r"(input|output)(\d|_)", name):
        return "port buffers"
    if name.startswith("scan_en_tree"):
        return "scan enable tree"
    if re.match(r"(rebuffer|split|buffer|wire|max_cap|max_length|fanout|place)\d*", name):
        return "repair buffers"
    if re.match(r"sg13g2_(buf|inv)", master):
        return "other buffers and inverters"
    return "logic"


def components(path):
    """(name, master) of every component in the DEF's COMPONENTS section."""
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = pattern.match(line)
                if match:
                    yield match.group(1), match.group(2)
    raise SystemExit(f"{path}: no END COMPONENTS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--kinds", action="store_true",
                        help="also count the standard cells by kind")
    parser.add_argument("--macro", action="append", default=[],
                        help="master of a macro or hardened block, counted apart")
    args = parser.parse_args()

    counts = {kind: 0 for kind, _ in KINDS}
    counts["macro"] = 0
    counts["standard cell"] = 0
    unknown = 0
    kinds = {}
    for name, master in components(args.def_file):
        if master in args.macro:
            counts["macro"] += 1
            continue
        for kind, pattern in KINDS:
            if pattern.match(master):
                counts[kind] += 1
                break
        else:
            if master.startswith("sg13g2_"):
                counts["standard cell"] += 1
                kind = kind_of(name, master)
                kinds[kind] = kinds.get(kind, 0) + 1
            else:
                unknown += 1
                print(f"unknown master: {master}", file=sys.stderr)
    if counts["standard cell"] == 0 or unknown:
        raise SystemExit(f"{args.def_file}: {unknown} cells of unknown masters, "
                         f"{counts['standard cell']} standard cells")
    for kind in ("standard cell", "fill", "tap", "antenna diode", "macro"):
        print(f"{kind:15s} {counts[kind]:8d}")
    if args.kinds:
        for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
            print(f"  {kind:30s} {count:8d}")


if __name__ == "__main__":
    main()
