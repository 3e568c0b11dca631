#!/usr/bin/env python3
"""Scan chain lengths from the stitching reports, as plusargs of the scan shift testbench.

Chains 0 to 4 are the top's own, and chain 5 + 2t + j of the top is chain j of tile t.
"""

import re
import sys

TOP_CHAINS = 5
TILES = 4
TILE_CHAINS = 2
CHAIN = re.compile(r"Scan chain scan_in\[(\d+)\] to scan_out\[\d+\] on \w+: (\d+) flops")


def lengths(path, count):
    with open(path) as log:
        found = {int(chain): int(flops) for chain, flops in CHAIN.findall(log.read())}
    if sorted(found) != list(range(count)):
        sys.exit(f"{path}: chains {sorted(found)} reported, {count} expected")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_lengths.py TOP_PLACE_LOG TILE_PLACE_LOG")
    top = lengths(sys.argv[1], TOP_CHAINS)
    tile = lengths(sys.argv[2], TILE_CHAINS)

    words = [f"+length_{chain}={top[chain]}" for chain in range(TOP_CHAINS)]
    for t in range(TILES):
        for j in range(TILE_CHAINS):
            words.append(f"+length_{TOP_CHAINS + TILE_CHAINS * t + j}={tile[j]}")
    print(" ".join(words))


if __name__ == "__main__":
    main()
