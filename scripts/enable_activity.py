#!/usr/bin/env python3
# Enable activity of register groups

import collections
import gzip
import math
import re
import sys
from pathlib import Path

LIBERTY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
CLOCK_SLEW_INDEX = 2
FLOPS_PER_GATE = 32


def fail(message):
    sys.exit(f"error: {message}")


def read_netlist(path):
    instances = {}
    text = path.read_text()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)", body))
        instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in pins.items()})
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("set "):
                fail(f"{path}: cannot parse {line.strip()!r}")
    return activity


def cell_block(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{LIBERTY}: no cell {cell}")
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else None]


def pin_energy(cell_text, pin):
    # Sum rise and fall energy (fJ) at the chosen slew, worst state and arc.
    start = cell_text.find(f"pin ({pin})")
    end = cell_text.find("\n    pin (", start + 5)
    block = cell_text[start:end if end > 0 else None]
    worst = 0.0
    for group in re.findall(r"internal_power \(\) \{(.*?)\n      \}", block, re.S):
        total = 0.0
        for kind in ("rise_power", "fall_power"):
            values = re.search(kind + r" \(\w+\) \{.*?values \(([^;]*)\);", group, re.S)
            if values:
                rows = [row.strip(' "\\\n').split(",") for row in values.group(1).split('",')]
                row = rows[min(CLOCK_SLEW_INDEX, len(rows) - 1)]
                total += float(row[min(3, len(row) - 1)]) if len(rows) > 1 else float(row[min(CLOCK_SLEW_INDEX, len(row) - 1)])
        worst = max(worst, total)
    return worst


def group_of(name):
    base = name.partition("$")[0]
    base = re.sub(r"(\[\d+\])+$", "", base)
    return re.sub(r"\[\d+\]", "[]", base)


def main():
    if len(sys.argv) != 2:
        fail("usage: enable_activity.py SIGNOFF_BUILD_FOLDER")
    folder = Path(sys.argv[1])
    for path in (folder / "layout/final.v", folder / "activity/activity.tcl", folder / "power/instances.tsv", LIBERTY):
        if not path.is_file():
            fail(f"missing {path}")

    # read netlist and activity
    print(f"reading {folder / 'layout/final.v'}", file=sys.stderr)
    instances = read_netlist(folder / "layout/final.v")
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    print(f"read {len(instances)} instances", file=sys.stderr)
    activity = read_activity(folder / "activity/activity.tcl")
    print(f"read activity of {len(activity)} pins", file=sys.stderr)

    # read flip-flop clock energy and gate energy
    liberty = LIBERTY.read_text()
    flop_energy = pin_energy(cell_block(liberty, "SDFHx1_ASAP7_75t_R"), "CLK")
    gate_energy = {}
    for size in (1, 2, 3, 4):
        gate = cell_block(liberty, f"ICGx{size}_ASAP7_75t_R")
        gate_energy[size] = pin_energy(gate, "CLK") + pin_energy(gate, "GCLK")
    print(f"clock energy per cycle: SDFHx1 {flop_energy:.3f} fJ, "
          + ", ".join(f"ICGx{size} {energy:.3f} fJ" for size, energy in gate_energy.items()), file=sys.stderr)

    # find each enabled flop's hold term in its AO32
    groups = collections.defaultdict(lambda: {"count": 0, "resolved": 0, "duty": 0.0, "check": 0.0, "checked": 0, "clock": 0.0})
    for name, (cell, pins) in instances.items():
        if "$_DFFE" not in name:
            continue
        entry = groups[group_of(name)]
        entry["count"] += 1
        entry["clock"] = max(entry["clock"], activity.get(f"{name}.CLK", (0.0, 0.0))[0] / 2)
        output = pins.get("QN", pins.get("Q"))
        outputs = {output}
        mux_name = drivers.get(pins.get("D"))
        if not mux_name or not instances[mux_name][0].startswith("AO32"):
            continue
        mux = instances[mux_name][1]
        for net in list(mux.values()):
            driver = drivers.get(net)
            if driver and instances[driver][0].startswith("INV") and instances[driver][1].get("A") == output:
                outputs.add(net)
        terms = {"A": ["A1", "A2", "A3"], "B": ["B1", "B2"]}
        hold = [term for term, members in terms.items() if any(mux.get(pin) in outputs for pin in members)]
        if len(hold) != 1:
            continue
        condition = {mux[pin]: pin for pin in terms[hold[0]] if mux.get(pin) not in outputs}
        if len(condition) != 1:
            continue
        pin = next(iter(condition.values()))
        held = activity.get(f"{mux_name}.{pin}")
        if held is None:
            continue
        entry["resolved"] += 1
        entry["duty"] += 1.0 - held[1]
        load_term = "B" if hold[0] == "A" else "A"
        hold_net = next(iter(condition))
        for load_pin in terms[load_term]:
            driver = drivers.get(mux.get(load_pin))
            if driver and instances[driver][0].startswith("INV") and instances[driver][1].get("A") == hold_net:
                entry["check"] += activity[f"{mux_name}.{load_pin}"][1]
                entry["checked"] += 1

    # scale the kit's clock energies to what the sign-off measured on the queue flops
    # The queue flops load about once in a thousand cycles, so their internal power is nearly all clock pin.
    queue = [float(line.split("\t")[2]) for line in open(folder / "power/instances.tsv")
             if line.startswith("u_cbuf.g_client[") and ".queue[" in line]
    if not queue:
        fail("no queue flip-flops in the power table")
    measured = sum(queue) / len(queue) / 1.0625e9 * 1e15
    scale = measured / flop_energy
    print(f"measured queue flop clock energy {measured:.3f} fJ per cycle, scale {scale:.2f}", file=sys.stderr)
    flop_energy = measured
    gate_energy = {size: energy * scale for size, energy in gate_energy.items()}

    # estimate the saving of one gate per group slice
    rows = []
    for group, entry in groups.items():
        if entry["count"] < 64 or not entry["resolved"]:
            continue
        duty = entry["duty"] / entry["resolved"]
        check = entry["check"] / entry["checked"] if entry["checked"] else float("nan")
        frequency = entry["clock"]
        clock_power = entry["count"] * flop_energy * 1e-15 * frequency
        gates = math.ceil(entry["count"] / FLOPS_PER_GATE)
        gate_power = gates * gate_energy[4] * 1e-15 * frequency
        saving = clock_power * (1 - duty) - gate_power
        rows.append([group, entry["count"], entry["resolved"], f"{frequency / 1e6:.1f}", f"{duty:.4f}", f"{check:.4f}",
                     f"{clock_power * 1e3:.3f}", gates, f"{saving * 1e3:.3f}"])
    rows.sort(key=lambda row: -float(row[-1]))
    unresolved = [group for group, entry in groups.items() if entry["count"] >= 64 and not entry["resolved"]]

    heads = ["Group", "Flops", "Resolved", "Clock (MHz)", "Enable", "Check", "Clock pins (mW)", "Gates", "Saving (mW)"]
    widths = [max(len(str(row[column])) for row in [heads] + rows) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(f"{head:<{width}}" for head, width in zip(heads, widths)))
    print(rule)
    for row in rows:
        print("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)))
    print(rule)
    for group in unresolved:
        print(f"unresolved: {group}", file=sys.stderr)
    print(f"{len(rows)} groups of 64 or more enabled flip-flops", file=sys.stderr)


if __name__ == "__main__":
    main()
