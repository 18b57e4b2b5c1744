#!/usr/bin/env python3
"""Point a patched source copy's design description at the copy."""

import argparse
import json
import pathlib
import sys


def relocate(value, copy, root):
    """Return the path inside the copy where the copy holds that file."""
    if isinstance(value, str) and (root / copy / value).is_file():
        return str(copy / value)
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="copy folder, as seen from the project root")
    parser.add_argument("--root", default=".", help="project root")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    copy = pathlib.Path(args.copy)
    description = root / copy / "design.json"
    if not description.is_file():
        sys.exit(f"eco_source: no design description in {copy}")
    design = json.loads(description.read_text())

    # Move the source, bench and model entries to the copy
    moved = 0
    for key in ("files", "inc"):
        new = [relocate(path, copy, root) for path in design[key]]
        moved += sum(a != b for a, b in zip(design[key], new))
        design[key] = new
    bench = design["bench"]
    for key in ("files", "inc"):
        new = [relocate(path, copy, root) for path in bench[key]]
        moved += sum(a != b for a, b in zip(bench[key], new))
        bench[key] = new
    if design.get("model"):
        new = relocate(design["model"], copy, root)
        moved += new != design["model"]
        design["model"] = new

    # Every source file must come from the copy
    stray = [path for path in design["files"] + bench["files"] if not path.startswith(str(copy) + "/")]
    if stray:
        sys.exit(f"eco_source: not in the copy: {', '.join(stray)}")

    description.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {moved} paths point into {copy}")


if __name__ == "__main__":
    main()
