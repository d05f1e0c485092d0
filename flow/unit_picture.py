#!/usr/bin/env python3
# ============================================================================
# unit_picture.py : layout picture with the units in colour
# ============================================================================
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
# A register's unit is the first part of its name. Groups are matched in order.
GROUPS = [
    ("merge path",            0x4e79a7, ["u_merge_path"]),
    ("MSHR",                  0xf28e2b, ["u_mshr"]),
    ("read path",             0x59a14f, ["u_read_path"]),
    ("bank queues",           0xe15759, ["u_bank_queue"]),
    ("scheduler",             0xb07aa1, ["u_scheduler"]),
    ("NoC ingress, request",  0xd4a82a, ["u_noc_ingress", "u_req_fifo", "u_req_decode"]),
    ("response, NoC egress",  0x3fa7a0, ["u_rsp_fifo", "u_noc_egress"]),
    ("slot FIFOs",            0xff7fbf, ["u_wslot_fifo", "u_rslot_fifo"]),
    ("clock mux, resets",     0x8c564b, ["u_clock_mux", "u_noc_clock_mux", "u_reset_*", "u_*_reset_sync"]),
    ("other units",           0x17becf, ["u_*"]),
]
CLOCK_TREE    = ("clock tree",         0xa8a8a8)
MACRO_TIES    = ("SRAM tie cells",     0x6b6b6b)
UNLABELED     = ("no unit",            0x000000)
MACRO_FILL    = 0xf2f2f2
OUTLINE       = 0x202020
TEXT          = 0x000000
NOTCH_FILL    = 0xe8e8e8
PIN_COLOR     = 0xc00000

PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_CELL    = re.compile(r"^(clkbuf|clkmacro|clkload|scan_delay)")
MACRO_TIE     = re.compile(r"^g_\w+\\\[\d+\\\]\.u_ram\.u_macro_\d+$")
UNIT_NAME     = re.compile(r"^(u_[A-Za-z0-9_]+?)(\.|\\\[|\$|$)")

# Label propagation starts without clock, scan and wide nets, because those
# tie every unit together and would let the biggest unit swallow the rest.
SKIPPED_PINS  = {"CLK", "GCLK", "SE", "SI"}
MAX_NET_PINS  = 24
MAX_ROUNDS    = 60


