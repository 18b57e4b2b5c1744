#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[name] = value
    return settings


def read_lefs(paths):
    """Sizes of every macro, and the edge of the pins of each block."""
    sizes = {}
    pin_edges = {}
    for path in paths:
        macro = None
        xs = []
        in_power = False
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro, xs = fields[1], []
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "USE" and macro:
                in_power = fields[1] in ("POWER", "GROUND")
            elif fields[0] == "PIN":
                in_power = False
            elif fields[0] == "RECT" and macro and not in_power and len(fields) >= 5:
                xs.append((float(fields[1]), float(fields[3])))
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                width = sizes.get(macro, (0, 0))[0]
                if xs and all(left <= 0.001 for left, _ in xs):
                    pin_edges[macro] = "left"
                elif xs and all(right >= width - 0.001 for _, right in xs):
                    pin_edges[macro] = "right"
                macro = None
    return sizes, pin_edges


def statements(lines):
    """Join the lines of a DEF section into statements."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_pins": {}}
    section = None
    body = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if section is None:
            if fields[0] == "UNITS":
                design["dbu"] = float(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif fields[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                section, body = fields[0], []
            continue
        if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
            parse_section(design, section, body)
            section = None
        else:
            body.append(line)
    return design


def parse_section(design, section, lines):
    for text in statements(lines):
        if not text.startswith("-"):
            continue
        if section == "COMPONENTS":
            fields = text.split()
            name, master = fields[1], fields[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
            design["components"][name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else 0,
                "y": int(place.group(3)) if place else 0,
                "orient": place.group(4) if place else "N",
                "halo": [int(h) for h in halo.groups()] if halo else None,
            }
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\w+)", text)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\w+)", text)
            entry = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
            if entry["use"] in ("POWER", "GROUND"):
                design["special_pins"][name] = entry
            else:
                design["pins"][name] = entry
        elif section == "NETS":
            name = text.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
            design["nets"][name] = {"connections": connections, "layers": layers}
        elif section == "BLOCKAGES":
            if "PLACEMENT" in text:
                rect = [int(n) for n in re.findall(r"\( (-?\d+) (-?\d+) \)", text)[0] +
                        re.findall(r"\( (-?\d+) (-?\d+) \)", text)[1]]
                design["blockages"].append({"soft": "SOFT" in text, "rect": rect})


def box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / dbu, component["y"] / dbu
    return (x, y, x + width, y + height)


def overlaps(a, b):
    """Boxes in um that share area, to the nanometre."""
    a = [round(v * 1000) for v in a]
    b = [round(v * 1000) for v in b]
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, problems):
        if problems:
            self.failures += 1
            print(f"FAIL  {name}: {len(problems)} problems")
            for problem in problems[:20]:
                print(f"      {problem}")
        else:
            print(f"pass  {name}")


def check_utilization(check, start, settings, sizes, dbu):
    core = float(settings["core_width"]) * float(settings["core_height"])
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
               for c in start["components"].values() if c["master"] in sizes)
    target = float(settings["target_utilization"])
    utilization = area / core
    print(f"      start utilization {100 * utilization:.1f}% of {core:.0f} um2, target {100 * target:.0f}%")
    problems = []
    if abs(utilization - target) > check.tolerance:
        problems.append(f"utilization {100 * utilization:.1f}% is not within {100 * check.tolerance:.0f} points of {100 * target:.0f}%")
    check.result("starting utilization", problems)


def check_macros(check, design, settings, sizes, pin_edges, dbu):
    margin = float(settings["core_margin"])
    core = (margin, margin, margin + float(settings["core_width"]), margin + float(settings["core_height"]))
    halo = float(settings["macro_halo"])
    channels = {settings["deskew_macro"]: float(settings["deskew_channel"]),
                settings["cbuf_macro"]: float(settings["cbuf_channel"])}
    expected = {settings["deskew_macro"]: 6, settings["cbuf_macro"]: 16}
    macros = {name: c for name, c in design["components"].items() if c["master"] in channels}
    boxes = {name: box(c, sizes, dbu) for name, c in macros.items()}
    soft = [[v / dbu for v in b["rect"]] for b in design["blockages"] if b["soft"]]

    problems = []
    for master, count in expected.items():
        found = sum(1 for c in macros.values() if c["master"] == master)
        if found != count:
            problems.append(f"{found} instances of {master}, expected {count}")
    for name, macro in macros.items():
        edges = boxes[name]
        if macro["orient"] not in ("N", "FN"):
            problems.append(f"{name}: orientation {macro['orient']}, expected R0 or MY")
        if macro["status"] not in ("FIXED", "COVER"):
            problems.append(f"{name}: not fixed")
        if abs(edges[1] - core[1]) > 0.001 and abs(edges[3] - core[3]) > 0.001:
            problems.append(f"{name}: not flush with the north or south core edge")
        if edges[0] < core[0] or edges[2] > core[2] or edges[1] < core[1] or edges[3] > core[3]:
            problems.append(f"{name}: outside the core")
        if macro["halo"] is None or min(macro["halo"]) / dbu < halo - 0.001:
            problems.append(f"{name}: halo below {halo} um")
        for other, other_edges in boxes.items():
            if other < name and overlaps(edges, other_edges):
                problems.append(f"{name} overlaps {other}")

        # The pin edge must face a clear channel under a soft blockage
        pins_left = pin_edges.get(macro["master"]) == "left"
        facing_west = pins_left == (macro["orient"] == "N")
        width = channels[macro["master"]]
        if facing_west:
            channel = (edges[0] - width, edges[1], edges[0], edges[3])
        else:
            channel = (edges[2], edges[1], edges[2] + width, edges[3])
        if channel[0] < core[0] - 0.001 or channel[2] > core[2] + 0.001:
            problems.append(f"{name}: pin channel leaves the core")
        for other, other_edges in boxes.items():
            if other != name and overlaps(channel, other_edges):
                problems.append(f"{name}: pin channel blocked by {other}")
        covered = any(b[0] <= channel[0] + 0.06 and b[2] >= channel[2] - 0.06 and
                      b[1] <= channel[1] + 0.001 and b[3] >= channel[3] - 0.001 for b in soft)
        if not covered:
            problems.append(f"{name}: no soft blockage over its pin channel")
    check.result("macro placement, orientation and pin channels", problems)

    # Region rules from the data flow
    problems = []
    north = core[3]
    for name, macro in macros.items():
        edges = boxes[name]
        on_north = abs(edges[3] - north) < 0.001
        if macro["master"] == settings["deskew_macro"]:
            unit = re.search(r"u_deskew(\d)", name)
            if not unit or on_north != (unit.group(1) == "0"):
                problems.append(f"{name}: deskew instance 0 lines the north edge and 1 the south edge")
        else:
            low = re.search(settings["cbuf_low_pattern"], name)
            if bool(low) != on_north:
                problems.append(f"{name}: a bank's low macro lines the north edge, its high macro the south edge")
    banks = defaultdict(set)
    for name, macro in macros.items():
        if macro["master"] == settings["cbuf_macro"]:
            bank = re.search(settings["cbuf_bank_pattern"], name)
            banks[bank.group(1) if bank else name].add(round(boxes[name][0], 3))
    for bank, xs in banks.items():
        if len(xs) != 1:
            problems.append(f"bank {bank}: low and high macros at different x")
    check.result("macro regions", problems)

    # No cell in a keep-out
    problems = []
    keepouts = {name: (e[0] - halo, e[1] - halo, e[2] + halo, e[3] + halo) for name, e in boxes.items()}
    for name, component in design["components"].items():
        if name in macros or component["master"] not in sizes or component["status"] == "UNPLACED":
            continue
        cell = box(component, sizes, dbu)
        for macro, keepout in keepouts.items():
            if overlaps(cell, keepout):
                problems.append(f"{name} lies in the keep-out of {macro}")
    check.result("keep-outs", problems)


def check_pins(check, design, dbu):
    die = [v / dbu for v in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    middle = (die[0] + width / 3, die[0] + 2 * width / 3)
    rules = [
        ("ig0_", "west", lambda x, y: y >= height / 2),
        ("ig1_", "west", lambda x, y: y <= height / 2),
        ("eg_", "east", lambda x, y: True),
        ("reg_", "north", lambda x, y: middle[0] <= x <= middle[1]),
        ("clk_", "south", lambda x, y: middle[0] <= x <= middle[1]),
        ("rst_", "south", lambda x, y: middle[0] <= x <= middle[1]),
        ("scan_", "south", lambda x, y: True),
    ]
    problems = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            problems.append(f"{name}: not placed")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        edge = ("west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5 else
                "south" if abs(y - die[1]) < 0.5 else "north" if abs(y - die[3]) < 0.5 else "inside")
        for prefix, side, where in rules:
            if name.startswith(prefix):
                if edge != side or not where(x, y):
                    problems.append(f"{name}: on the {edge} edge at ({x:.1f}, {y:.1f}), expected {side}")
                break
        else:
            problems.append(f"{name}: no interface rule")
    check.result("pin sides by interface", problems)


def check_layers(check, design, settings):
    top = LAYER_ORDER.index("M7")
    problems = []
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        if LAYER_ORDER.index(high) > top or LAYER_ORDER.index(low) < 0:
            problems.append(f"{name} {settings[name]} leaves M1 to M7")
    for name in ("pin_layer_horizontal", "pin_layer_vertical"):
        if LAYER_ORDER.index(settings[name]) > top:
            problems.append(f"{name} {settings[name]} is above M7")
    for name, pin in design["pins"].items():
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > top:
            problems.append(f"pin {name} on {pin['layer']}")
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top]
        if high:
            problems.append(f"net {name} routed on {','.join(sorted(high))}")
    for name, pin in design["special_pins"].items():
        if pin["layer"] != "M9":
            problems.append(f"supply pin {name} on {pin['layer']}, expected M9")
    if not design["special_pins"]:
        problems.append("no supply pins")
    check.result("routing layers", problems)


def check_chains(check, design, settings):
    components = design["components"]
    terminals = defaultdict(list)
    pin_net = {}
    for net, entry in design["nets"].items():
        for inst, pin in entry["connections"]:
            terminals[net].append((inst, pin))
            pin_net[(inst, pin)] = net
    flops = {name for name, c in components.items() if c["master"].startswith("SDF")}

    def next_stage(net):
        """Scan inputs and scan outputs reached from a net, through buffers."""
        found, ports, seen, queue = [], [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in terminals[current]:
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI" and inst in flops:
                    found.append(inst)
                elif inst in components and BUFFER.match(components[inst]["master"]) and pin == "A":
                    output = pin_net.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found, ports

    count = int(settings["scan_chains"])
    problems = []
    chained = defaultdict(int)
    lengths = []
    for index in range(count):
        start = pin_net.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            problems.append(f"scan_in[{index}] drives nothing")
            continue
        net, length, end = start, 0, None
        while True:
            found, ports = next_stage(net)
            outputs = [p for p in ports if p.startswith("scan_out")]
            if len(found) > 1:
                problems.append(f"chain {index}: {len(found)} scan inputs on net {net}")
                break
            if not found:
                end = outputs
                break
            flop = found[0]
            chained[flop] += 1
            if chained[flop] > 1:
                problems.append(f"chain {index}: {flop} is already in a chain")
                break
            length += 1
            net = pin_net.get((flop, "QN"))
            if net is None:
                problems.append(f"chain {index}: {flop} has no output")
                break
        if end is not None and f"scan_out[{index}]" not in end:
            problems.append(f"chain {index}: ends at {end or 'nothing'}, expected scan_out[{index}]")
        lengths.append(length)
    missing = sorted(flops - set(chained))
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    if lengths:
        print(f"      {len(lengths)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    check.result("scan chains", problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--start-def", help="design at the floorplan, for the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tolerance", type=float, default=0.02, help="utilization, as a fraction")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, pin_edges = read_lefs(args.lef)
    print(f"reading {args.def_file}")
    design = read_def(args.def_file)
    start = read_def(args.start_def) if args.start_def else design
    dbu = design["dbu"]

    check = Check()
    check.tolerance = args.tolerance
    check_utilization(check, start, settings, sizes, dbu)
    check_macros(check, design, settings, sizes, pin_edges, dbu)
    check_pins(check, design, dbu)
    check_layers(check, design, settings)
    check_chains(check, design, settings)
    if check.failures:
        print(f"floorplan check: FAIL, {check.failures} checks")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
