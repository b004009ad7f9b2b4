#!/usr/bin/env python3
"""Pictures of the final layouts: the shard, the top and the top's clock tree, drawn from the DEF."""

import argparse
import hashlib
import math
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# DEF orientations as KLayout transformations
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
DRAWN_BY = "drawn by scripts/layout_picture.py"


class Fail(Exception):
    pass


# Reading

def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Fail(f"DEF has no {name} section")
    entries = [part.strip() for part in match.group(2).split(";") if part.strip()]
    if len(entries) != int(match.group(1)):
        raise Fail(f"DEF {name}: {len(entries)} entries read, {match.group(1)} declared")
    return entries


def read_def(path, wires_of=None):
    """Die, components, pins and, for the nets that wires_of accepts, connections and wire segments."""
    with open(path, "rb") as handle:
        content = handle.read()
    text = content.decode("utf-8", errors="replace")
    design = {"path": path, "sha256": hashlib.sha256(content).hexdigest()}
    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (name and units and die):
        raise Fail(f"{path}: no DESIGN, UNITS or DIEAREA")
    if not text.rstrip().endswith("END DESIGN"):
        raise Fail(f"{path}: DEF does not end with END DESIGN")
    design["name"] = name.group(1)
    design["units"] = int(units.group(1))
    design["die"] = db.Box(*[int(value) for value in die.groups()])

    components = {}
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                         entry, re.S)
        if not match:
            raise Fail(f"{path}: unplaced or unread component: {entry[:80]}")
        instance, master, x, y, orientation = match.groups()
        components[instance] = (master, db.Point(int(x), int(y)), orientation)
    design["components"] = components

    # Rows are drawn as high as the pitch between them
    rows = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    levels = sorted({y for _, y, _ in rows})
    pitches = [upper - lower for lower, upper in zip(levels, levels[1:])]
    if not pitches:
        raise Fail(f"{path}: no rows")
    design["rows"] = db.Region([db.Box(x0, y, x1, y + min(pitches)) for x0, y, x1 in rows])
    design["rows"].merge()

    pins = {}
    for entry in section(text, "PINS"):
        pin = re.match(r"- (\S+)", entry).group(1)
        if "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        rects = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                           entry)
        if not place or not rects:
            raise Fail(f"{path}: pin {pin} has no place or shape")
        placement = db.Trans(ORIENTATIONS[place.group(3)], db.Vector(int(place.group(1)), int(place.group(2))))
        pins[pin] = [(layer, placement * db.Box(*[int(value) for value in corners])) for layer, *corners in rects]
    design["pins"] = pins

    nets = {}
    wires = {}
    if wires_of:
        for entry in section(text, "NETS"):
            net = re.match(r"- (\S+)", entry).group(1)
            if not wires_of(net, entry):
                continue
            head, _, routing = entry.partition("+")
            nets[net] = re.findall(r"\( (\S+) (\S+) \)", head)
            wires[net] = segments(routing)
    design["nets"] = nets
    design["wires"] = wires
    return design


def segments(routing):
    """Wire segments (layer, start, end) of a net's routing, without patches and vias."""
    found = []
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", routing)[1:]:
        layer = part.split()[0]
        part = re.sub(r"RECT \( [^)]* \)", "", part)
        previous = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
            point = db.Point(previous.x if x == "*" else int(x), previous.y if y == "*" else int(y)) \
                if previous else db.Point(int(x), int(y))
            if previous is not None and point != previous:
                found.append((layer, previous, point))
            previous = point
    return found


