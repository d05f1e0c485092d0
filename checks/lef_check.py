#!/usr/bin/env python3
# ============================================================================
# lef_check.py : outline, obstructions and pins of the hand-off LEF
# ============================================================================
import argparse
import fnmatch
import re
import sys

EPSILON = 0.0005


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(str(error))


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
# A shape is a list of (x, y) corners; a RECT becomes its four corners.
def rectangle(x0, y0, x1, y1):
    x0, x1 = sorted((x0, x1))
    y0, y1 = sorted((y0, y1))
    return [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]


def bounds(shape):
    xs = [x for x, _ in shape]
    ys = [y for _, y in shape]
    return min(xs), min(ys), max(xs), max(ys)


def inside(shape, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(shape, shape[1:] + shape[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def cells(shapes):
    """Grid cells between all corner coordinates, as (centre x, centre y, area)."""
    xs = sorted({x for shape in shapes for x, _ in shape})
    ys = sorted({y for shape in shapes for _, y in shape})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            yield (left + right) / 2, (bottom + top) / 2, (right - left) * (top - bottom)


def area(shape):
    return sum(a for x, y, a in cells([shape]) if inside(shape, x, y))


def coverage(shapes, region):
    """Area of the region that the shapes cover, and area of the shapes outside it."""
    covered = outside = 0.0
    for x, y, a in cells(shapes + [region]):
        if any(inside(shape, x, y) for shape in shapes):
            if inside(region, x, y):
                covered += a
            else:
                outside += a
    return covered, outside


def overlaps(shape, region):
    return coverage([shape], region)[0] > EPSILON ** 2


# ----------------------------------------------------------------------------
# DEF die area and LEF macro
# ----------------------------------------------------------------------------
def die_area(path):
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            if re.match(r"\s*DIEAREA\b", line):
                if units is None:
                    raise Unreadable(f"{path}: DIEAREA before UNITS")
                points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    points = rectangle(*points[0], *points[1])
                return points
            if re.match(r"\s*(COMPONENTS|PINS|NETS)\b", line):
                break
    raise Unreadable(f"{path} has no DIEAREA")


def geometry(lines, where):
    """Shapes by layer from PORT or OBS lines."""
    shapes = {}
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif keyword in ("RECT", "POLYGON"):
            numbers = words[1:]
            if numbers[:1] == ["MASK"]:
                numbers = numbers[2:]
            try:
                values = [float(value) for value in numbers]
            except ValueError:
                raise Unreadable(f"{where}: can't read '{line.strip()}'")
            if layer is None:
                raise Unreadable(f"{where}: {keyword} before any LAYER")
            if keyword == "RECT" and len(values) == 4:
                shapes[layer].append(rectangle(*values))
            elif keyword == "POLYGON" and len(values) >= 8 and len(values) % 2 == 0:
                shapes[layer].append(list(zip(values[0::2], values[1::2])))
            else:
                raise Unreadable(f"{where}: can't read '{line.strip()}'")
        elif keyword in ("PORT", "END", "CLASS", "WIDTH", "SPACING", "DESIGNRULEWIDTH"):
            continue
        else:
            raise Unreadable(f"{where}: can't read '{line.strip()}'")
    return shapes


def lef_macro(path, top):
    text = read(path)
    macro = re.search(rf"^\s*MACRO\s+{top}\s*$(.*?)^\s*END\s+{top}\s*$", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path} has no macro {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: {top} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name, pin_body, ended = match.groups()
        if ended != name:
            raise Unreadable(f"{path}: pin {name} ends as {ended}")
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S)
        if not ports:
            raise Unreadable(f"{path}: pin {name} has no PORT")
        shapes = {}
        for port in ports:
            for layer, found in geometry(port.splitlines(), f"{path} pin {name}").items():
                shapes.setdefault(layer, []).extend(found)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = {}
    for block in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        for layer, found in geometry(block.splitlines(), f"{path} OBS").items():
            obstructions.setdefault(layer, []).extend(found)
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, which gives the die area")
parser.add_argument("--blocked", nargs="+", required=True, help="layers blocked over the whole outline")
parser.add_argument("--signal-layers", nargs="+", required=True)
parser.add_argument("--supply-layer", required=True)
parser.add_argument("--side", action="append", required=True, metavar="SIDE:PATTERN,...",
                    help="north, south, east or west, and the pin names that belong there")
options = parser.parse_args()

failures = 0
items = 0


def verdict(item, fault, detail):
    global failures, items
    items += 1
    if fault:
        failures += 1
        print(f"FAIL {item}: {fault}")
    else:
        print(f"pass {item}: {detail}")


try:
    die = die_area(options.def_file)
    (width, height), pins, obstructions = lef_macro(options.lef, options.top)
except (Unreadable, ValueError, IndexError) as error:
    print(f"FAIL lef check: {error}")
    sys.exit(2)

# Outline: an L whose missing corner is the south-east one
left, bottom, right, top = bounds(die)
fault = None
if abs(width - (right - left)) > EPSILON or abs(height - (top - bottom)) > EPSILON:
    fault = f"SIZE {width} BY {height}, the die is {right - left:g} by {top - bottom:g}"
verdict("size", fault, f"{width:g} x {height:g} um, the die's bounding box")

notch = None
inner = [(x, y) for x, y in die if left < x < right and bottom < y < top]
if len(die) != 6 or len(inner) != 1:
    fault = f"the die area has {len(die)} corners, not an L"
elif (right, bottom) in die or inside(die, right - EPSILON, bottom + EPSILON):
    fault = "the missing corner is not the south-east one"
else:
    notch = rectangle(inner[0][0], bottom, right, inner[0][1])
    fault = None
size = f"{right - inner[0][0]:g} x {inner[0][1] - bottom:g} um" if notch else ""
verdict("outline", fault, f"L-shaped, notch of {size} at the south-east")
if notch is None:
    print(f"lef check: FAIL ({failures} of {items} items), the rest needs an L-shaped die")
    sys.exit(1)
whole = area(die)

# Obstructions over the outline, on the listed layers only
for layer in options.blocked:
    shapes = obstructions.get(layer, [])
    covered, outside = coverage(shapes, die) if shapes else (0.0, 0.0)
    fault = None
    if not shapes:
        fault = "no obstruction"
    elif outside > EPSILON ** 2:
        fault = f"{outside:.3f} um2 of obstruction outside the outline, in the notch or beyond"
    elif whole - covered > EPSILON ** 2:
        fault = f"{whole - covered:.3f} um2 of the outline not blocked"
    verdict(f"obstruction {layer}", fault, f"{covered:.1f} um2, the whole L")
extra = sorted(set(obstructions) - set(options.blocked))
verdict("obstruction layers", f"obstructions on {', '.join(extra)}" if extra else None,
        f"only {' '.join(options.blocked)}")

# Notch free on every layer
intruders = []
for layer, shapes in obstructions.items():
    intruders += [f"OBS {layer}" for shape in shapes if overlaps(shape, notch)]
for name, (use, layers) in pins.items():
    for layer, shapes in layers.items():
        intruders += [f"{name} {layer}" for shape in shapes if overlaps(shape, notch)]
verdict("notch", f"{len(intruders)} shapes enter it, first {intruders[0]}" if intruders else None,
        "no pin or obstruction enters it")

# Supply pins
for use, net in (("POWER", "supply"), ("GROUND", "ground")):
    named = [name for name, (pin_use, _) in pins.items() if pin_use == use]
    fault = None
    count = 0
    if not named:
        fault = f"no {use} pin"
    for name in named:
        layers = pins[name][1]
        count += sum(len(shapes) for shapes in layers.values())
        if set(layers) != {options.supply_layer}:
            fault = f"{name} on {', '.join(sorted(layers))}, not {options.supply_layer} alone"
        elif any(coverage([shape], die)[1] > EPSILON ** 2 for shape in layers[options.supply_layer]):
            fault = f"{name} has shapes outside the outline"
    verdict(f"{net} pins", fault, f"{', '.join(named)} on {options.supply_layer}, {count} shapes")

# Signal pins on their edges and layers
sides = []
for entry in options.side:
    side, _, patterns = entry.partition(":")
    if side not in ("north", "south", "east", "west") or not patterns:
        print(f"FAIL lef check: can't read the side '{entry}'")
        sys.exit(2)
    sides.append((side, patterns.split(",")))

notch_x, notch_y = notch[0][0], notch[1][1]
edges = {
    "south": lambda x0, y0, x1, y1: abs(y0 - bottom) < EPSILON and x1 <= notch_x + EPSILON,
    "north": lambda x0, y0, x1, y1: abs(y1 - top) < EPSILON,
    "west": lambda x0, y0, x1, y1: abs(x0 - left) < EPSILON,
    "east": lambda x0, y0, x1, y1: abs(x1 - right) < EPSILON and y0 >= notch_y - EPSILON,
}
counts = {}
faults = []
for name, (use, layers) in pins.items():
    if use in ("POWER", "GROUND"):
        continue
    base = re.sub(r"\[\d+\]$", "", name)
    side = next((side for side, patterns in sides if any(fnmatch.fnmatchcase(base, p) for p in patterns)), None)
    if side is None:
        faults.append(f"{name} belongs to no side")
        continue
    if len(layers) != 1 or next(iter(layers)) not in options.signal_layers:
        faults.append(f"{name} on {', '.join(sorted(layers))}, not one of {' '.join(options.signal_layers)}")
        continue
    shapes = next(iter(layers.values()))
    if not any(edges[side](*bounds(shape)) for shape in shapes):
        faults.append(f"{name} is not on the {side} edge")
        continue
    counts[side] = counts.get(side, 0) + 1
detail = ", ".join(f"{counts.get(side, 0)} {side}" for side, _ in sides)
verdict("signal pins", f"{len(faults)} pins misplaced, first {faults[0]}" if faults else None,
        f"{detail}, on {' '.join(options.signal_layers)}")

if failures:
    print(f"lef check: FAIL ({failures} of {items} items)")
    sys.exit(1)
print(f"lef check: PASS ({items} items)")
