#!/usr/bin/env python3
"""Floorplan picture"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

REGIONS = ["west band", "deskew", "control column", "client buffer", "egress column"]
REGION_LABELS = {
    "west band": ["west band"],
    "deskew": ["deskew"],
    "control column": ["control", "column"],
    "client buffer": ["client buffer"],
    "egress column": ["egress", "column"],
}
REGION_COLORS = {
    "west band": 0x6fa8dc,
    "deskew": 0xf0a35e,
    "control column": 0xa98fd6,
    "client buffer": 0x69bf8f,
    "egress column": 0xe07a8c,
}
REGION_LINE = re.compile(
    r"regions: west ([\d.]+), deskew ([\d.]+), control ([\d.]+), "
    r"client buffer ([\d.]+), egress ([\d.]+) to ([\d.]+)")

# Pin groups, each with the ports of one interface
PIN_GROUPS = [
    ("ingress 0", r"ig0_", 0x1f5fbf),
    ("ingress 1", r"ig1_", 0x0e8a8a),
    ("egress", r"eg_", 0xc0392b),
    ("register port", r"reg_", 0x7d3c98),
    ("clocks, resets", r"(clk|rst)_", 0x222222),
    ("scan in", r"scan_in\b", 0xa65e00),
    ("scan out, enable, mode", r"scan_", 0xa65e00),
]

TEXT = 0x1a1a1a
MACRO_FRAME = 0x303030
DENSITY_LEVELS = 4
BIN = 3.6


def fail(message):
    print(f"floorplan image: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    """Size and class of every macro of the LEF files."""
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        macro = None
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) > 1:
                macro = fields[1]
                masters[macro] = {"size": None, "class": ""}
            elif macro and fields[0] == "SIZE" and len(fields) >= 4:
                masters[macro]["size"] = (float(fields[1]), float(fields[3]))
            elif macro and fields[0] == "CLASS":
                masters[macro]["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif macro and fields[0] == "END" and fields[1:] == [macro]:
                macro = None
    if not masters:
        fail("no macros in the LEF files")
    return masters


def statements(handle, start):
    """Yield the statements of one DEF section with their first line numbers."""
    text = []
    first = start
    for number, line in enumerate(handle, start + 1):
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        if not text:
            first = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield first, " ".join(text)
            text = []
    fail("DEF ends inside a section")


COMPONENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")


def read_def(path):
    """Outline, rows, components and signal pins of a DEF, in um."""
    design = {"dbu": None, "die": None, "core": None, "components": [], "pins": {}}
    rows = []
    done = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                design["dbu"] = float(fields[3])
            elif fields[0] == "DIEAREA":
                corners = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = corners
            elif fields[0] == "ROW":
                match = ROW.match(line.strip())
                if not match:
                    fail(f"{path}:{number}: cannot parse row")
                x, y, count, _, step, _ = (int(n) for n in match.groups())
                rows.append((x, y, x + count * step))
            elif fields[0] == "COMPONENTS":
                for first, text in statements(handle, number):
                    match = COMPONENT.match(text)
                    if not match:
                        fail(f"{path}:{first}: component not placed or not parsed")
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
                done.add("COMPONENTS")
            elif fields[0] == "PINS":
                for first, text in statements(handle, number):
                    if not text.startswith("- "):
                        fail(f"{path}:{first}: cannot parse pin")
                    if re.search(r"\+ USE (POWER|GROUND)", text):
                        continue
                    place = PIN_PLACE.search(text)
                    if not place:
                        fail(f"{path}:{first}: pin {text.split()[1]} is not placed")
                    design["pins"][text.split()[1]] = (int(place.group(1)), int(place.group(2)))
                done.add("PINS")
            if done == {"COMPONENTS", "PINS"}:
                break
    if design["dbu"] is None or design["die"] is None or len(design["die"]) != 4:
        fail(f"{path}: no UNITS or DIEAREA")
    if done != {"COMPONENTS", "PINS"} or not design["components"] or not design["pins"]:
        fail(f"{path}: no COMPONENTS or PINS section")
    if not rows:
        fail(f"{path}: no rows")
    dbu = design["dbu"]
    heights = sorted({row[1] for row in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    design["die"] = [v / dbu for v in design["die"]]
    design["core"] = [min(r[0] for r in rows) / dbu, heights[0] / dbu,
                      max(r[2] for r in rows) / dbu, (heights[-1] + pitch) / dbu]
    print(f"read {path}: {len(design['components'])} components, {len(design['pins'])} signal pins")
    return design


def read_regions(path):
    """Region edges from the last region line of the floorplan log."""
    try:
        found = [REGION_LINE.search(line) for line in open(path)]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = [match for match in found if match]
    if not found:
        fail(f"{path}: no region line")
    edges = [float(value) for value in found[-1].groups()]
    if any(b <= a for a, b in zip(edges, edges[1:])):
        fail(f"{path}: region edges out of order: {edges}")
    return {name: (edges[i], edges[i + 1]) for i, name in enumerate(REGIONS)}


def kind(masters, master):
    return (masters[master]["class"].split() or [""])


def outline(component, masters, dbu):
    _, master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def macro_label(name):
    match = re.search(r"u_deskew(\d+)\.g_macro\\?\[(\d+)\\?\]", name)
    if match:
        return [f"deskew {match.group(1)}", f"macro {match.group(2)}"]
    match = re.search(r"g_bank\\?\[(\d+)\\?\].*u_(low|high)\.", name)
    if match:
        return [f"bank {match.group(1)} {match.group(2)}"]
    return [re.sub(r"\\", "", name.split(".")[-2] if "." in name else name)]


def tint(color, fraction):
    """Mix a colour with white."""
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(255 - (255 - c) * fraction) for c in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def shade(color, fraction):
    """Mix a colour with black."""
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(c * (1 - fraction)) for c in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


class Canvas:
    """Shapes on one layer a colour. Boxes are drawn first, then lines, then text."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.layers = {}
        self.generator = db.TextGenerator.default_generator()

    def layer(self, color, frame=None, level=0):
        key = (level, color, frame)
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        return self.layers[key]

    def box(self, x1, y1, x2, y2, color, frame=None):
        box = db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        self.top.shapes(self.layer(color, frame)).insert(box)

    def line(self, points, width, color):
        path = db.DPath([db.DPoint(x, y) for x, y in points], width)
        self.top.shapes(self.layer(color, None, 1)).insert(path)

    def text_width(self, text, height):
        return len(text) * self.generator.dwidth() * height / 0.7

    def text(self, text, x, y, height, color, align="left", valign="bottom", rotate=False):
        """Write text as polygons, with its cap height in um."""
        scale = height / 0.7
        region = self.generator.text(text.upper(), self.layout.dbu, scale, False, 0.012 * scale)
        width = self.text_width(text, height)
        offset_x = {"left": 0, "center": -width / 2, "right": -width}[align]
        offset_y = {"bottom": 0, "middle": -height / 2, "top": -height}[valign]
        move = db.DCplxTrans(1, 0, False, offset_x, offset_y)
        if rotate:
            move = db.DCplxTrans(1, 90, False, 0, 0) * move
        move = db.DCplxTrans(1, 0, False, x, y) * move
        shapes = self.top.shapes(self.layer(color, None, 2))
        for polygon in region.each():
            shapes.insert(polygon.to_dtype(self.layout.dbu).transformed(move))

    def save(self, path, width_px, frame_box):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        index = view.show_layout(self.layout, False)
        view.cellview(index).cell = self.top
        view.clear_layers()

        # Later entries of the layer list are drawn over earlier ones
        for (level, color, frame), layer in sorted(self.layers.items(), key=lambda item: (item[0][0], item[1])):
            info = self.layout.get_info(layer)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = color
            node.frame_color = frame if frame is not None else color
            node.dither_pattern = 0
            node.width = 1 if frame is not None else 0
            view.insert_layer(view.end_layers(), node)

        view.max_hier()
        height_px = round(width_px * frame_box.height() / frame_box.width())
        view.save_image_with_options(path, width_px, height_px, 0, 3, 0, frame_box, False)
        return height_px