def read_lefs(paths, scale):
    """Size, class and pin rectangles of every macro, in DEF units."""
    macros = {}
    for path in paths:
        current = pin = layer = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": None, "class": None, "pins": {}}
                    macros[words[1]] = current
                    pin = None
                elif current is None:
                    continue
                elif words[0] == "CLASS" and current["class"] is None:
                    current["class"] = words[1]
                elif words[0] == "SIZE":
                    current["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = []
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    del current["pins"][pin]
                    pin = None
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin:
                    corners = [round(float(value) * scale) for value in words[1:5]]
                    current["pins"][pin].append((layer, db.Box(*corners)))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def placement(component, lef):
    """Transformation from a macro's own frame to the die, and its box on the die."""
    master, point, orientation = component
    if master not in lef or lef[master]["size"] is None:
        raise Fail(f"no LEF size for {master}")
    rotation = db.Trans(ORIENTATIONS[orientation], db.Vector())
    outline = rotation * db.Box(0, 0, *lef[master]["size"])
    trans = db.Trans(point - outline.p1) * rotation
    return trans, trans * db.Box(0, 0, *lef[master]["size"])


def physical(master):
    return master.startswith(PHYSICAL)


def caption_of(design, stage):
    return (f"{design['name']}, stage {stage}, from {design['path']} "
            f"(sha256 {design['sha256'][:12]}, {len(design['components']):,} components)")


# Drawing
#
# Everything is drawn to scale in DEF units on one layout and saved by KLayout's layout view.
# Text comes from the view's bitmap font, drawn once into a pixel buffer and copied back into
# the layout as boxes of one pixel, since the font drawn directly can be neither centred nor
# turned.

class Canvas:
    def __init__(self, area, width, units):
        self.pixel = math.ceil(area.width() / width)
        self.width = width
        self.height = math.ceil(area.height() / self.pixel)
        self.area = db.Box(area.left, area.top - self.height * self.pixel, area.left + width * self.pixel, area.top)
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.shapes = {}
        self.fonts = {}

    def style(self, name, fill, frame=None, width=1, dither=0):
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((name, fill, fill if frame is None else frame, width, dither))
        self.shapes[name] = self.cell.shapes(index)

    def box(self, name, box):
        self.shapes[name].insert(box)

    def marker(self, name, centre, pixels):
        half = self.pixel * pixels // 2
        self.shapes[name].insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    def line(self, name, points):
        for start, end in zip(points, points[1:]):
            self.shapes[name].insert(db.Edge(start, end))

    def glyphs(self, string, size):
        """Pixels of a string as boxes in pixel units, from the bottom left of its line."""
        key = (string, size)
        if key in self.fonts:
            return self.fonts[key]
        layout = db.Layout()
        layout.dbu = 1.0
        cell = layout.create_cell("text")
        cell.shapes(layout.layer(1, 0)).insert(db.Text(string, db.Trans(db.Vector(0, 0))))
        cell.shapes(layout.layer(2, 0)).insert(db.Box(-10, -40, 40, 40))
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "text.oas")
            layout.write(path)
            view = lay.LayoutView()
            for key_name, value in [("background-color", "#ffffff"), ("grid-visible", "false"),
                                    ("text-color", "#000000"), ("default-font-size", str(size)),
                                    ("text-visible", "true")]:
                view.set_config(key_name, value)
            view.load_layout(path, False)
            view.max_hier()
            view.clear_layers()
            node = lay.LayerPropertiesNode()
            node.source = "1/0@1"
            view.insert_layer(view.end_layers(), node)
            width = 16 * len(string) + 40
            buffer = view.get_pixels_with_options(width, 80, 0, 1, 0, db.DBox(-10, -40, width - 10, 40))
        # Row r of the buffer spans y = 39 - r to 40 - r. The anchor's own dot lies below y = 2.
        boxes = []
        for row in range(38):
            y = 39 - row
            run = None
            for column in range(width + 1):
                dark = column < width and (buffer.pixel(column, row) & 0xff) < 128
                if dark and run is None:
                    run = column
                elif not dark and run is not None:
                    boxes.append(db.Box(run - 10, y, column - 10, y + 1))
                    run = None
        if not boxes:
            raise Fail(f"no pixels drawn for text {string!r}")
        self.fonts[key] = boxes
        return boxes

    def text(self, name, string, x, y, size=1, align="left", valign="bottom", turn=False, halo=False):
        """Places a string at x, y (DEF units) and returns its box. A turned string reads upwards, and a
        halo clears the ground under it."""
        line = self.glyphs("Ag|_(", size)
        boxes = self.glyphs(string, size)
        frame = db.Box(0, min(box.bottom for box in line), max(box.right for box in boxes),
                       max(box.top for box in line))
        if turn:
            boxes = [db.Trans.R90 * box for box in boxes]
            frame = db.Trans.R90 * frame
        dx = {"left": -frame.left, "centre": -frame.center().x, "right": -frame.right}[align]
        dy = {"bottom": -frame.bottom, "centre": -frame.center().y, "top": -frame.top}[valign]
        column = round((x - self.area.left) / self.pixel + dx)
        row = round((y - self.area.bottom) / self.pixel + dy)
        trans = db.ICplxTrans(self.pixel, 0, False, self.area.left + column * self.pixel,
                              self.area.bottom + row * self.pixel)
        region = db.Region(boxes)
        region.merge()
        self.shapes[name].insert(region.transformed(trans))
        if halo:
            self.shapes["halo"].insert((trans * frame).enlarged(self.pixel * 2, self.pixel))
        return trans * frame

    def inset(self, window, origin, magnification, skip=()):
        """Copies everything inside window, scaled, with its lower left corner at origin."""
        trans = db.ICplxTrans(magnification, 0, False, origin - window.p1 * magnification)
        clip = db.Region(window)
        for name, shapes in list(self.shapes.items()):
            if name in skip:
                continue
            region = db.Region(shapes) & clip
            edges = db.Edges(shapes) & clip
            shapes.insert(region.transformed(trans))
            shapes.insert(edges.transformed(trans))
        return trans

    def save(self, path):
        with tempfile.TemporaryDirectory() as folder:
            layout_path = os.path.join(folder, "picture.oas")
            self.layout.write(layout_path)
            view = lay.LayoutView()
            view.set_config("background-color", "#ffffff")
            view.set_config("grid-visible", "false")
            view.set_config("text-visible", "false")
            view.load_layout(layout_path, False)
            view.max_hier()
            view.clear_layers()
            for number, (name, fill, frame, width, dither) in enumerate(self.styles):
                node = lay.LayerPropertiesNode()
                node.source = f"{number + 1}/0@1"
                node.name = name
                node.fill_color = fill
                node.frame_color = frame
                node.width = width
                node.dither_pattern = dither
                view.insert_layer(view.end_layers(), node)
            target = self.area.to_dtype(self.layout.dbu)
            view.save_image_with_options(path, self.width, self.height, 0, 1, 0, target, False)
        print(f"layout_picture: {path}, {self.width} x {self.height} px")


