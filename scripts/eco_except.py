#!/usr/bin/env python3
"""Print the cells that a functional patch removes as a [frozen] except list."""

import argparse
import re
import sys
from pathlib import Path


def removed_cells(report):
    """Names under the 'cells removed: N' heading of a patch report."""
    lines = Path(report).read_text().splitlines()
    for index, line in enumerate(lines):
        heading = re.match(r"^cells removed: (\d+)$", line)
        if heading:
            count = int(heading.group(1))
            names = []
            for entry in lines[index + 1:]:
                cell = re.match(r"^  (\S+) (\S+)$", entry)
                if not cell:
                    break
                names.append(cell.group(1))
            if len(names) != count:
                sys.exit(f"eco_except: {report} announces {count} removed cells and lists {len(names)}")
            return names
    sys.exit(f"eco_except: no 'cells removed' section in {report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="patch report of the functional change")
    args = parser.parse_args()
    names = removed_cells(args.report)
    print(f"# {len(names)} cells that the patch removes, from {args.report}")
    print("except = [")
    for name in names:
        print(f'  "{name}",')
    print("]")


if __name__ == "__main__":
    main()
