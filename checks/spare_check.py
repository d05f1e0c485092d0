#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spare cell groups of a DEF and their reach
# ============================================================================
import argparse
import collections
import re
import sys

import numpy

SPARE_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_([A-Za-z0-9]+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NOT_COUNTED = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "CORE ENDCAP"}


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.inputs = []
        self.outputs = []
        self.clocks = []


def fail_to_run(message):
    print(f"FAIL  spare_check           cannot run: {message}")
    print("spare check: cannot run")
    sys.exit(2)


# ----------------------------------------------------------------------------
# LEF views
# ----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                elif words[0] == "SITE" and master is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    if master is not None and pin is None:
                        master.width, master.height = float(words[1]), float(words[3])
                    elif site is not None:
                        sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and master is not None and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN" and master is not None:
                    pin = [words[1], "", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin is not None:
                    pin[1] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin[2] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin[0]:
                        name, direction, use = pin
                        if use not in ("POWER", "GROUND"):
                            if direction == "INPUT":
                                master.inputs.append(name)
                            elif direction == "OUTPUT":
                                master.outputs.append(name)
                            if use == "CLOCK":
                                master.clocks.append(name)
                        pin = None
                    elif master is not None and words[1] == master.name:
                        master = None
                    elif site is not None and words[1] == site:
                        site = None
    return masters, sites


# ----------------------------------------------------------------------------
# DEF: rows, components and the nets of spare cells
# ----------------------------------------------------------------------------
def statements(handle):
    """Yields each statement of a section, up to its closing semicolon."""
    current = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []


def net_connections(handle):
    """Yields the connections of each net, skipping its wiring."""
    header = []
    in_wiring = False
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            return
        if not in_wiring:
            words = stripped.split()
            if "+" in words:
                header.append(" ".join(words[:words.index("+")]))
                in_wiring = True
            else:
                header.append(stripped.rstrip(";"))
        if stripped.endswith(";"):
            text = " ".join(header)
            yield text.split()[1], CONNECTION.findall(text)
            header = []
            in_wiring = False


def read_def(path):
    units = None
    rows = []
    components = {}
    nets = []
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append((words[1], words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == "COMPONENTS":
                for statement in statements(handle):
                    parts = statement.split()
                    status = None
                    for keyword in ("PLACED", "FIXED", "COVER"):
                        if keyword in parts:
                            at = parts.index(keyword)
                            status = (keyword, float(parts[at + 2]), float(parts[at + 3]))
                    components[parts[1]] = (parts[2], status)
                sections.add("COMPONENTS")
            elif words[0] == "NETS":
                nets = list(net_connections(handle))
                sections.add("NETS")
    if units is None or not rows or sections != {"COMPONENTS", "NETS"}:
        fail_to_run(f"{path} lacks units, rows, components or nets")
    return units, rows, components, nets


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
parser.add_argument("--distance", type=float, required=True, help="Manhattan reach in um")
options = parser.parse_args()

try:
    masters, sites = read_lefs(options.lef)
    units, rows, components, nets = read_def(options.def_file)
except (OSError, ValueError, IndexError) as error:
    fail_to_run(str(error))

failures = 0


def judge(name, ok, text):
    global failures
    print(f"{'pass' if ok else 'FAIL':5} {name:20} {text}")
    if not ok:
        failures += 1


unknown = sorted({master for master, _ in components.values() if master not in masters})
if unknown:
    fail_to_run(f"masters without a LEF view: {' '.join(unknown[:5])}")

# Groups and their mix
groups = collections.defaultdict(dict)
for name, (master, status) in components.items():
    match = SPARE_NAME.match(name)
    if match:
        groups[match.group(1)][match.group(2)] = (name, masters[master], status)
counted = sum(1 for master, _ in components.values()
              if masters[master].kind.startswith("CORE") and masters[master].kind not in NOT_COUNTED)
spares = sum(len(cells) for cells in groups.values())
judge("spare_count", len(groups) > 0,
      f"{len(groups)} groups, {spares} spare cells, {100.0 * spares / max(counted, 1):.2f}% of {counted} "
      "standard cells (fill and tap cells not counted)")
if not groups:
    print(f"spare check: {failures + 1} failed")
    sys.exit(1)

mixes = collections.Counter(tuple(sorted((role, cell[1].name) for role, cell in cells.items()))
                            for cells in groups.values())
mix, _ = mixes.most_common(1)[0]
odd = sorted(group for group, cells in groups.items()
             if tuple(sorted((role, cell[1].name) for role, cell in cells.items())) != mix)
ties = {group: [cell for cell in cells.values() if cell[1].kind in ("CORE TIELOW", "CORE TIEHIGH")]
        for group, cells in groups.items()}
flops = {group: [cell for cell in cells.values() if cell[1].clocks] for group, cells in groups.items()}
lacking = sorted(group for group in groups if len(ties[group]) != 1 or not flops[group])
judge("spare_mix", not odd and not lacking,
      f"{' '.join(f'{role}:{cell}' for role, cell in mix)}; {len(odd)} groups differ {odd[:4]}, "
      f"{len(lacking)} without one tie cell and a flop {lacking[:4]}")

scan = sorted(cell[0] for cells in flops.values() for cell in cells
              if cell[1].name.startswith("SDF") or {"SE", "SI"} & set(cell[1].inputs))
judge("spare_flops", not scan,
      f"{sum(len(cells) for cells in flops.values())} spare flops, {len(scan)} scan flops {scan[:4]}")

unplaced = sorted(cell[0] for cells in groups.values() for cell in cells.values() if cell[2] is None)
judge("spare_placed", not unplaced, f"{len(unplaced)} spare cells unplaced {unplaced[:4]}")

# Inputs tied by the group's own tie cell, outputs open
pins_on = {}
net_pins = {}
for net, connections in nets:
    net_pins[net] = connections
    for instance, pin in connections:
        pins_on[(instance, pin)] = net
group_of = {cell[0]: group for group, cells in groups.items() for cell in cells.values()}
untied = []
loaded = []
for group, cells in groups.items():
    tie_nets = {pins_on.get((tie[0], pin)) for tie in ties[group] for pin in tie[1].outputs} - {None}
    for net in tie_nets:
        strangers = [f"{instance}/{pin}" for instance, pin in net_pins[net] if group_of.get(instance) != group]
        loaded.extend(strangers)
    for name, master, _ in cells.values():
        if master.kind in ("CORE TIELOW", "CORE TIEHIGH"):
            continue
        untied.extend(f"{name}/{pin}" for pin in master.inputs if pins_on.get((name, pin)) not in tie_nets)
        for pin in master.outputs:
            net = pins_on.get((name, pin))
            if net is not None and len(net_pins[net]) > 1:
                loaded.append(f"{name}/{pin}")
judge("spare_inputs", not untied, f"{len(untied)} spare inputs not on their group's tie net {untied[:4]}")
judge("spare_outputs", not loaded, f"{len(loaded)} spare outputs or tie nets with loads beyond the group {loaded[:4]}")

# ----------------------------------------------------------------------------
# Reach of every site
# ----------------------------------------------------------------------------
# A group reaches a site by its farthest cell, so that the whole mix lies
# within the distance. With cells at (cx, cy), that reach along a row at y is
# max(x + A, B - x), where A and B are the maxima of |y - cy| - cx and
# |y - cy| + cx over the group's cells.
names = sorted(groups)
centres = []
starts = []
for group in names:
    placed = [(status[1] / units + master.width / 2, status[2] / units + master.height / 2)
              for name, master, status in groups[group].values() if status is not None]
    if placed:
        starts.append(len(centres))
        centres.extend(placed)
centres = numpy.array(centres)
starts = numpy.array(starts)

by_height = collections.defaultdict(list)
for name, site, x, y, count, step in rows:
    if site not in sites:
        fail_to_run(f"site {site} of row {name} has no LEF view")
    site_width, site_height = sites[site]
    centre_y = y / units + site_height / 2
    by_height[centre_y].append(x / units + step / units * (numpy.arange(count) + 0.5))

worst = (0.0, 0.0, 0.0)
uncovered = []
total = 0
for centre_y, pieces in by_height.items():
    xs = numpy.concatenate(pieces)
    total += len(xs)
    lift = numpy.abs(centre_y - centres[:, 1])
    low = numpy.maximum.reduceat(lift - centres[:, 0], starts)
    high = numpy.maximum.reduceat(lift + centres[:, 0], starts)
    reach = numpy.maximum(xs[:, None] + low[None, :], high[None, :] - xs[:, None]).min(axis=1)
    far = numpy.argmax(reach)
    if reach[far] > worst[0]:
        worst = (float(reach[far]), float(xs[far]), centre_y)
    outside = xs[reach > options.distance]
    if len(outside):
        uncovered.append((outside.min(), outside.max(), centre_y, len(outside)))

if uncovered:
    count = sum(piece[3] for piece in uncovered)
    area = (min(piece[0] for piece in uncovered), max(piece[1] for piece in uncovered),
            min(piece[2] for piece in uncovered), max(piece[2] for piece in uncovered))
    judge("spare_coverage", False,
          f"{count} of {total} sites beyond {options.distance:g} um, uncovered area x {area[0]:.2f} to {area[1]:.2f} um, "
          f"y {area[2]:.2f} to {area[3]:.2f} um, worst {worst[0]:.2f} um at ({worst[1]:.2f}, {worst[2]:.2f})")
else:
    judge("spare_coverage", True,
          f"{total} sites within {options.distance:g} um of a whole group, worst {worst[0]:.2f} um at "
          f"({worst[1]:.2f}, {worst[2]:.2f})")

print(f"spare check: {failures} failed")
sys.exit(1 if failures else 0)