def spread(positions, spacing):
    """Label positions near the given ones, in the same order, at least spacing apart."""
    placed = list(positions)
    for _ in range(200):
        moved = False
        for index in range(len(placed) - 1):
            gap = placed[index + 1] - placed[index]
            if gap < spacing - 1:
                shift = (spacing - gap) / 2
                placed[index] -= shift
                placed[index + 1] += shift
                moved = True
        if not moved:
            break
    return [round(value) for value in placed]


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def pin_groups(pins):
    """Pins by bus, each as (label, pin centres), in order along the edge."""
    groups = {}
    for pin, shapes in pins.items():
        groups.setdefault(bus_name(pin), []).append(shapes[0][1].center())
    labelled = []
    for bus, centres in groups.items():
        width = len(centres)
        label = f"{bus}[{width - 1}:0]" if width > 1 else bus
        labelled.append((label, sorted(centres, key=lambda point: (point.x, point.y))))
    return sorted(labelled, key=lambda group: (group[1][0].x, group[1][0].y))


def legend(canvas, entries, left, right, y, size=0):
    """Swatches with their names in rows from left, y down, none past right; returns the last row's bottom."""
    swatch = canvas.pixel * 11
    x = left
    for style, label in entries:
        length = max(box.right for box in canvas.glyphs(label, size)) * canvas.pixel
        if x > left and x + swatch + 5 * canvas.pixel + length > right:
            x = left
            y -= 18 * canvas.pixel
        canvas.box(style, db.Box(x, y, x + swatch, y + swatch))
        frame = canvas.text("text", label, x + swatch + canvas.pixel * 5, y + swatch // 2, size, valign="centre")
        x = frame.right + canvas.pixel * 18
    return y


def pin_side(die, box):
    centre = box.center()
    distances = {"west": centre.x - die.left, "east": die.right - centre.x,
                 "south": centre.y - die.bottom, "north": die.top - centre.y}
    return min(distances, key=distances.get)


def pin_tick(canvas, die, box, length):
    """A bar across the die's edge at a pin, length pixels long."""
    centre = box.center()
    half = canvas.pixel * length // 2
    thin = max(canvas.pixel // 2, box.width() // 2 if pin_side(die, box) in ("north", "south") else box.height() // 2)
    if pin_side(die, box) in ("west", "east"):
        edge = die.left if pin_side(die, box) == "west" else die.right
        return db.Box(edge - half, centre.y - thin, edge + half, centre.y + thin)
    edge = die.bottom if pin_side(die, box) == "south" else die.top
    return db.Box(centre.x - thin, edge - half, centre.x + thin, edge + half)


# Shard: macros with their instance names, cells by unit, pins by bus

SHARD_UNITS = [
    ("u_link_pipe.", "link", 0xf6c89f, "link pipeline"),
    ("u_tracker.", "tracker", 0xf4a6a6, "hazard tracker"),
    ("u_wheel_heads.", "heads", 0xb9dfb0, "wheel heads"),
    ("u_cmd_queue.", "queue", 0xf3e39a, "command queue"),
    ("u_popper.", "popper", 0x9fd8d8, "expiry popper"),
    (("u_node_store.", "u_bucket_store.", "u_fine_heads.", "u_coarse_heads."), "wrappers", 0xd5c4ea,
     "memory wrappers"),
    (("clkbuf", "macro_clkbuf", "clkload"), "clock", 0x9cc3ee, "clock tree"),
    ("", "other", 0xd6d6d6, "port registers, buffers"),
]


def shard_picture(options):
    design = read_def(options.def_file)
    lef = read_lefs(options.lefs, design["units"])
    die = design["die"]
    micron = design["units"]
    area = db.Box(die.left - 3 * micron, die.bottom - 19 * micron, die.right + 4 * micron, die.top + 25 * micron)
    canvas = Canvas(area, options.width, design["units"])
    pixel = canvas.pixel

    canvas.style("die", 0xffffff, 0x000000)
    canvas.style("rows", 0xf1f1f1)
    for _, style, colour, _ in SHARD_UNITS:
        canvas.style(style, colour)
    canvas.style("macro", 0xe6e6e6, 0x8a8a8a)
    canvas.style("macro_pin", 0x000000)
    canvas.style("pin", 0x1f4e9c)
    canvas.style("leader", 0x7a7a7a, 0x7a7a7a)
    canvas.style("halo", 0xffffff)
    canvas.style("text", 0x101010)
    canvas.style("caption", 0x505050)

    canvas.box("die", die)
    canvas.shapes["rows"].insert(design["rows"])
    macros = []
    for instance, component in design["components"].items():
        master = component[0]
        if physical(master):
            continue
        trans, outline = placement(component, lef)
        if lef[master]["class"] == "BLOCK":
            canvas.box("macro", outline)
            for shapes in lef[master]["pins"].values():
                for _, rect in shapes:
                    canvas.box("macro_pin", (trans * rect).enlarged(pixel * 3 // 2, pixel // 2))
            macros.append((instance, outline))
            continue
        for prefixes, style, _, _ in SHARD_UNITS:
            if instance.startswith(prefixes):
                canvas.box(style, outline)
                break
    if len(macros) != options.macros:
        raise Fail(f"{len(macros)} macros in the DEF, {options.macros} expected")

    # Macro names upwards inside each macro, or above it where the macro is too short
    for instance, outline in macros:
        glyphs = canvas.glyphs(instance, 0)
        length = max(box.right for box in glyphs) * pixel
        centre = outline.center()
        if length + 4 * pixel < outline.height():
            canvas.text("text", instance, centre.x, centre.y, 0, "centre", "centre", turn=True)
        else:
            canvas.text("text", instance, centre.x, outline.top + 3 * pixel, 0, "centre", "bottom", turn=True,
                        halo=True)

    # Pins as ticks across the edge, labelled by bus. The labels stand above the die, since the
    # floorplan puts every pin on the north edge.
    for pin, shapes in design["pins"].items():
        if pin_side(die, shapes[0][1]) != "north":
            raise Fail(f"pin {pin} is not on the north edge")
        centre = shapes[0][1].center()
        canvas.box("pin", db.Box(centre.x - pixel // 2, die.top - 3 * pixel, centre.x + pixel // 2 + 1,
                                 die.top + 4 * pixel))
    groups = pin_groups(design["pins"])
    buses = []
    points = []
    for label, centres in groups:
        length = max(box.right for box in canvas.glyphs(label, 0)) * pixel
        if centres[-1].x - centres[0].x > length + 8 * pixel:
            buses.append((label, centres))
        else:
            points.append((label, centres))
    bracket = die.top + 8 * pixel
    for label, centres in buses:
        canvas.line("leader", [db.Point(centres[0].x, die.top + 5 * pixel), db.Point(centres[0].x, bracket),
                               db.Point(centres[-1].x, bracket), db.Point(centres[-1].x, die.top + 5 * pixel)])
        canvas.text("text", label, (centres[0].x + centres[-1].x) // 2, bracket + 3 * pixel, 0, "centre")
    spacing = 14 * pixel
    targets = [(centres[0].x + centres[-1].x) // 2 for _, centres in points]
    for (label, centres), x, target in zip(points, spread(targets, spacing), targets):
        knee = die.top + 18 * pixel
        if len(centres) > 1:
            canvas.line("leader", [db.Point(centres[0].x, die.top + 5 * pixel), db.Point(centres[0].x, bracket),
                                   db.Point(centres[-1].x, bracket), db.Point(centres[-1].x, die.top + 5 * pixel)])
        start = bracket if len(centres) > 1 else die.top + 5 * pixel
        canvas.line("leader", [db.Point(target, start), db.Point(target, die.top + 11 * pixel),
                               db.Point(x, knee), db.Point(x, knee + 3 * pixel)])
        canvas.text("text", label, x, knee + 5 * pixel, 0, "centre", "bottom", turn=True)

    # Legend and the database's name under the die
    entries = [(style, label) for _, style, _, label in SHARD_UNITS] + [("macro", "SRAM macro, pins dark"),
                                                                          ("rows", "rows, filler and decap cells")]
    bottom = legend(canvas, entries, die.left, die.right, die.bottom - 20 * pixel)
    frame = canvas.text("caption", caption_of(design, options.stage), die.left, bottom - 8 * pixel, 0, valign="top")
    canvas.text("caption", f"die {die.width() / micron:.3f} x {die.height() / micron:.3f} um, "
                f"power grid and wires left out, {DRAWN_BY}", die.left, frame.bottom - 3 * pixel, 0, valign="top")
    canvas.save(options.image)


# Top: shard outlines, the top's own cells by unit and its pins, with the west end and the
# spine's centre enlarged below

TOP_UNITS = [
    (("clk_trunk", "clk_tap", "clkbuf", "clkload"), "clock", 0x1565c0, "clock trunk, taps and trees"),
    ("u_ingress.", "ingress", 0xe69138, "ingress"),
    ("u_dispatch.", "dispatch", 0x2e9a45, "dispatch"),
    ("u_delete_merge.", "merge", 0xc62828, "delete merge"),
    (("u_tick_gen.", "u_reset_ctrl.", "u_config."), "timebase", 0x7e57c2, "tick, reset, config"),
    ("hold", "hold", 0xb0b0b0, "hold buffers"),
    ("", "repeater", 0x606060, "port, repair and wire buffers"),
]


def top_pin_style(pin):
    if pin.startswith("cmd_"):
        return "pin_command"
    if pin.startswith("del_"):
        return "pin_delete"
    if pin == "clk":
        return "pin_clock"
    return "pin_test"


def top_picture(options):
    design = read_def(options.def_file)
    lef = read_lefs(options.lefs, design["units"])
    die = design["die"]
    micron = design["units"]

    # Two windows about the spine, which runs along the die's middle, drawn magnification times
    # larger side by side under the die
    magnification = options.magnification
    middle = die.center()
    west = db.Box(die.left - 4 * micron, middle.y - 16 * micron, die.left + 56 * micron, middle.y + 16 * micron)
    centre = db.Box(middle.x - 36 * micron, middle.y - 36 * micron, middle.x + 36 * micron, middle.y + 36 * micron)
    gap = 24 * micron
    inset_height = max(west.height(), centre.height()) * magnification
    area = db.Box(die.left - 58 * micron, die.bottom - 86 * micron - inset_height, die.right + 4 * micron,
                  die.top + 16 * micron)
    canvas = Canvas(area, options.width, design["units"])
    pixel = canvas.pixel

    canvas.style("die", 0xf7f7f7, 0x000000)
    canvas.style("shard", 0xdde7f1, 0x3d6fa3)
    canvas.style("shard_pin", 0x3d6fa3)
    for _, style, colour, _ in reversed(TOP_UNITS):
        canvas.style(style, colour)
    for style, colour in [("pin_command", 0xe69138), ("pin_clock", 0x1565c0), ("pin_delete", 0xc62828),
                          ("pin_test", 0x7e57c2)]:
        canvas.style(style, colour)
    canvas.style("window", 0xffffff, 0x202020, 1, 1)
    canvas.style("leader", 0x7a7a7a)
    canvas.style("text", 0x101010)
    canvas.style("caption", 0x505050)

    canvas.box("die", die)
    shards = []
    for instance, component in design["components"].items():
        master = component[0]
        if physical(master):
            continue
        trans, outline = placement(component, lef)
        if lef[master]["class"] == "BLOCK":
            canvas.box("shard", outline)
            for shapes in lef[master]["pins"].values():
                for _, rect in shapes:
                    canvas.box("shard_pin", trans * rect)
            shards.append((instance, component[2], outline))
            continue
        for prefixes, style, _, _ in TOP_UNITS:
            if instance.startswith(prefixes):
                canvas.box(style, outline)
                break
    if len(shards) != options.shards:
        raise Fail(f"{len(shards)} shards in the DEF, {options.shards} expected")
    for pin, shapes in design["pins"].items():
        canvas.box(top_pin_style(pin), pin_tick(canvas, die, shapes[0][1], 7))

    # Enlarged windows, then their labels and frames
    span = (west.width() + centre.width()) * magnification + gap
    origin = db.Point(die.center().x - span // 2, die.bottom - 56 * micron - inset_height)
    views = []
    for window, title in [(west, "west end: command port, clk and ingress"),
                          (centre, "spine centre: delete merge, its output stage, tick generator")]:
        lift = db.Vector(0, inset_height - window.height() * magnification)
        trans = canvas.inset(window, origin + lift, magnification, skip=("text", "caption", "window", "leader"))
        views.append((window, trans, title))
        origin = origin + db.Vector(window.width() * magnification + gap, 0)
    for window, trans, title in views:
        canvas.box("window", window)
        frame = trans * window
        canvas.box("window", frame)
        canvas.text("text", f"{title} (x{magnification:g})", frame.left, frame.top + 4 * pixel, 0)
        for instance, _, outline in shards:
            seen = outline & window
            if not seen.empty() and seen.width() > 8 * micron and seen.height() > 8 * micron:
                label_at = (trans * seen).center()
                canvas.text("text", instance, label_at.x, label_at.y, 0, "centre", "centre")

    # Shard names, port groups and legend around the die
    for instance, orientation, outline in shards:
        canvas.text("text", f"{instance} ({orientation})", outline.center().x, outline.center().y, 1,
                    "centre", "centre")
    sides = {}
    for pin, shapes in design["pins"].items():
        sides.setdefault((top_pin_style(pin), pin_side(die, shapes[0][1])), []).append(shapes[0][1].center())
    north = sides.get(("pin_delete", "north"), [])
    south = sides.get(("pin_test", "south"), [])
    west_pins = sides.get(("pin_command", "west"), []) + sides.get(("pin_clock", "west"), [])
    if not (north and south and west_pins):
        raise Fail("the top lacks delete pins on the north edge, test pins on the south edge "
                   "or command pins on the west edge")
    canvas.text("text", "delete port", max(point.x for point in north) + 8 * pixel, die.top + 5 * pixel, 0)
    canvas.text("text", "tb_clk, resets, scan", max(point.x for point in south) + 8 * pixel,
                die.bottom - 5 * pixel, 0, valign="top")
    port_y = sum(point.y for point in west_pins) // len(west_pins)
    canvas.text("text", "command", die.left - 6 * pixel, port_y + 2 * pixel, 0, "right", "bottom")
    canvas.text("text", "port, clk", die.left - 6 * pixel, port_y - 2 * pixel, 0, "right", "top")
    entries = [(style, label) for _, style, _, label in TOP_UNITS] + [("shard", "shard (orientation)")]
    legend(canvas, entries, die.left, die.right, die.bottom - 40 * pixel)
    bottom = min((trans * window).bottom for window, trans, _ in views)
    frame = canvas.text("caption", caption_of(design, options.stage), die.left, bottom - 10 * pixel, 0, valign="top")
    canvas.text("caption", f"die {die.width() / micron:.3f} x {die.height() / micron:.3f} um, "
                f"power grid and wires left out, {DRAWN_BY}", die.left, frame.bottom - 3 * pixel, 0, valign="top")
    canvas.save(options.image)


# Clock tree of the top: the trunk along the spine, its taps and the trees below them, with the
# west end and the spine's centre enlarged below

TRUNK = re.compile(r"clk_trunk_(\d+)$")
TAP = re.compile(r"clk_tap_(\w+?)_(\d+)$")
DELAY = re.compile(r"clk_tap_\w+_\d+_delay_\d+$")
CLOCK_WIRES = [("wire_tree", 0x9cc3ee, 1), ("wire_command", 0xe69138, 2), ("wire_delete", 0xc62828, 2),
               ("wire_tap", 0x00897b, 2), ("wire_trunk", 0x0d3c8c, 3)]


def clock_tree(design, root):
    """Drivers, loads and the tap that each clock net hangs on, from the clock port's net on."""
    nets = design["nets"]
    if root not in nets:
        raise Fail(f"no clock net {root}")
    output = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin in ("Y", "GCLK"):
                output[instance] = net
    owner = {}
    sinks = {}
    todo = [(root, None)]
    while todo:
        net, tap = todo.pop()
        owner[net] = tap
        for instance, pin in nets[net]:
            if instance == "PIN" or pin in ("Y", "GCLK"):
                continue
            if instance not in output:
                sinks.setdefault(tap, []).append((instance, pin))
            elif output[instance] not in owner:
                below = instance if TAP.match(instance) and not DELAY.match(instance) else tap
                todo.append((output[instance], below))
    return owner, sinks


def trunk_node(design, tap, trunk_nets):
    """The trunk net that feeds a tap, through its delay chain."""
    input_of = {}
    driver_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin == "A":
                input_of[instance] = net
            elif pin == "Y":
                driver_of[net] = instance
    net = input_of.get(tap)
    while net is not None and net not in trunk_nets:
        net = input_of.get(driver_of.get(net))
    if net is None:
        raise Fail(f"tap {tap} hangs on no trunk net")
    return net


def clock_picture(options):
    design = read_def(options.def_file, wires_of=lambda net, entry: "+ USE CLOCK" in entry)
    lef = read_lefs(options.lefs, design["units"])
    die = design["die"]
    micron = design["units"]
    components = design["components"]
    owner, sinks = clock_tree(design, options.clock)

    trunk = sorted((int(TRUNK.match(name).group(1)), name) for name in components if TRUNK.match(name))
    taps = sorted(name for name in components if TAP.match(name) and not DELAY.match(name))
    shard_pins = [(instance, pin) for instance, pin in sinks.get(None, [])
                  if lef.get(components[instance][0], {}).get("class") == "BLOCK"]
    if not trunk or not taps:
        raise Fail("no clk_trunk_* or clk_tap_* buffers in the DEF")
    if len(shard_pins) != options.shards:
        raise Fail(f"{len(shard_pins)} shard clock pins on the trunk, {options.shards} expected")
    loose = [name for name, pin in sinks.get(None, []) if (name, pin) not in shard_pins]
    if loose:
        raise Fail(f"clock sinks on the trunk without a tap: {', '.join(loose[:4])}")
    command_tap = [tap for tap in taps if "port_command" in tap]
    delete_tap = [tap for tap in taps if "port_delete" in tap]
    if len(command_tap) != 1 or len(delete_tap) != 1:
        raise Fail("the trunk has not exactly one command port tap and one delete port tap")

    def centre_of(instance):
        return placement(components[instance], lef)[1].center()

    def pin_centre(instance, pin):
        trans, _ = placement(components[instance], lef)
        shapes = lef[components[instance][0]]["pins"].get(pin)
        if not shapes:
            raise Fail(f"no pin {pin} in the LEF of {components[instance][0]}")
        return (trans * shapes[0][1]).center()

    # The node of each tap: the trunk buffer whose net feeds its chain
    trunk_nets = {f"{name}_net": name for _, name in trunk}
    node_of = {tap: trunk_nets[trunk_node(design, tap, trunk_nets)] for tap in taps}

    magnification = options.magnification
    middle = die.center()
    west = db.Box(die.left - 3 * micron, middle.y - 10 * micron, die.left + 33 * micron, middle.y + 10 * micron)
    centre = db.Box(middle.x - 16 * micron, middle.y - 12 * micron, middle.x + 14 * micron, middle.y + 22 * micron)
    gap = 30 * micron
    inset_height = max(west.height(), centre.height()) * magnification
    area = db.Box(die.left - 22 * micron, die.bottom - 80 * micron - inset_height, die.right + 6 * micron,
                  die.top + 8 * micron)
    canvas = Canvas(area, options.width, design["units"])
    pixel = canvas.pixel

    canvas.style("die", 0xffffff, 0xa8a8a8)
    canvas.style("shard", 0xf5f8fb, 0xb8c4d2)
    for style, colour, width in CLOCK_WIRES:
        canvas.style(style, colour, colour, width)
    canvas.style("leader", 0x404040)
    for style, colour in [("mark_command", 0xe69138), ("mark_delete", 0xc62828), ("mark_tap", 0x004d40),
                          ("mark_trunk", 0x0d3c8c), ("mark_pin", 0x000000)]:
        canvas.style(style, colour)
    canvas.style("window", 0xffffff, 0x202020, 1, 1)
    canvas.style("halo", 0xffffff)
    canvas.style("faint", 0x9aa6b4)
    canvas.style("text", 0x101010)
    canvas.style("caption", 0x505050)

    canvas.box("die", die)
    shards = [(instance, placement(component, lef)[1]) for instance, component in components.items()
              if lef.get(component[0], {}).get("class") == "BLOCK"]
    for _, outline in shards:
        canvas.box("shard", outline)

    # Wires by the part of the tree that they belong to
    for net, wires in design["wires"].items():
        if net not in owner:
            continue
        tap = owner[net]
        if tap is None:
            style = "wire_trunk"
        elif net.startswith("clk_tap_"):
            style = "wire_tap"
        elif tap in command_tap:
            style = "wire_command"
        elif tap in delete_tap:
            style = "wire_delete"
        else:
            style = "wire_tree"
        for _, start, end in wires:
            canvas.line(style, [start, end])

    # Enlarged windows; markers and labels are drawn into each view at their own size
    span = (west.width() + centre.width()) * magnification + gap
    origin = db.Point(die.center().x - span // 2, die.bottom - 48 * micron - inset_height)
    views = [(None, db.ICplxTrans(), None)]
    wire_styles = [style for style, _, _ in CLOCK_WIRES] + ["die", "shard"]
    for window, title in [(west, f"west end: the {options.clock} pin and the command port tap"),
                          (centre, "spine centre: the delete port tap")]:
        lift = db.Vector(0, inset_height - window.height() * magnification)
        trans = canvas.inset(window, origin + lift, magnification,
                             skip=[name for name in canvas.shapes if name not in wire_styles])
        views.append((window, trans, title))
        origin = origin + db.Vector(window.width() * magnification + gap, 0)

    clock_pin = design["pins"].get(options.clock)
    if not clock_pin:
        raise Fail(f"no {options.clock} pin")
    clock_at = clock_pin[0][1].center()
    port_registers = [("mark_command", name) for name, _ in sinks.get(command_tap[0], [])] + \
                     [("mark_delete", name) for name, _ in sinks.get(delete_tap[0], [])]
    for window, trans, title in views:
        def seen(point):
            return window is None or window.contains(point)

        for style, name in port_registers:
            if seen(centre_of(name)):
                canvas.marker(style, trans * centre_of(name), 3)
        for name in components:
            if DELAY.match(name) and seen(centre_of(name)):
                canvas.marker("mark_tap", trans * centre_of(name), 3)
        for tap in taps:
            if seen(centre_of(tap)):
                canvas.marker("mark_tap", trans * centre_of(tap), 6)
        for _, name in trunk:
            if seen(centre_of(name)):
                canvas.marker("mark_trunk", trans * centre_of(name), 8)
        for instance, pin in shard_pins:
            if seen(pin_centre(instance, pin)):
                canvas.marker("mark_pin", trans * pin_centre(instance, pin), 6)
        if seen(clock_at):
            canvas.marker("mark_pin", trans * clock_at, 6)
        if window is None:
            continue
        frame = trans * window
        canvas.box("window", window)
        canvas.box("window", frame)
        canvas.text("text", f"{title} (x{magnification:g})", frame.left, frame.top + 4 * pixel, 0)

        # Tap numbers above and below the trunk by turns, spread apart
        inside = sorted(((trans * centre_of(tap), tap) for tap in taps if seen(centre_of(tap))),
                        key=lambda item: (item[0].x, item[0].y))
        nodes = [trans * centre_of(name) for _, name in trunk if seen(centre_of(name))]
        trunk_y = nodes[0].y if nodes else frame.center().y
        for side in (0, 1):
            chosen = inside[side::2]
            spread_x = spread([point.x for point, _ in chosen], 22 * pixel)
            for (point, tap), x in zip(chosen, spread_x):
                sign = 1 if side == 0 else -1
                knee = db.Point(point.x, trunk_y + sign * 20 * pixel)
                end = db.Point(x, trunk_y + sign * 30 * pixel)
                canvas.line("leader", [point, knee, end])
                canvas.text("text", TAP.match(tap).group(2), end.x, end.y + sign * 2 * pixel, 0, "centre",
                            "bottom" if side == 0 else "top", halo=True)
        for point in nodes:
            name = [name for _, name in trunk if trans * centre_of(name) == point][0]
            canvas.line("leader", [point, db.Point(point.x, point.y - 62 * pixel)])
            canvas.text("text", name, point.x + 4 * pixel, point.y - 62 * pixel, 0, valign="centre", halo=True)
        if seen(clock_at):
            point = trans * clock_at
            canvas.text("text", f"{options.clock} pin", point.x - 6 * pixel, point.y, 0, "right", "centre",
                        halo=True)
        registers = [(style, name) for style, name in port_registers if seen(centre_of(name))]
        for style in ("mark_command", "mark_delete"):
            points = [trans * centre_of(name) for kind, name in registers if kind == style]
            if points:
                label = "command port registers" if style == "mark_command" else "delete port registers"
                top = max(point.y for point in points)
                left = min(point.x for point in points)
                canvas.text("text", f"{label} ({len(points)})", left, top + 10 * pixel, 0, halo=True)

    # Trunk nodes with their taps, north and south of the spine by turns
    spine_y = centre_of(trunk[0][1]).y
    for index, (_, name) in enumerate(trunk):
        point = centre_of(name)
        lines = [name] + [tap[len("clk_tap_"):] for tap in taps if node_of[tap] == name]
        width = max(max(box.right for box in canvas.glyphs(line, 0)) for line in lines) * pixel
        north = index % 2 == 0
        x = point.x + 4 * pixel
        align = "left"
        if x + width > die.right - 2 * pixel:
            x, align = point.x - 4 * pixel, "right"
        step = 13 * pixel
        for number, line in enumerate(lines):
            y = die.top - 3 * pixel - number * step if north else die.bottom + 3 * pixel + number * step
            canvas.text("text", line, x, y, 0, align, "top" if north else "bottom")
        end = die.top - 4 * pixel - len(lines) * step if north else die.bottom + 4 * pixel + len(lines) * step
        canvas.line("leader", [db.Point(point.x, spine_y), db.Point(point.x, end)])
    for instance, pin in shard_pins:
        point = pin_centre(instance, pin)
        north = point.y > spine_y
        canvas.text("text", f"{instance} {pin}", point.x + 5 * pixel, point.y + (4 if north else -4) * pixel, 0,
                    "left", "bottom" if north else "top")
    for instance, outline in shards:
        north = outline.center().y > spine_y
        y = outline.top - 3 * pixel if north else outline.bottom + 3 * pixel
        canvas.text("faint", instance, outline.right - 4 * pixel, y, 0, "right", "top" if north else "bottom")
    canvas.text("text", options.clock, clock_at.x - 5 * pixel, clock_at.y, 0, "right", "centre")

    entries = [("wire_trunk", "trunk wires"), ("mark_trunk", "trunk buffer"),
               ("wire_tap", "tap and delay chain"), ("mark_tap", "tap, delay buffer"),
               ("wire_tree", "trees under the other taps"),
               ("wire_command", "command port tree"), ("mark_command", "command port register"),
               ("wire_delete", "delete port tree"), ("mark_delete", "delete port register"),
               ("mark_pin", f"{options.clock} pins")]
    legend(canvas, entries, die.left, die.right, die.bottom - 22 * pixel)
    bottom = min((trans * window).bottom for window, trans, _ in views[1:])
    frame = canvas.text("caption", caption_of(design, options.stage), die.left, bottom - 10 * pixel, 0, valign="top")
    canvas.text("caption", "taps named without their clk_tap_ prefix and numbered by their last field in the "
                f"enlarged views, only the {options.clock} tree drawn, power grid left out, {DRAWN_BY}", die.left,
                frame.bottom - 3 * pixel, 0, valign="top")
    canvas.save(options.image)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture", choices=["shard", "top", "clock"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--stage", default="final", help="stage named in the caption")
    parser.add_argument("--macros", type=int, default=10, help="SRAM macros expected in the shard")
    parser.add_argument("--shards", type=int, default=8, help="shards expected in the top")
    parser.add_argument("--magnification", type=float, default=4, help="scale of the enlarged windows")
    parser.add_argument("--clock", default="clk", help="clock port whose tree is drawn")
    options = parser.parse_args()
    try:
        {"shard": shard_picture, "top": top_picture, "clock": clock_picture}[options.picture](options)
    except Fail as error:
        sys.exit(f"layout_picture: FAIL {error}")


if __name__ == "__main__":
    main()
