#!/usr/bin/env python3
"""Summary of a strict antenna run: markers by rule, from the report database.

Usage: antenna_summary.py REPORT.lyrdb [--expect RULE]

Every rule of the kit's antenna deck must stand in the report as a category,
so that a run that stopped early, or a deck whose rules were renamed, fails.
Without --expect the run passes with no marker at all. With --expect RULE
(the spoiled input) it passes only if RULE has markers.
"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{r}_{m}" for r in "be" for m in METALS]
         + [f"Ant.{r}_{v}" for r in "df" for v in VIAS] + ["Ant.g", "Ant.h", "Ant.i"])
SHOWN = 20


def markers(count):
    return f"{count} marker" + ("" if count == 1 else "s")


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def main(argv):
    if len(argv) not in (1, 3) or (len(argv) == 3 and argv[1] != "--expect"):
        sys.exit(__doc__)
    expect = argv[2] if len(argv) == 3 else None
    try:
        root = ET.parse(argv[0]).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {argv[0]} unreadable: {error}")
    categories = [c.findtext("name") for c in root.iter("category")]
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"report lacks {len(missing)} of the deck's {len(RULES)} rules: {' '.join(missing)}")
    if expect is not None and expect not in RULES:
        fail(f"{expect} is no rule of the deck")

    counts = dict.fromkeys(RULES, 0)
    shown = []
    items = root.find("items")
    for item in items if items is not None else []:
        rule = (item.findtext("category") or "").strip("'")
        if rule not in counts:
            fail(f"a marker of unknown rule {rule!r}")
        counts[rule] += 1
        if len(shown) < SHOWN:
            value = item.findtext("values/value") or ""
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value)]
            if len(numbers) < 2:
                fail(f"a marker of {rule} without a shape: {value!r}")
            x, y = numbers[0::2], numbers[1::2]
            shown.append(f"{rule:16s} at ({min(x):.2f}, {min(y):.2f})")

    total = sum(counts.values())
    print(f"strict antenna run: {len(RULES)} rules, {markers(total)}")
    for rule in RULES:
        if counts[rule]:
            print(f"  {rule:16s} {counts[rule]}")
    for line in shown:
        print(f"  marker {line}")
    if expect is None:
        if total:
            fail(markers(total))
        print("PASS  no marker")
    else:
        if not counts[expect]:
            fail(f"no marker of {expect} on the spoiled input")
        print(f"PASS  the spoiled input has {markers(counts[expect])} of {expect}")


if __name__ == "__main__":
    main(sys.argv[1:])
