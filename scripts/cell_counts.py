#!/usr/bin/env python3
"""Cell count and area per module from the synthesis cell usage report."""

import re
import sys

counts = []
module = None
with open(sys.argv[1]) as handle:
    for line in handle:
        heading = re.match(r"=== (\S+) ===", line)
        if heading:
            module = heading.group(1)
            continue
        total = re.match(r"\s*(\d+)\s+([\d.]+)\s+cells\s*$", line)
        if total and module:
            counts.append((module, int(total.group(1)), float(total.group(2))))
            module = None
if not counts:
    sys.exit(f"no module totals found in {sys.argv[1]}")

print(f"{'module':<24} {'cells':>8} {'area_um2':>10}")
for name, cells, area in counts:
    print(f"{name:<24} {cells:>8} {area:>10.1f}")
print(f"{'total':<24} {sum(c for _, c, _ in counts):>8} {sum(a for _, _, a in counts):>10.1f}")
