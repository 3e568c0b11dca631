#!/usr/bin/env python3
"""Copy of a netlist without its scan_out port, for the equivalence check."""
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text = re.sub(r"^(\s*)output(\s+\[\d+:0\]\s+scan_out;)", r"\1wire\2", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
