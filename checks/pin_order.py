#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pin order of hand-off views against the RTL
# ============================================================================
import argparse
import re
import sys

IDENTIFIER = r"[A-Za-z_][A-Za-z0-9_$]*"
LIBERTY_TOKEN = re.compile(
    r"(?P<open>(?P<group>\w+)\s*\((?P<argument>[^)]*)\)\s*\{)"
    r"|(?P<close>\})"
    r"|(?P<simple>(?P<attribute>\w+)\s*:\s*(?P<value>[^;{}]*);)"
    r"|(?P<complex>\w+\s*\([^)]*\)\s*;)"
)


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(str(error))


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise Unreadable("unbalanced parentheses")


# ----------------------------------------------------------------------------
# RTL port list
# ----------------------------------------------------------------------------
def rtl_ports(path, top):
    text = read(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = re.search(rf"\bmodule\s+{top}\b\s*(import\s+[^;]+;\s*)*", text)
    if not found:
        raise Unreadable(f"{path} has no module {top}")
    at = found.end()
    if text[at] == "#":
        at = closing(text, text.index("(", at)) + 1
    start = text.index("(", at)
    body = text[start + 1:closing(text, start)]
    ports = []
    direction = None
    for entry in body.split(","):
        entry = entry.strip()
        if not entry:
            continue
        keyword = re.match(r"(input|output|inout)\b", entry)
        if keyword:
            direction = keyword.group(1)
        name = re.search(rf"({IDENTIFIER})\s*$", entry)
        if not name or direction is None:
            raise Unreadable(f"{path}: can't read the port '{entry}'")
        ports.append((name.group(1), direction))
    if not ports:
        raise Unreadable(f"{path}: {top} has no ports")
    return ports


# ----------------------------------------------------------------------------
# Netlist: port list and bus ranges
# ----------------------------------------------------------------------------
def netlist_ports(path, top):
    text = read(path)
    header = re.search(rf"\bmodule\s+{top}\s*\(([^;]*)\)\s*;", text)
    if not header:
        raise Unreadable(f"{path} has no port list for {top}")
    order = [name.strip() for name in header.group(1).split(",") if name.strip()]
    ranges = {}
    for match in re.finditer(rf"^\s*(input|output|inout)\s*(\[(-?\d+):(-?\d+)\])?\s*({IDENTIFIER})\s*;", text, re.M):
        bits = None
        if match.group(2):
            left, right = int(match.group(3)), int(match.group(4))
            step = -1 if left >= right else 1
            bits = list(range(left, right + step, step))
        ranges[match.group(5)] = (match.group(1), bits)
    return order, ranges


def expected_pins(ports, ranges, netlist):
    pins = []
    for name, direction in ports:
        if name not in ranges:
            raise Unreadable(f"{netlist} does not declare the port {name}")
        bits = ranges[name][1]
        if bits is None:
            pins.append((name, direction))
        else:
            pins.extend((f"{name}[{bit}]", direction) for bit in bits)
    return pins


# ----------------------------------------------------------------------------
# LEF and Liberty pins in file order
# ----------------------------------------------------------------------------
def lef_pins(path, top):
    text = read(path)
    macro = re.search(rf"^\s*MACRO\s+{top}\s*$(.*?)^\s*END\s+{top}\s*$", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path} has no macro {top}")
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", macro.group(1), re.M | re.S):
        name, body, ended = match.groups()
        if ended != name:
            raise Unreadable(f"{path}: pin {name} ends as {ended}")
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        pins.append((name, direction.group(1).lower() if direction else None))
    return pins


def liberty_pins(path, top):
    text = re.sub(r"/\*.*?\*/", " ", read(path), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    pins = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        skipped = text[position:match.start()].strip()
        if skipped:
            raise Unreadable(f"{path}: can't read '{skipped[:60]}'")
        position = match.end()
        if match.group("open"):
            argument = match.group("argument").strip().strip('"')
            stack.append([match.group("group"), argument, None])
            path_names = [entry[0] for entry in stack]
            inside_cell = len(stack) >= 2 and stack[1][0] == "cell" and stack[1][1] == top
            if inside_cell and match.group("group") == "pin" and path_names[2:-1] in ([], ["bus"]):
                pins.append([argument, None])
                stack[-1][2] = pins[-1]
        elif match.group("close"):
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("simple") and stack and stack[-1][2] is not None:
            if match.group("attribute") == "direction":
                stack[-1][2][1] = match.group("value").strip().strip('"')
    if text[position:].strip() or stack:
        raise Unreadable(f"{path}: ends inside a group")
    if not pins:
        raise Unreadable(f"{path} has no pins of cell {top}")
    return [tuple(pin) for pin in pins]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(found, expected, noun="pin"):
    for index, (want, have) in enumerate(zip(expected, found)):
        if have[0] != want[0]:
            return f"{noun} {index + 1} is {have[0]} where the RTL order has {want[0]}"
        if have[1] != want[1]:
            return f"{noun} {have[0]} is {have[1]}, the RTL has {want[1]}"
    if len(found) != len(expected):
        return f"{len(found)} signal {noun}s, the RTL has {len(expected)}"
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True, help="hand-off netlist, which gives the bus ranges")
parser.add_argument("views", nargs="+", help="LEF and Liberty files")
options = parser.parse_args()

failures = 0
try:
    ports = rtl_ports(options.rtl, options.top)
    order, ranges = netlist_ports(options.netlist, options.top)
    expected = expected_pins(ports, ranges, options.netlist)
except (Unreadable, ValueError, IndexError) as error:
    print(f"FAIL pin order: {error}")
    sys.exit(2)

fault = compare([(name, None) for name in order], [(name, None) for name, _ in ports], "port")
if fault:
    failures += 1
    print(f"FAIL {options.netlist}: {fault}")
else:
    print(f"pass {options.netlist}: {len(order)} ports in RTL order")

for view in options.views:
    try:
        if view.endswith(".lef"):
            found = lef_pins(view, options.top)
        elif view.endswith(".lib"):
            found = liberty_pins(view, options.top)
        else:
            raise Unreadable(f"{view} is neither LEF nor Liberty")
    except Unreadable as error:
        failures += 1
        print(f"FAIL {view}: {error}")
        continue
    fault = compare(found, expected)
    if fault:
        failures += 1
        print(f"FAIL {view}: {fault}")
    else:
        print(f"pass {view}: {len(found)} signal pins in RTL order")

print(f"pin order: {failures} of {len(options.views) + 1} views fail")
sys.exit(1 if failures else 0)