def spread(items, gap):
    """Move labels along one edge apart, keeping their order, each cluster centred on its own."""
    clusters = []
    for center, width in sorted(items):
        clusters.append({"members": [(center, width)]})
        while True:
            last = clusters[-1]
            members = last["members"]
            offsets, position = [], 0.0
            for center_k, width_k in members:
                offsets.append(position + width_k / 2)
                position += width_k + gap
            last["start"] = sum(c - o for (c, _), o in zip(members, offsets)) / len(members)
            last["end"] = last["start"] + position - gap
            last["centers"] = [last["start"] + o for o in offsets]
            if len(clusters) > 1 and clusters[-2]["end"] + gap > last["start"]:
                clusters[-2]["members"] += last["members"]
                clusters.pop()
                continue
            break
    return [c for cluster in clusters for c in cluster["centers"]]


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # Read the inputs
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    regions = read_regions(args.floorplan_log)
    dbu = design["dbu"]
    die = design["die"]
    core = design["core"]
    unknown = sorted({c[1] for c in design["components"] if c[1] not in masters or not masters[c[1]]["size"]})
    if unknown:
        fail(f"no LEF size for {', '.join(unknown[:5])}")

    # Hold the regions to the outline of this DEF
    west, east = regions["west band"][0], regions["egress column"][1]
    if abs(west - core[0]) > 0.01 or abs(east - core[2]) > 0.01:
        fail(f"regions run from {west:.3f} to {east:.3f} um, the rows from {core[0]:.3f} to {core[2]:.3f} um")
    print("regions: " + ", ".join(f"{name} {left:.1f} to {right:.1f}" for name, (left, right) in regions.items()))

    # Sort the macros into regions
    macros = []
    for component in design["components"]:
        if kind(masters, component[1])[0] != "BLOCK":
            continue
        edges = outline(component, masters, dbu)
        inside = [name for name, (left, right) in regions.items() if left - 0.01 <= edges[0] and edges[2] <= right + 0.01]
        if len(inside) != 1:
            fail(f"macro {component[0]} at x {edges[0]:.3f} to {edges[2]:.3f} um lies in no single region")
        macros.append((component, edges, inside[0]))
    if not macros:
        fail("no macros in the DEF")
    print(f"macros: {len(macros)}, " + ", ".join(
        f"{sum(1 for m in macros if m[2] == name)} in {name}" for name in REGIONS if any(m[2] == name for m in macros)))

    # Group the pins
    groups = {name: [] for name, _, _ in PIN_GROUPS}
    for pin, (x, y) in design["pins"].items():
        group = next((name for name, pattern, _ in PIN_GROUPS if re.match(pattern, pin)), None)
        if group is None:
            fail(f"pin {pin} belongs to no interface")
        groups[group].append((x / dbu, y / dbu))
    print("pins: " + ", ".join(f"{name} {len(points)}" for name, points in groups.items()))

    # Bin the standard-cell area by region
    density = {}
    height = core[3] - core[1]
    rows_of_bins = max(1, round(height / BIN))
    for component in design["components"]:
        cell_class = kind(masters, component[1])
        if cell_class[0] != "CORE" or cell_class[1:2] in (["SPACER"], ["WELLTAP"], ["ENDCAP"]):
            continue
        x, y = component[2] / dbu, component[3] / dbu
        width, cell_height = masters[component[1]]["size"]
        for name, (left, right) in regions.items():
            if left <= x < right:
                columns = max(1, round((right - left) / BIN))
                column = min(columns - 1, int((x - left) / (right - left) * columns))
                row = min(rows_of_bins - 1, max(0, int((y - core[1]) / height * rows_of_bins)))
                density[(name, column, row)] = density.get((name, column, row), 0.0) + width * cell_height
                break

    canvas = Canvas()
    cap = (die[2] - die[0]) / 66

    # Draw the die and the region columns, darker where the cells are dense
    canvas.box(die[0], die[1], die[2], die[3], 0xf4f4f4, 0x606060)
    for name, (left, right) in regions.items():
        canvas.box(left, core[1], right, core[3], tint(REGION_COLORS[name], 0.10))
    for name, (left, right) in regions.items():
        columns = max(1, round((right - left) / BIN))
        bin_width = (right - left) / columns
        bin_height = height / rows_of_bins
        for column in range(columns):
            for row in range(rows_of_bins):
                fill = density.get((name, column, row), 0.0) / (bin_width * bin_height)
                level = min(DENSITY_LEVELS, int(fill * DENSITY_LEVELS / 0.8 + 0.5))
                if level == 0:
                    continue
                x = left + column * bin_width
                y = core[1] + row * bin_height
                canvas.box(x, y, x + bin_width, y + bin_height,
                           tint(REGION_COLORS[name], 0.10 + 0.30 * level / DENSITY_LEVELS))
    for name, (left, right) in list(regions.items())[1:]:
        canvas.line([(left, core[1]), (left, core[3])], 0.6, 0x707070)

    # Draw the macros with their names
    for component, edges, region in macros:
        x1, y1, x2, y2 = edges
        canvas.box(x1, y1, x2, y2, REGION_COLORS[region], MACRO_FRAME)
        lines = macro_label(component[0])
        width, height_um = x2 - x1, y2 - y1
        longest = max(len(line) for line in lines)
        size = min(cap, 0.9 * width / (longest * 0.6 / 0.7), 0.8 * height_um / (len(lines) * 1.5))
        rotate = size < 0.6 * cap and height_um > 2 * width
        if rotate:
            size = min(cap, 0.55 * width / len(lines), 0.9 * height_um / (longest * 0.6 / 0.7))
            for index, line in enumerate(lines):
                canvas.text(line, (x1 + x2) / 2 + (index - (len(lines) - 1) / 2) * 1.5 * size,
                            (y1 + y2) / 2, size, TEXT, align="center", valign="middle", rotate=True)
        else:
            for index, line in enumerate(lines):
                canvas.text(line, (x1 + x2) / 2, (y1 + y2) / 2 - (index - (len(lines) - 1) / 2) * 1.5 * size,
                            size, TEXT, align="center", valign="middle")

    # Mark the pins on their edges
    mark = 0.9 * cap
    gap = 0.6 * cap
    labels = {"west": [], "east": [], "south": [], "north": []}
    for name, pattern, color in PIN_GROUPS:
        points = groups[name]
        if not points:
            continue
        sides = {}
        for x, y in points:
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            side = min(distances, key=distances.get)
            sides.setdefault(side, []).append(x if side in ("north", "south") else y)
        for side, positions in sides.items():
            spans = []
            for position in sorted(positions):
                if spans and position - 0.6 <= spans[-1][1]:
                    spans[-1][1] = position + 0.6
                else:
                    spans.append([position - 0.6, position + 0.6])
            for low, high in spans:
                if high - low < 0.5 * cap:
                    middle = (low + high) / 2
                    low, high = middle - 0.25 * cap, middle + 0.25 * cap
                if side == "west":
                    canvas.box(die[0] - mark, low, die[0], high, color)
                elif side == "east":
                    canvas.box(die[2], low, die[2] + mark, high, color)
                elif side == "south":
                    canvas.box(low, die[1] - mark, high, die[1], color)
                else:
                    canvas.box(low, die[3], high, die[3] + mark, color)
        side = max(sides, key=lambda s: len(sides[s]))
        middle = (min(sides[side]) + max(sides[side])) / 2
        labels[side].append((middle, name, shade(color, 0.1)))

    # Label each group beside its marks, on a leader where labels share an edge
    for side in ("west", "east"):
        entries = sorted(labels[side])
        centers = spread([(middle, 1.4 * cap) for middle, _, _ in entries], 0)
        for (middle, name, color), center in zip(entries, centers):
            if side == "west":
                canvas.text(name, die[0] - mark - gap, center, cap, color, align="right", valign="middle")
            else:
                canvas.text(name, die[2] + mark + gap, center, cap, color, align="left", valign="middle")
    north_space = mark
    for side in ("south", "north"):
        entries = sorted(labels[side])
        centers = spread([(middle, canvas.text_width(name, cap)) for middle, name, _ in entries], 2 * cap)
        moved = any(abs(center - middle) > 0.3 * cap for (middle, _, _), center in zip(entries, centers))
        drop = 2.5 * cap if moved else 0
        for (middle, name, color), center in zip(entries, centers):
            if side == "south":
                edge, label = die[1] - mark, die[1] - mark - gap - drop
                canvas.text(name, center, label, cap, color, align="center", valign="top")
            else:
                edge, label = die[3] + mark, die[3] + mark + gap + drop
                canvas.text(name, center, label, cap, color, align="center", valign="bottom")
                north_space = mark + gap + drop + cap
            if moved:
                tip = label + 0.3 * cap if side == "south" else label - 0.3 * cap
                canvas.line([(middle, edge), (center, tip)], 0.5, color)

    # Draw the region bands above the die
    band_low = die[3] + north_space + gap
    band_high = band_low + 2.6 * cap
    for name, (left, right) in regions.items():
        canvas.box(left, band_low, right, band_high, tint(REGION_COLORS[name], 0.55), shade(REGION_COLORS[name], 0.3))
        lines = REGION_LABELS[name]
        size = cap if len(lines) == 1 else 0.9 * cap
        for index, line in enumerate(lines):
            y = (band_low + band_high) / 2 - (index - (len(lines) - 1) / 2) * 1.25 * size
            canvas.text(line, (left + right) / 2, y, size, TEXT, align="center", valign="middle")

    # Give the die size under its south-west corner
    canvas.text(f"die {die[2] - die[0]:.2f} um x {die[3] - die[1]:.2f} um", die[0], die[1] - mark - gap,
                0.8 * cap, 0x606060, align="left", valign="top")

    # Save the picture, framed around everything drawn
    bounds = canvas.top.dbbox()
    margin = 0.8 * cap
    frame = db.DBox(bounds.left - margin, bounds.bottom - margin, bounds.right + margin, bounds.top + margin)
    height_px = canvas.save(args.out, args.width, frame)
    print(f"wrote {args.out}, {args.width} x {height_px} px, {args.width / frame.width():.2f} px/um")


if __name__ == "__main__":
    main()