def fail(message):
    print(f"unit_picture: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        master = None
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
            elif master and words[:2] == ["END", master]:
                master = None
        handle.close()
    return sizes, blocks


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
class Design:
    def __init__(self):
        self.units_per_micron = 1000
        self.die = []
        self.components = {}
        self.pins = {}
        self.nets = []


PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
POINT     = re.compile(r"\( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    design = Design()
    declared = {}
    section = None
    net = None
    connecting = False
    pin = None
    supplies = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")

    for line in handle:
        words = line.split()
        if not words:
            continue
        head = words[0]

        # Section boundaries
        if head in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
            section = head
            declared[head] = int(words[1])
            continue
        if head == "END" and len(words) >= 2 and words[1] in ("COMPONENTS", "PINS", "NETS"):
            section = None
            net = None
            continue

        if section is None:
            if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design.units_per_micron = int(words[3])
            elif head == "DIEAREA":
                design.die = [(int(x), int(y)) for x, y in POINT.findall(line)]
            continue

        # Components
        if section == "COMPONENTS":
            if head == "-":
                placement = PLACEMENT.search(line)
                if not placement:
                    fail(f"component without a placement in {path}: {line.strip()}")
                design.components[words[1]] = (words[2], int(placement.group(2)),
                                               int(placement.group(3)), placement.group(4))
            continue

        # Pins
        if section == "PINS":
            if head == "-":
                pin = words[1]
                design.pins[pin] = None
                supplies.discard(pin)
            if re.search(r"\+ (SPECIAL|USE (POWER|GROUND))", line):
                supplies.add(pin)
            placement = PLACEMENT.search(line)
            if pin and placement:
                design.pins[pin] = (int(placement.group(2)), int(placement.group(3)))
            continue

        # Net connections, which can wrap onto further lines
        if head == "-":
            net = {"cells": [], "scan": [], "ports": 0, "clock": False}
            design.nets.append(net)
            connecting = True
            line = line.split(None, 2)[2] if len(words) > 2 else ""
        elif head != "(":
            connecting = False
        if net is not None and "USE CLOCK" in line:
            net["clock"] = True
        if not connecting:
            continue
        ends = re.search(r"[+;]", line)
        if ends:
            connecting = False
            line = line[:ends.start()]
        for instance, pin_name in CONNECTION.findall(line):
            if instance == "PIN":
                net["ports"] += 1
            else:
                net["scan" if pin_name in SKIPPED_PINS else "cells"].append(instance)
    handle.close()

    counted = {"COMPONENTS": len(design.components), "PINS": len(design.pins), "NETS": len(design.nets)}
    for name, count in declared.items():
        if counted[name] != count:
            fail(f"{path} declares {count} {name.lower()} but {counted[name]} were read")
    if len(design.die) == 2:
        (x0, y0), (x1, y1) = design.die
        design.die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(design.die) < 4:
        fail(f"no DIEAREA in {path}")
    if not design.components:
        fail(f"no components in {path}")
    for name in supplies:
        del design.pins[name]
    return design


# ----------------------------------------------------------------------------
# Units by connectivity
# ----------------------------------------------------------------------------
def group_of(unit):
    for index, (_, _, patterns) in enumerate(GROUPS):
        if any(fnmatch.fnmatchcase(unit, pattern) for pattern in patterns):
            return index
    return len(GROUPS) - 1


def label_cells(design, block_masters):
    labels = {}
    logic = []
    kind = {}
    for name, (master, _, _, _) in design.components.items():
        if master in block_masters:
            kind[name] = "macro"
        elif PHYSICAL_ONLY.match(master):
            kind[name] = "physical"
        elif CLOCK_CELL.match(name):
            kind[name] = "clock"
        elif MACRO_TIE.match(name):
            kind[name] = "tie"
        else:
            kind[name] = "logic"
            logic.append(name)
            unit = UNIT_NAME.match(name)
            if unit:
                labels[name] = group_of(unit.group(1))
    seeds = len(labels)
    if seeds == 0:
        fail("no cell carries a unit name, so the cells cannot be labelled")

    # Cell to net lists, narrow signal nets first
    narrow = defaultdict(list)
    late = defaultdict(list)
    for net in design.nets:
        if net["clock"]:
            continue
        for table, cells in ((narrow, net["cells"]), (late, net["cells"] + net["scan"])):
            cells = [cell for cell in cells if kind.get(cell) == "logic"]
            if len(cells) < 2 or (table is narrow and len(cells) + net["ports"] > MAX_NET_PINS):
                continue
            weight = 1.0 / (len(cells) - 1)
            for cell in cells:
                table[cell].append((cells, weight))

    # Label propagation from the named registers outward. Wide and scan nets
    # only label what the narrow ones leave, such as select line drivers and
    # hold buffers in the scan path.
    unlabeled = [cell for cell in logic if cell not in labels]
    rounds = 0
    for tables in ((narrow,), (late,)):
        while unlabeled and rounds < MAX_ROUNDS:
            rounds += 1
            found = {}
            for cell in unlabeled:
                votes = Counter()
                for table in tables:
                    for cells, weight in table[cell]:
                        for other in cells:
                            if other != cell and other in labels:
                                votes[labels[other]] += weight
                if votes:
                    found[cell] = min(votes, key=lambda group: (-votes[group], group))
            if not found:
                break
            labels.update(found)
            unlabeled = [cell for cell in unlabeled if cell not in labels]
    return labels, kind, seeds, rounds, len(logic), unlabeled


# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
def die_edges(die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    edges = []
    for index, start in enumerate(die):
        end = die[(index + 1) % len(die)]
        if start[1] == end[1]:
            side = "north" if start[1] == max(ys) else "south" if start[1] == min(ys) else "notch"
        else:
            side = "west" if start[0] == min(xs) else "east" if start[0] == max(xs) else "notch"
        edges.append((side, start, end))
    return edges


def side_of(point, edges, tolerance):
    x, y = point
    for side, (x0, y0), (x1, y1) in edges:
        if y0 == y1 and abs(y - y0) <= tolerance and min(x0, x1) <= x <= max(x0, x1):
            return side, (x0, y0), (x1, y1)
        if x0 == x1 and abs(x - x0) <= tolerance and min(y0, y1) <= y <= max(y0, y1):
            return side, (x0, y0), (x1, y1)
    return None, None, None


def port_families(names):
    prefixes = Counter(name.split("_")[0] for name in names)
    families = {}
    for name in names:
        prefix = name.split("_")[0]
        families[name] = f"{prefix}_*" if prefixes[prefix] > 2 else name
    return families


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("units")
        self.styles = []

    def layer(self, fill, frame=None, width=0):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, fill, fill if frame is None else frame, width))
        return self.top.shapes(index)

    def save(self, path, width_px, box, oversampling):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.max_hier()
        for number, fill, frame, width in self.styles:
            style = lay.LayerProperties()
            style.source = f"{number}/0@1"
            style.fill_color = fill
            style.frame_color = frame
            style.width = width
            style.dither_pattern = 0
            view.insert_layer(view.end_layers(), style)
        height_px = int(round(width_px * box.height() / box.width()))
        view.save_image_with_options(path, width_px, height_px, 0, oversampling, 0, box, False)


def text(shapes, string, x, y, size, rotation=0, halign=1, valign=1, font=2):
    label = db.DText(string, db.DTrans(rotation, False, x, y), size, font)
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def ring(polygon, width):
    shape = db.Region(polygon.to_itype(0.001))
    return shape - shape.sized(-int(width * 1000))


def draw(design, sizes, macros, labels, kind, pins, options):
    scale = 1.0 / design.units_per_micron
    picture = Picture()
    die = db.DPolygon([db.DPoint(x * scale, y * scale) for x, y in design.die])
    die_box = die.bbox()
    size = options.text

    # Notch
    notch = db.Region(die_box.to_itype(0.001)) - db.Region(die.to_itype(0.001))
    picture.layer(NOTCH_FILL).insert(notch)

    # Cells by unit
    cell_layers = [picture.layer(color) for _, color, _ in GROUPS]
    clock_layer = picture.layer(CLOCK_TREE[1])
    tie_layer = picture.layer(MACRO_TIES[1])
    none_layer = picture.layer(UNLABELED[1])
    counts = Counter()
    for name, (master, x, y, orient) in design.components.items():
        role = kind[name]
        if role in ("physical", "macro"):
            continue
        if master not in sizes:
            fail(f"no LEF size for master {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width

        # Cells are widened a little, so that a unit reads as an area and not
        # as a grain of single cells and filler gaps.
        box = db.DBox(x * scale, y * scale, x * scale + width, y * scale + height).enlarged(options.bloat, 0)
        if role == "clock":
            shapes, key = clock_layer, "clock"
        elif role == "tie":
            shapes, key = tie_layer, "tie"
        elif name in labels:
            shapes, key = cell_layers[labels[name]], labels[name]
        else:
            shapes, key = none_layer, "none"
        shapes.insert(box)
        counts[key] += 1

    # Macros with their names
    macro_layer = picture.layer(MACRO_FILL, OUTLINE, 1)
    label_layer = picture.layer(TEXT)
    for name, (master, x, y, orient) in sorted(design.components.items()):
        if kind[name] != "macro":
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x * scale, y * scale, x * scale + width, y * scale + height)
        macro_layer.insert(box)
        short = re.sub(r"^g_", "", name.replace("\\", "").replace(".u_ram.u_macro", ""))
        rotation = 1 if box.height() > box.width() else 0
        text(label_layer, short, box.center().x, box.center().y, size, rotation)

    # Outline
    picture.layer(OUTLINE).insert(ring(die, 0.5))
    if not notch.is_empty():
        center = notch.bbox().to_dtype(0.001).center()
        text(label_layer, "PHY notch", center.x, center.y, size * 1.5)

    # Pin marks and the port families of each side
    pin_marks = db.Region()
    families = defaultdict(Counter)
    family_of = port_families(list(pins))
    tick = options.pin_tick
    for name, (side, point, start, end) in pins.items():
        x, y = point[0] * scale, point[1] * scale
        if start[1] == end[1]:
            outward = -1 if die.inside(db.DPoint(x, y + 0.5)) else 1
            mark = db.DBox(x - 0.15, y, x + 0.15, y + outward * tick)
        else:
            outward = -1 if die.inside(db.DPoint(x + 0.5, y)) else 1
            mark = db.DBox(x, y - 0.15, x + outward * tick, y + 0.15)
        pin_marks.insert(mark.to_itype(0.001))
        families[side][family_of[name]] += 1
    picture.layer(PIN_COLOR).insert(pin_marks.merged())

    offset = tick + 0.5 * size + 1.5
    for side, counter in families.items():
        names = ", ".join(f"{family} ({count})" if count > 1 else family
                          for family, count in sorted(counter.items(), key=lambda item: (-item[1], item[0])))
        if side == "north":
            text(label_layer, f"north pins: {names}", die_box.center().x, die_box.top + offset, size)
        elif side == "south":
            text(label_layer, f"south pins: {names}", die_box.center().x, die_box.bottom - offset, size)
        elif side == "west":
            text(label_layer, f"west pins: {names}", die_box.left - offset, die_box.center().y, size, 1)
        elif side == "east":
            text(label_layer, f"east pins: {names}", die_box.right + offset, die_box.center().y, size, 3)
        else:
            center = notch.bbox().to_dtype(0.001).center()
            text(label_layer, f"notch pins: {names}", center.x, center.y - 2 * size, size)

    # Caption
    caption_y = die_box.top + offset + 2.0 * size
    text(label_layer, options.caption, die_box.left, caption_y, size, 0, 0)

    # Legend
    entries = [(GROUPS[index][0], GROUPS[index][1], counts[index])
               for index in range(len(GROUPS)) if counts[index]]
    entries.append((CLOCK_TREE[0], CLOCK_TREE[1], counts["clock"]))
    if counts["tie"]:
        entries.append((MACRO_TIES[0], MACRO_TIES[1], counts["tie"]))
    if counts["none"]:
        entries.append((UNLABELED[0], UNLABELED[1], counts["none"]))
    entries.append(("SRAM macros", MACRO_FILL, len(macros)))
    columns = 3
    column_width = die_box.width() / columns
    size = options.legend_text
    row_height = size * 1.9
    legend_top = die_box.bottom - offset - 2.2 * size
    for index, (title, color, count) in enumerate(entries):
        x = die_box.left + (index % columns) * column_width
        y = legend_top - (index // columns) * row_height
        swatch = picture.layer(color, OUTLINE if color == MACRO_FILL else color, 1)
        swatch.insert(db.DBox(x, y - size * 0.6, x + size * 1.8, y + size * 0.6))
        text(label_layer, f"{title} ({count})", x + size * 2.4, y, size, 0, 0)
    bottom = legend_top - ((len(entries) + columns - 1) // columns - 0.4) * row_height

    frame = db.DBox(die_box.left - offset - options.text, bottom, die_box.right + size, caption_y + options.text)
    picture.save(options.png, options.width, frame, options.oversampling)
    return counts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--macros", type=int, required=True, help="number of SRAM macros expected")
parser.add_argument("--caption", default="")
parser.add_argument("--width", type=int, default=1100)
parser.add_argument("--max-unlabeled", type=float, default=1.0, help="percent of logic cells")
parser.add_argument("--text", type=float, default=3.6, help="text height, um")
parser.add_argument("--legend-text", type=float, default=3.2, help="legend text height, um")
parser.add_argument("--pin-tick", type=float, default=2.0, help="pin mark length, um")
parser.add_argument("--bloat", type=float, default=0.45, help="cell widening, um")
parser.add_argument("--oversampling", type=int, default=2)
options = parser.parse_args()

if not os.path.isfile(options.def_file):
    fail(f"cannot find DEF {options.def_file}")
sizes, blocks = read_lef_sizes(options.lef)
design = read_def(options.def_file)

# Macros
macros = {name for name, (master, _, _, _) in design.components.items() if master in blocks}
if len(macros) != options.macros:
    fail(f"found {len(macros)} SRAM macros in {options.def_file}, expected {options.macros}")

# Units
labels, kind, seeds, rounds, logic, unlabeled = label_cells(design, blocks)
if logic == 0:
    fail(f"no logic cells in {options.def_file}")
share = 100.0 * len(unlabeled) / logic
if share > options.max_unlabeled:
    fail(f"{len(unlabeled)} of {logic} logic cells ({share:.1f}%) got no unit, "
         f"more than {options.max_unlabeled}%, for example {', '.join(sorted(unlabeled)[:3])}")

# Pins
edges = die_edges(design.die)
pins = {}
for name, point in design.pins.items():
    if point is None:
        fail(f"pin {name} has no placement")
    side, start, end = side_of(point, edges, design.units_per_micron)
    if side is None:
        fail(f"pin {name} is not on the die edge")
    pins[name] = (side, point, start, end)

counts = draw(design, sizes, macros, labels, kind, pins, options)

# Summary
print(f"unit_picture: {logic} logic cells, {seeds} named, {len(labels) - seeds} labelled in {rounds} rounds, "
      f"{len(unlabeled)} without a unit")
for index, (title, _, _) in enumerate(GROUPS):
    if counts[index]:
        print(f"  {title:<24} {counts[index]:>7}")
print(f"  {CLOCK_TREE[0]:<24} {counts['clock']:>7}")
print(f"  {MACRO_TIES[0]:<24} {counts['tie']:>7}")
print(f"  {'SRAM macros':<24} {len(macros):>7}")
print(f"unit_picture: wrote {options.png}")
