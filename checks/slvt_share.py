#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of a netlist's standard cells
# ============================================================================
import argparse
import collections
import re
import sys

STANDARD_CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "tri0", "tri1", "wand", "wor", "parameter",
            "localparam", "defparam"}
TOKEN = re.compile(r"\\\S+|;|[^\\;]+")


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == ";":
            yield " ".join(current).strip()
            current = []
        else:
            current.append(token)
    rest = " ".join(current).strip()
    if rest:
        yield rest


def fail(message):
    print(f"FAIL {message}")
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max-percent", type=float, required=True)
parser.add_argument("--macros", default="", help="macro cell names, separated by spaces")
options = parser.parse_args()

try:
    with open(options.netlist) as handle:
        text = handle.read()
except OSError as error:
    fail(f"netlist: {error}")

# Instances by cell type
macros = set(options.macros.split())
modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
counts = collections.Counter()
macro_count = 0
physical_count = 0
for statement in statements(text):
    if not statement:
        continue
    match = re.match(r"(endmodule\s+)?(\\\S+|[A-Za-z_][\w$]*)", statement)
    if not match:
        fail(f"unparsed statement: {statement[:80]}")
    word = match.group(2)
    if word in KEYWORDS:
        continue
    if word in modules:
        fail(f"hierarchical netlist, module {word} is instantiated")
    if word in macros:
        macro_count += 1
    elif STANDARD_CELL.match(word):
        if PHYSICAL_ONLY.match(word):
            physical_count += 1
        else:
            counts[STANDARD_CELL.match(word).group(1)] += 1
    else:
        fail(f"unknown cell type {word}")

total = sum(counts.values())
if total == 0:
    fail("no standard cells found")

# Share against the limit
share = 100.0 * counts["SL"] / total
print(f"netlist     {options.netlist}")
print(f"{'Vt':<12}{'cells':>10}{'share':>9}")
for flavour in ("R", "L", "SL"):
    print(f"{flavour:<12}{counts[flavour]:>10}{100.0 * counts[flavour] / total:>8.2f}%")
print(f"{'all':<12}{total:>10}")
print(f"not counted: {physical_count} tap and fill cells, {macro_count} macros")
if share > options.max_percent:
    print(f"FAIL slvt share {share:.2f}% is over {options.max_percent:g}%")
    sys.exit(1)
print(f"pass slvt share {share:.2f}% is within {options.max_percent:g}%")
