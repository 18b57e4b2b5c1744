#!/usr/bin/env python3
# Power breakdown of a sign-off build

import collections
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"error: {message}")


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) for value in fields[2:6])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields")
            rows.append((name, cell, internal, switching, leakage, total))
    return rows


def read_groups(path):
    groups = {"sequential": set(), "clock": set()}
    with open(path) as log:
        for line in log:
            words = line.split()
            if words[:1] == ["GROUP"]:
                if len(words) != 3 or words[1] not in groups:
                    fail(f"{path}: cannot parse {line.strip()!r}")
                groups[words[1]].add(words[2])
    if not groups["clock"]:
        fail(f"{path}: no clock cells listed")
    return groups


def kind_of(name, cell, groups):
    if cell.startswith("fakeram"):
        return "macro " + cell
    if name in groups["clock"]:
        return "clock tree cells"
    if name in groups["sequential"]:
        return "flip-flops"
    if re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        return "fill, tap and decap"
    if cell.startswith("BUF") or cell.startswith("HB"):
        return "other buffers"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith("AO32"):
        return "AO32"
    return "other logic"


def unit_of(name):
    if not name.startswith("u_"):
        prefix = re.match(r"[A-Za-z]*", name).group(0)
        return "top: " + {"FILLER": "fill", "TAP": "tap", "PHY": "tap", "clkbuf": "clock tree",
                          "hold": "hold buffers", "port": "port buffers", "": "logic"}.get(prefix, "repair buffers")
    parts = name.split(".")
    if parts[0] == "u_cbuf" and len(parts) > 1:
        slice_name = re.sub(r"\[\d+\]", "[]", parts[1])
        if slice_name in ("g_bank[]", "g_client[]"):
            return "u_cbuf." + slice_name
        return "u_cbuf rest"
    return parts[0]


def register_group(name):
    base, _, suffix = name.partition("$")
    base = re.sub(r"(\[\d+\])+$", "", base)
    base = re.sub(r"\[\d+\]", "[]", base)
    return base, suffix.startswith("_DFFE") or suffix.startswith("_SDFFE") or suffix.startswith("_SDFFCE")


def table(title, heads, rows):
    widths = [max(len(str(row[column])) for row in [heads] + rows) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule, "  ".join(f"{head:<{width}}" for head, width in zip(heads, widths)), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)))
    lines += [rule, ""]
    print("\n".join(lines))


def milliwatts(value):
    return f"{value * 1e3:.2f}"


def main():
    if len(sys.argv) != 2:
        fail("usage: power_breakdown.py SIGNOFF_BUILD_FOLDER")
    folder = Path(sys.argv[1])
    for path in ("power/instances.tsv", "power/clocks.log", "report.json"):
        if not (folder / path).is_file():
            fail(f"missing {folder / path}")

    # read the sign-off's table, groups and figures
    print(f"reading {folder / 'power/instances.tsv'}", file=sys.stderr)
    rows = read_instances(folder / "power/instances.tsv")
    print(f"read {len(rows)} instances", file=sys.stderr)
    groups = read_groups(folder / "power/clocks.log")
    print(f"read {len(groups['sequential'])} registers and {len(groups['clock'])} clock cells", file=sys.stderr)
    try:
        figures = json.loads((folder / "report.json").read_text())["figures"]
        reported = figures["power_mw"]
    except (ValueError, KeyError) as error:
        fail(f"{folder / 'report.json'}: no power figure ({error})")

    # sum by kind and by unit
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, False])
    macro_counts = collections.Counter()
    for name, cell, internal, switching, leakage, total in rows:
        kind = kind_of(name, cell, groups)
        kinds[kind][0] += 1
        kinds[kind][1] += internal
        kinds[kind][2] += total
        units[unit_of(name)][0] += 1
        units[unit_of(name)][1] += total
        if kind.startswith("macro"):
            macro_counts[cell] += 1
        if kind == "flip-flops":
            group, enabled = register_group(name)
            registers[group][0] += 1
            registers[group][1] += internal
            registers[group][2] += total
            registers[group][3] |= enabled
    table_total = sum(row[5] for row in rows)

    order = sorted(kinds, key=lambda kind: (not kind.startswith("macro"), -kinds[kind][2]))
    table("Power by kind", ["Kind", "Cells", "Internal (mW)", "Total (mW)"],
          [[kind, kinds[kind][0], milliwatts(kinds[kind][1]), milliwatts(kinds[kind][2])] for kind in order]
          + [["table total", len(rows), "", milliwatts(table_total)]])
    table("Power by unit", ["Unit", "Cells", "Total (mW)"],
          [[unit, count, milliwatts(power)] for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1])])
    table("Flip-flops by register group", ["Group", "Flip-flops", "Internal (mW)", "Total (mW)", "Enable"],
          [[group, count, milliwatts(internal), milliwatts(total), "yes" if enabled else "no"]
           for group, (count, internal, total, enabled) in sorted(registers.items(), key=lambda item: -item[1][2])])

    # add the fixed macro power that the sign-off charges on top of the table
    macro_table = sum(kinds[kind][2] for kind in kinds if kind.startswith("macro"))
    added = reported * 1e-3 - table_total
    per_macro = added / sum(macro_counts.values()) if macro_counts else 0.0
    table("Reconciliation with the sign-off figure", ["Item", "mW"], [
        ["instance table", milliwatts(table_total)],
        ["of it macros", milliwatts(macro_table)],
        [f"added, {sum(macro_counts.values())} macros at {per_macro * 1e3:.3f} mW", milliwatts(added)],
        ["power_mw in report.json", f"{reported:.2f}"],
        ["macro_power_mw in report.json", f"{figures.get('macro_power_mw', float('nan')):.2f}"],
        ["clock_power_mw in report.json", f"{figures.get('clock_power_mw', float('nan')):.2f}"],
        ["sequential_power_mw in report.json", f"{figures.get('sequential_power_mw', float('nan')):.2f}"],
    ])
    print("done", file=sys.stderr)


if __name__ == "__main__":
    main()
