#!/usr/bin/env python3
"""Check of the hand-off views against the final layout and its flat timing."""

import argparse
import bisect
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("ss", "ff")
MODES = ("func", "shift")

# A view may differ from the flat timing by table interpolation and rounding, a few
# ps. 10 ps is the hold uncertainty of every clock, so a larger error would eat a
# margin that the chip top relies on, while a wrong corner, a second derate or the
# router's sign-off aim move most figures by 20 ps or more.
TOLERANCE_PS = 10.0
EVEN_SAMPLE = 4
SHAPE_TOLERANCE_UM = 0.0005


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def note(self, text):
        self.lines.append(text)
        print(f"view check: {text}", flush=True)

    def fail(self, text):
        self.failures.append(text)
        self.lines.append(f"FAIL {text}")
        print(f"view check: FAIL {text}", flush=True)


def view_files(handoff, design):
    files = {
        "gds": handoff / f"{design}.gds",
        "lef": handoff / f"{design}.lef",
        "netlist": handoff / f"{design}.v",
        "power_netlist": handoff / f"{design}_power.v",
        "spef": handoff / f"{design}.spef",
        "chains": handoff / f"{design}_scan_chains.txt",
    }
    for corner in CORNERS:
        files[f"lib_{corner}"] = handoff / f"{design}_{corner}.lib"
        for mode in MODES:
            files[f"sdc_{mode}_{corner}"] = handoff / f"{design}_{mode}_{corner}.sdc"
    return files


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"\\]+))', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    line = 1
    tokens = []
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"line {line}: cannot read {text[position:position + 40].strip()!r}")
            return tokens
        line += text.count("\n", position, match.end())
        position = match.end()
        if match.group(1) or match.group(3):
            continue
        tokens.append((match.group(2) or match.group(4) or match.group(5), line))


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    root = Group("file", [], 0)
    stack = [root]
    index = 0

    def expect(position, value):
        if position >= len(tokens) or tokens[position][0] != value:
            got = tokens[position] if position < len(tokens) else ("end of file", tokens[-1][1])
            raise ValueError(f"line {got[1]}: expected {value!r}, found {got[0]!r}")

    while index < len(tokens):
        word, line = tokens[index]
        if word == "}":
            if len(stack) == 1:
                raise ValueError(f"line {line}: '}}' closes no group")
            stack.pop()
            index += 1
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            continue
        if word in "{}();:," or index + 1 >= len(tokens):
            raise ValueError(f"line {line}: unexpected {word!r}")
        following = tokens[index + 1][0]
        if following == ":":
            if index + 2 >= len(tokens):
                raise ValueError(f"line {line}: {word} has no value")
            stack[-1].attrs[word] = tokens[index + 2][0].strip('"')
            index += 3
            expect(index, ";")
            index += 1
            continue
        if following == "(":
            position = index + 2
            args = []
            while position < len(tokens) and tokens[position][0] != ")":
                if tokens[position][0] != ",":
                    args.append(tokens[position][0].strip('"'))
                position += 1
            expect(position, ")")
            position += 1
            if position < len(tokens) and tokens[position][0] == "{":
                group = Group(word, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
                index = position + 1
            else:
                stack[-1].attrs.setdefault(word, []).append(args)
                expect(position, ";")
                index = position + 1
            continue
        raise ValueError(f"line {line}: cannot read {word!r} {following!r}")
    if len(stack) != 1:
        raise ValueError(f"group {stack[-1].kind} opened at line {stack[-1].line} is not closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"holds {len(libraries)} libraries, expected one")
    return libraries[0]


class Model:
    """The one cell of a timing view, with its tables."""

    def __init__(self, library, design):
        cells = [cell for cell in library.find("cell") if cell.args == [design]]
        if len(cells) != 1:
            raise ValueError(f"has no cell {design}")
        self.cell = cells[0]
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        self.pins = {}
        for group in self.cell.groups:
            if group.kind == "pin":
                self.pins[group.args[0]] = group
            elif group.kind == "bus":
                for member in group.find("pin"):
                    self.pins[member.args[0]] = member
        self.supplies = {group.args[0]: group.attrs.get("pg_type", "") for group in self.cell.find("pg_pin")}

    def direction(self, name):
        return self.pins[name].attrs.get("direction", "")

    def arcs(self, name):
        return self.pins[name].find("timing")

    def lookup(self, table, values):
        """Interpolate a table at {variable: value}, linearly and beyond its ends."""
        rows = [numbers(text) for text in table.attrs.get("values", [[]])[0]]
        if not rows or not rows[0]:
            raise ValueError(f"table at line {table.line} has no values")
        if table.args[0] == "scalar":
            return rows[0][0]
        template = self.templates.get(table.args[0])
        if template is None:
            raise ValueError(f"table at line {table.line} names an unknown template {table.args[0]}")
        indices = []
        for number in (1, 2):
            variable = template.attrs.get(f"variable_{number}")
            if variable is None:
                break
            axis = table.attrs.get(f"index_{number}") or template.attrs.get(f"index_{number}")
            if variable not in values:
                raise ValueError(f"table at line {table.line} varies with {variable}")
            indices.append((numbers(axis[0][0]), values[variable]))
        if len(indices) == 1:
            return interpolate(indices[0][0], rows[0], indices[0][1])
        column = [interpolate(indices[1][0], row, indices[1][1]) for row in rows]
        return interpolate(indices[0][0], column, indices[0][1])


def numbers(text):
    return [float(word) for word in text.replace("\\", "").split(",") if word.strip()]


def interpolate(axis, values, x):
    if len(axis) != len(values):
        raise ValueError("a table's values do not match its index")
    if len(axis) == 1:
        return values[0]
    k = max(1, min(len(axis) - 1, bisect.bisect_left(axis, x)))
    x0, x1 = axis[k - 1], axis[k]
    return values[k - 1] + (values[k] - values[k - 1]) * (x - x0) / (x1 - x0)


# LEF and DEF

def read_lef(path, design):
    macro = None
    pins = {}
    size = origin = None
    pin = None
    shapes = None
    layer = None
    in_port = in_obs = False
    skip_block = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if skip_block:
            if line == f"END {skip_block}":
                skip_block = None
            continue
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SYMMETRY", "SITE",
                       "SHAPE") or keyword.startswith("ANTENNA"):
            continue
        if keyword == "UNITS":
            skip_block = "UNITS"
        elif keyword == "MACRO":
            if macro is not None:
                raise ValueError(f"{path}:{number}: a second macro {words[1]}")
            macro = words[1]
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and len(words) == 3:
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = {"direction": "", "use": "", "shapes": set()}
            pins[words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER" and (in_port or in_obs):
            layer = words[1]
        elif keyword == "RECT" and (in_port or in_obs):
            if in_port:
                pin["shapes"].add((layer, *sorted_rect([float(word) for word in words[1:5]])))
        elif keyword == "END":
            if in_port and len(words) == 1:
                in_port = False
            elif in_obs and len(words) == 1:
                in_obs = False
            elif len(words) == 2 and pin is not None and words[1] in pins:
                pin = None
            elif len(words) == 2 and words[1] in (macro, "LIBRARY"):
                continue
            else:
                raise ValueError(f"{path}:{number}: cannot read {raw.strip()!r}")
        else:
            raise ValueError(f"{path}:{number}: cannot read {raw.strip()!r}")
    if macro != design:
        raise ValueError(f"{path}: holds macro {macro}, expected {design}")
    if size is None:
        raise ValueError(f"{path}: the macro has no SIZE")
    return {"size": size, "origin": origin or (0.0, 0.0), "pins": pins}


def sorted_rect(values):
    x0, y0, x1, y1 = values
    return (round(min(x0, x1), 4), round(min(y0, y1), 4), round(max(x0, x1), 4), round(max(y0, y1), 4))


DEF_POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def read_def_pins(path):
    """The die and the pins of a DEF; the rest of the file is not read."""
    units = None
    die = None
    pins = {}
    pin = None
    offsets = []
    in_pins = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(DEF_POINT, line)]
                    if len(points) != 2:
                        raise ValueError(f"{path}:{number}: only a rectangular die is read")
                    die = points
                elif re.match(r"PINS \d+ ;", line):
                    in_pins = True
                continue
            if line == "END PINS":
                break
            header = re.match(r"- (\S+) \+ NET (\S+)(.*)$", line)
            if header:
                pin = {"direction": "", "use": "", "shapes": set()}
                pins[header.group(1)] = pin
                rest = header.group(3)
                direction = re.search(r"\+ DIRECTION (\w+)", rest)
                use = re.search(r"\+ USE (\w+)", rest)
                pin["direction"] = direction.group(1) if direction else ""
                pin["use"] = use.group(1) if use else ""
                continue
            if line == "+ PORT":
                offsets = []
                continue
            layer = re.match(rf"\+ LAYER (\S+) {DEF_POINT} {DEF_POINT}$", line)
            if layer and pin is not None:
                offsets.append((layer.group(1), *[int(value) for value in layer.groups()[1:]]))
                continue
            place = re.match(rf"\+ (PLACED|FIXED|COVER) {DEF_POINT} (\w+)( ;)?$", line)
            if place and pin is not None:
                x, y, orientation = int(place.group(2)), int(place.group(3)), place.group(4)
                if orientation != "N":
                    raise ValueError(f"{path}:{number}: pin orientation {orientation} is not read")
                for name, x0, y0, x1, y1 in offsets:
                    pin["shapes"].add((name, *sorted_rect([(x + x0) / units, (y + y0) / units,
                                                           (x + x1) / units, (y + y1) / units])))
                continue
            raise ValueError(f"{path}:{number}: cannot read {line!r}")
        else:
            raise ValueError(f"{path}: no END PINS")
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA ahead of the pins")
    (x0, y0), (x1, y1) = die
    return {"die": (x0 / units, y0 / units, x1 / units, y1 / units), "pins": pins}


def compare_abstract(report, lef, layout):
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    if (abs(lef["size"][0] - width) > SHAPE_TOLERANCE_UM or abs(lef["size"][1] - height) > SHAPE_TOLERANCE_UM
            or lef["origin"] != (-x0, -y0)):
        report.fail(f"abstract is {lef['size'][0]} by {lef['size'][1]} um, the die {width} by {height} um")
    else:
        report.note(f"abstract size {width} by {height} um matches the die")

    names = set(lef["pins"])
    placed = set(layout["pins"])
    for name in sorted(placed - names, key=natural_key):
        report.fail(f"pin {name} is in the layout but not in the abstract")
    for name in sorted(names - placed, key=natural_key):
        report.fail(f"pin {name} is in the abstract but not in the layout")
    wrong = 0
    for name in sorted(names & placed, key=natural_key):
        abstract, actual = lef["pins"][name], layout["pins"][name]
        if abstract["direction"] != actual["direction"] or abstract["use"] != actual["use"]:
            report.fail(f"pin {name} is {abstract['direction']} {abstract['use']} in the abstract, "
                        f"{actual['direction']} {actual['use']} in the layout")
            wrong += 1
        elif {shape[0] for shape in abstract["shapes"]} != {shape[0] for shape in actual["shapes"]}:
            report.fail(f"pin {name} is on {sorted({s[0] for s in abstract['shapes']})} in the abstract, "
                        f"{sorted({s[0] for s in actual['shapes']})} in the layout")
            wrong += 1
        elif abstract["shapes"] != actual["shapes"]:
            report.fail(f"pin {name} has other shapes in the abstract than in the layout")
            wrong += 1
    if not wrong and names == placed:
        report.note(f"{len(names)} abstract pins match the layout in direction, use, layer and shape")


# Netlists

def read_verilog_ports(path, design):
    """Port directions of the top module, one entry per bit."""
    text = []
    with open(path) as handle:
        for raw in handle:
            text.append(raw)
            if re.match(r"\s*(wire|assign|[A-Za-z_\\]\S*\s+[A-Za-z_\\]\S*\s*\()", raw) and len(text) > 1:
                break
    header = "".join(text)
    module = re.match(r"\s*module\s+(\S+)\s*\((.*?)\);", header, re.S)
    if not module or module.group(1) != design:
        raise ValueError(f"{path}: does not begin with module {design}")
    listed = [name.strip() for name in module.group(2).split(",")]
    ports = {}
    declared = []
    for number, raw in enumerate(header[module.end():].splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("//"):
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$", line)
        if not declaration:
            if re.match(r"(wire|assign|endmodule)\b", line) or "(" in line:
                break
            raise ValueError(f"{path}: cannot read {line!r} in the port declarations")
        direction, high, low, name = declaration.groups()
        declared.append(name)
        if high is None:
            ports[name] = direction
        else:
            step = 1 if int(low) >= int(high) else -1
            for bit in range(int(high), int(low) + step, step):
                ports[f"{name}[{bit}]"] = direction
    if sorted(listed) != sorted(declared):
        raise ValueError(f"{path}: the port list and the declarations differ")
    return ports


def compare_ports(report, models, netlist, power_netlist, lef):
    for corner, model in models.items():
        pins = {name: model.direction(name) for name in model.pins}
        missing = sorted(set(netlist) - set(pins), key=natural_key)
        extra = sorted(set(pins) - set(netlist), key=natural_key)
        wrong = sorted((name for name in set(pins) & set(netlist) if pins[name] != netlist[name]), key=natural_key)
        for name in missing:
            report.fail(f"port {name} of the netlist is not in the {corner} timing view")
        for name in extra:
            report.fail(f"pin {name} of the {corner} timing view is not a port of the netlist")
        for name in wrong:
            report.fail(f"port {name} is {netlist[name]} in the netlist, {pins[name]} in the {corner} timing view")
        if not (missing or extra or wrong):
            report.note(f"{len(pins)} pins of the {corner} timing view match the netlist's ports")

    supplies = {name: direction for name, direction in power_netlist.items() if name not in netlist}
    if any(power_netlist.get(name) != direction for name, direction in netlist.items()):
        report.fail("the netlist with supply pins has other signal ports than the one without")
    lef_supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for corner, model in models.items():
        if set(model.supplies) != set(supplies) or set(supplies) != lef_supplies:
            report.fail(f"supply pins differ: {sorted(supplies)} in the netlist, {sorted(model.supplies)} "
                        f"in the {corner} timing view, {sorted(lef_supplies)} in the abstract")
            break
    else:
        report.note(f"supply pins {', '.join(sorted(supplies))} agree in netlist, timing views and abstract")

    signals = {name: pin["direction"].lower() for name, pin in lef["pins"].items() if name not in lef_supplies}
    if signals != netlist:
        different = sorted(set(signals.items()) ^ set(netlist.items()))[:5]
        report.fail(f"abstract signal pins differ from the netlist's ports, for example {different}")
    else:
        report.note(f"{len(signals)} abstract signal pins match the netlist's ports")


# Constraints and parasitics

def check_sdc(report, path):
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[1].startswith("# Generated by"):
        report.fail(f"{path.name} does not say how it was generated")
    for number, line in enumerate(lines, 1):
        if re.match(r"\s*source\s", line) or "-reference_pin" in line or "at_mean_arrival" in line:
            report.fail(f"{path.name}:{number} needs the sign-off helper: {line.strip()!r}")
            return
    report.note(f"{path.name} stands alone")


def sdc_derates(path):
    derates = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$", line)
        if match:
            derates[(match.group(1), match.group(3))] = float(match.group(2))
    for side in ("early", "late"):
        if derates.get((side, "cell"), 1.0) != derates.get((side, "net"), 1.0):
            raise ValueError(f"{path.name}: {side} cell and net derates differ, which the view check does not model")
    return {side: derates.get((side, "cell"), 1.0) for side in ("early", "late")}


def check_spef(report, path, design):
    with open(path) as handle:
        head = [next(handle, "") for _ in range(20)]
    names = [line.split(None, 1)[1].strip().strip('"') for line in head if line.startswith("*DESIGN ")]
    if names != [design]:
        report.fail(f"{path.name} is for design {names}, expected {design}")
    else:
        report.note(f"{path.name} is for {design}")


def check_gds(report, path, design, die):
    try:
        import klayout.db as db
    except ImportError:
        report.fail("the klayout Python module is missing, so the GDS is unchecked")
        return
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        report.fail(f"{path.name} has top cells {tops}, expected {design}")
        return
    box = layout.top_cell().dbbox()
    x0, y0, x1, y1 = die
    if box.left < x0 - SHAPE_TOLERANCE_UM or box.bottom < y0 - SHAPE_TOLERANCE_UM \
            or box.right > x1 + SHAPE_TOLERANCE_UM or box.top > y1 + SHAPE_TOLERANCE_UM:
        report.fail(f"{path.name} reaches {box}, beyond the die {die}")
    else:
        report.note(f"{path.name} has the top cell {design} within the die")


# Timing

def constraint_arcs(model, name, kind):
    types = {"setup": ("setup_rising", "recovery_rising"), "hold": ("hold_rising", "removal_rising")}[kind]
    return [arc for arc in model.arcs(name) if arc.attrs.get("timing_type") in types]


def output_arcs(model, name):
    """{(clock, side): arc}; the groups with an sdf_cond hold the early times."""
    found = {}
    edges = [arc for arc in model.arcs(name) if arc.attrs.get("timing_type") == "rising_edge"]
    for arc in edges:
        clock = arc.attrs.get("related_pin")
        single = sum(1 for other in edges if other.attrs.get("related_pin") == clock) == 1
        sides = ("late", "early") if single else ("early",) if "sdf_cond" in arc.attrs else ("late",)
        for side in sides:
            if (clock, side) in found:
                raise ValueError(f"pin {name} has two {side} arcs from {clock}")
            found[(clock, side)] = arc
    return found


def first_value(model, arc, table):
    groups = [group for group in arc.groups if group.kind == table]
    return numbers(groups[0].attrs["values"][0][0])[0] if groups else None


def choose_sample(model):
    """A few inputs and outputs of each clock, spread over the names and the extremes."""
    inputs, outputs = {}, {}
    free = []
    for name in sorted(model.pins, key=natural_key):
        direction = model.direction(name)
        if direction == "input":
            clocks = {arc.attrs.get("related_pin") for arc in constraint_arcs(model, name, "setup")}
            clocks |= {arc.attrs.get("related_pin") for arc in constraint_arcs(model, name, "hold")}
            if model.pins[name].attrs.get("clock") == "true":
                continue
            if not clocks:
                free.append(name)
            for clock in clocks:
                inputs.setdefault(clock, []).append(name)
        elif direction == "output":
            for clock, side in output_arcs(model, name):
                if side == "late":
                    outputs.setdefault(clock, []).append(name)

    chosen = []
    for clock, names in sorted(inputs.items()):
        picks = spread(names)
        for kind in ("setup", "hold"):
            picks.append(max(names, key=lambda name: max(
                (first_value(model, arc, "rise_constraint") or -1e9 for arc in constraint_arcs(model, name, kind)
                 if arc.attrs.get("related_pin") == clock), default=-1e9)))
        chosen += [("input", name) for name in picks]
    for clock, names in sorted(outputs.items()):
        picks = spread(names)
        late = {name: output_arcs(model, name).get((clock, "late")) for name in names}
        early = {name: output_arcs(model, name).get((clock, "early")) for name in names}
        picks.append(max(names, key=lambda name: (late[name] and first_value(model, late[name], "cell_rise")) or -1e9))
        picks.append(min(names, key=lambda name: (early[name] and first_value(model, early[name], "cell_rise")) or 1e9))
        chosen += [("output", name) for name in picks]

    # Inputs timed against more than one clock, and two that the view leaves untimed
    chosen += [("input", name) for name in sorted(model.pins, key=natural_key)
               if len({arc.attrs.get("related_pin") for arc in constraint_arcs(model, name, "setup")}) > 1]
    chosen += [("input", name) for name in free[:2]]
    unique = []
    for entry in chosen:
        if entry not in unique:
            unique.append(entry)
    return unique


def spread(names):
    if len(names) <= EVEN_SAMPLE:
        return list(names)
    return [names[round(index * (len(names) - 1) / (EVEN_SAMPLE - 1))] for index in range(EVEN_SAMPLE)]


def measure(corner, files, design, ports_file, dump, log):
    """Time the hand-off netlist flat at one corner and dump the port figures."""
    names = ("SLOW_LIBS" if corner == "ss" else "FAST_LIBS", "MACRO_LIBS", "TIMER", "TECH_LEF", "CELL_LEFS")
    unset = [name for name in names if not os.environ.get(name)]
    if unset:
        return f"the environment lacks {', '.join(unset)}, which make sets"
    libs = os.environ[names[0]].split() + os.environ["MACRO_LIBS"].split()
    env = dict(os.environ)
    env.update(CORNER_LIBS=" ".join(libs), VIEW_NETLIST=str(files["netlist"]),
               VIEW_SDC=str(files[f"sdc_func_{corner}"]), VIEW_SPEF=str(files["spef"]),
               VIEW_PORTS=str(ports_file), VIEW_DUMP=str(dump), DESIGN=design)
    timer = os.environ["TIMER"]
    threads = os.environ.get("THREADS", "1")
    dump.unlink(missing_ok=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run([timer, "-exit", "-no_splash", "-no_init", "-threads", threads,
                                     str(ROOT / "scripts" / "view_timing.tcl")],
                                    env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            return "the timer ran past 30 minutes"
    if result.returncode != 0 or not dump.exists():
        return f"the timer failed, see {log}"
    return None


def read_dump(path):
    """{(kind, port, edge, clock port): (budget port, clock slew, slew or load, value, register)}."""
    figures = {}
    kinds = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 9 or fields[0] not in kinds or fields[2] not in ("rise", "fall"):
            raise ValueError(f"{path}:{number} cannot be read: {line!r}")
        kind, port, edge, clock, budget, clock_slew, other, value, register = fields
        try:
            figure = (budget, float(clock_slew), float(other), float(value), register)
        except ValueError:
            raise ValueError(f"{path}:{number} has no number where one is due: {line!r}") from None
        key = (kind, port, edge, clock)
        latest = kind in ("setup", "hold", "clock_to_output_max")
        if key not in figures or (figure[3] > figures[key][3]) == latest:
            figures[key] = figure
    return figures


def view_figures(model, name, derates):
    """{(kind, port, edge, clock port): (table, variables, factor)} of one pin of the view."""
    found = {}
    if model.direction(name) == "input":
        for kind in ("setup", "hold"):
            for arc in constraint_arcs(model, name, kind):
                for edge in ("rise", "fall"):
                    for table in arc.groups:
                        if table.kind == f"{edge}_constraint":
                            found[(kind, name, edge, arc.attrs.get("related_pin"))] = (
                                table, ("related_pin_transition", "constrained_pin_transition"), 1.0)
    else:
        capacitance = float(model.pins[name].attrs.get("capacitance", 0))
        for (clock, side), arc in output_arcs(model, name).items():
            kind = "clock_to_output_max" if side == "late" else "clock_to_output_min"
            for edge in ("rise", "fall"):
                for table in arc.groups:
                    if table.kind == f"cell_{edge}":
                        # The view leaves the derate out of its arcs, since the chip top applies its own.
                        found[(kind, name, edge, clock)] = (
                            table, ("input_net_transition", "total_output_net_capacitance", capacitance),
                            derates[side])
    return found


def compare_timing(report, model, figures, sample, derates, corner):
    """Compare a sample of the view's arcs with flat timing; return the rows of a table."""
    rows = []
    compared = 0
    worst = 0.0
    for direction, name in sample:
        expected = view_figures(model, name, derates)
        timed = {key: figure for key, figure in figures.items() if key[1] == name}
        budgets = {figure[0] for figure in timed.values()}
        for key in sorted(set(expected) | set(timed)):
            kind, _, edge, clock = key
            label = f"{corner} {kind} of {name} ({edge}) against {clock}"
            if key not in timed:
                if budgets and clock not in budgets:
                    report.note(f"{label} is in the view only: {clock} is asynchronous to the port's clock "
                                f"{', '.join(sorted(budgets))}, and the constraints leave no such path")
                    rows.append((corner, kind, name, edge, clock, "-", "-", "asynchronous"))
                else:
                    report.fail(f"{label} is in the view, but the flat timing has no such path")
                continue
            budget, clock_slew, other, flat, register = timed[key]
            if key not in expected:
                if budget != clock:
                    report.note(f"{label} is timed flat only, across from {budget}")
                    rows.append((corner, kind, name, edge, clock, "-", f"{flat:.1f}", "asynchronous"))
                else:
                    report.fail(f"{label} is timed flat ({flat:.1f} ps to {register}), but the view has no such arc")
                continue
            table, variables, factor = expected[key]
            if len(variables) == 3:
                values = {variables[0]: clock_slew, variables[1]: other + variables[2]}
            else:
                values = {variables[0]: clock_slew, variables[1]: other}
            view = model.lookup(table, values) * factor
            if budget != clock:
                report.note(f"{label}: view {view:.1f} ps, flat {flat:.1f} ps, not compared, since {clock} "
                            f"is asynchronous to the port's clock {budget}")
                rows.append((corner, kind, name, edge, clock, f"{view:.1f}", f"{flat:.1f}", "asynchronous"))
                continue
            compared += 1
            difference = view - flat
            worst = max(worst, abs(difference))
            rows.append((corner, kind, name, edge, clock, f"{view:.1f}", f"{flat:.1f}", f"{difference:+.1f}"))
            if abs(difference) > TOLERANCE_PS:
                report.fail(f"{label}: view {view:.1f} ps, flat {flat:.1f} ps at {register}")
    report.note(f"{corner}: {compared} figures at {len(sample)} ports compared with flat timing, "
                f"largest difference {worst:.1f} ps (tolerance {TOLERANCE_PS:.0f} ps)")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--design", default="fxdm")
    parser.add_argument("--out", required=True, help="folder for the flat timing dumps and the report")
    parser.add_argument("--check-only", action="store_true", help="compare with the dumps already in --out")
    parser.add_argument("--skip-gds", action="store_true", help="leave the GDS unread")
    args = parser.parse_args()
    handoff = Path(args.handoff)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = Report()
    files = view_files(handoff, args.design)
    files["def"] = Path(args.def_file)

    # Every view is there
    missing = [str(path) for key, path in files.items() if not path.is_file()
               and not (key == "gds" and args.skip_gds)]
    for path in missing:
        report.fail(f"{path} is missing")

    # Read the views
    views = {}
    readers = {
        "lef": lambda: read_lef(files["lef"], args.design),
        "layout": lambda: read_def_pins(files["def"]),
        "netlist": lambda: read_verilog_ports(files["netlist"], args.design),
        "power_netlist": lambda: read_verilog_ports(files["power_netlist"], args.design),
    }
    for corner in CORNERS:
        readers[f"lib_{corner}"] = lambda corner=corner: Model(read_liberty(files[f"lib_{corner}"]), args.design)
    for name, reader in readers.items():
        source = files.get(name, files["def"])
        if not source.is_file():
            continue
        try:
            views[name] = reader()
            report.note(f"read {source}")
        except (ValueError, IndexError, KeyError) as error:
            report.fail(f"{source}: {error}")

    # Abstract against the layout, ports against the netlist
    if "lef" in views and "layout" in views:
        compare_abstract(report, views["lef"], views["layout"])
    models = {corner: views[f"lib_{corner}"] for corner in CORNERS if f"lib_{corner}" in views}
    if all(name in views for name in ("netlist", "power_netlist", "lef")) and models:
        compare_ports(report, models, views["netlist"], views["power_netlist"], views["lef"])
    for key, path in files.items():
        if key.startswith("sdc_") and path.is_file():
            check_sdc(report, path)
    if files["spef"].is_file():
        check_spef(report, files["spef"], args.design)
    if not args.skip_gds and files["gds"].is_file() and "layout" in views:
        check_gds(report, files["gds"], args.design, views["layout"]["die"])

    # Timing views against flat timing at each corner
    table = []
    for corner in CORNERS:
        model = models.get(corner)
        sdc = files[f"sdc_func_{corner}"]
        if model is None or not sdc.is_file():
            report.fail(f"{corner}: timing unchecked, for want of its view or constraints")
            continue
        sample = choose_sample(model)
        ports_file = out / f"ports_{corner}.txt"
        ports_file.write_text("".join(f"{direction} {{{name}}}\n" for direction, name in sample))
        dump = out / f"flat_{corner}.tsv"
        if not args.check_only:
            report.note(f"{corner}: timing {len(sample)} ports flat")
            error = measure(corner, files, args.design, ports_file, dump, out / f"flat_{corner}.log")
            if error:
                report.fail(f"{corner}: {error}")
                continue
        if not dump.is_file():
            report.fail(f"{dump} is missing")
            continue
        try:
            figures = read_dump(dump)
            derates = sdc_derates(sdc)
            table += compare_timing(report, model, figures, sample, derates, corner)
        except (ValueError, IndexError, KeyError) as error:
            report.fail(f"{corner}: {error}")

    lines = report.lines + ["", "corner\tkind\tport\tedge\tclock\tview_ps\tflat_ps\tdifference_ps"]
    lines += ["\t".join(row) for row in table] + ["", f"{len(report.failures)} failures"]
    (out / "check_views.rpt").write_text("\n".join(lines) + "\n")
    if report.failures:
        print(f"view check: {len(report.failures)} failures, see {out / 'check_views.rpt'}")
        return 1
    print("view check: every view agrees with the layout, the netlist and the flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
