#!/usr/bin/env python3
"""Unit cell counts"""

import re
import sys
from collections import defaultdict


def master_areas(report):
    areas = {}
    for line in open(report):
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and re.match(r"^[\d.]+$", fields[1]):
            areas[fields[2]] = float(fields[1]) / int(fields[0])
    return areas


def main():
    netlist, report = sys.argv[1:3]
    areas = master_areas(report)
    count = defaultdict(int)
    area = defaultdict(float)
    registers = defaultdict(int)
    macro_area = defaultdict(float)
    instance = re.compile(r"^\s+(\w+)\s+\\?(\S+)\s+\($")
    for line in open(netlist):
        match = instance.match(line)
        if not match or match.group(1) not in areas:
            continue
        master, name = match.groups()
        unit = name.split(".")[0] if "." in name else "top"
        if master.startswith("fakeram"):
            macro_area[unit] += areas[master]
            continue
        count[unit] += 1
        area[unit] += areas[master]
        if master.startswith(("DFF", "SDF")):
            registers[unit] += 1
    print(f"{'unit':<12} {'cells':>8} {'registers':>10} {'cell um2':>10} {'macro um2':>10}")
    for unit in sorted(count, key=lambda u: -count[u]):
        print(f"{unit:<12} {count[unit]:>8} {registers[unit]:>10} {area[unit]:>10.1f} {macro_area[unit]:>10.1f}")
    print(f"{'total':<12} {sum(count.values()):>8} {sum(registers.values()):>10} "
          f"{sum(area.values()):>10.1f} {sum(macro_area.values()):>10.1f}")


if __name__ == "__main__":
    main()
