#!/usr/bin/env python3
# ============================================================================
# hold_table.py : hold buffers by class and power by group
# ============================================================================
"""Usage: hold_table.py --report REPORT --instances TSV --limit N --run NAME TABLE...

Each TABLE comes from checks/hold_paths.tcl, one a mode. A buffer takes the
class of its worst hold path over the modes. The power groups are the
sign-off report's figures; the hold buffers' own share is summed from its
instance table.
"""
import argparse
import json
import re
import sys
import textwrap

CLASSES = [
    ("input_port", "ahead of input port registers"),
    ("macro_input", "at macro input pins"),
    ("scan_input", "at scan inputs"),
    ("logic", "inside logic"),
    ("output_port", "at output ports"),
    ("untimed", "on no timed path"),
]
POWER = [
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "registers"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macros"),
]
HOLD_NAME = re.compile(r"^hold[0-9]+$")


def fail(message):
    print(f"hold count: {message}")
    sys.exit(1)


def read_table(path):
    mode, count, buffers, ended = None, None, {}, False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "mode" and len(fields) == 2:
            mode = fields[1]
        elif fields[0] in ("netlist", "spef") and len(fields) == 2:
            pass
        elif fields[0] == "buffers" and len(fields) == 2 and fields[1].isdigit():
            count = int(fields[1])
        elif fields[0] == "buffer" and len(fields) == 7:
            name, master, slack, kind = fields[1:5]
            if kind not in dict(CLASSES):
                fail(f"{path}:{number}: unknown class {kind}")
            if (slack == "") != (kind == "untimed"):
                fail(f"{path}:{number}: slack and class disagree")
            buffers[name] = (master, float(slack) if slack else None, kind, fields[5], fields[6])
        elif fields[0] == "end" and len(fields) == 1:
            ended = True
        else:
            fail(f"{path}:{number}: line not understood: {line[:80]}")
    if mode is None or count is None or not ended:
        fail(f"{path}: table is cut short")
    if count != len(buffers):
        fail(f"{path}: {count} buffers announced, {len(buffers)} listed")
    return mode, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    # Worst path over the modes
    modes, merged = [], {}
    for path in args.tables:
        mode, buffers = read_table(path)
        if merged and set(buffers) != set(merged):
            fail(f"{path}: its hold buffers differ from those of {modes[0]}")
        modes.append(mode)
        for name, (master, slack, kind, start, end) in buffers.items():
            best = merged.get(name)
            if best is None or (slack is not None and (best[1] is None or slack < best[1])):
                merged[name] = (master, slack, kind, start, end, mode)

    # Power by group
    try:
        figures = json.load(open(args.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.report}: no figures ({error})")
    for key, _ in POWER + [("power_mw", "")]:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{args.report}: figure {key} is missing")
    hold_watts, rows = 0.0, 0
    try:
        lines = open(args.instances).read().splitlines()
    except OSError as error:
        fail(f"{args.instances}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{args.instances}: header not understood")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{args.instances}:{number}: line not understood")
        if HOLD_NAME.match(fields[0]):
            hold_watts += float(fields[5])
            rows += 1
    if rows != len(merged):
        fail(f"{args.instances}: {rows} hold buffers have power, the netlist has {len(merged)}")

    # Tables
    out = []
    out += textwrap.wrap(f"Hold buffers of {args.run} by the class of their worst hold path at FF"
                         f" over {', '.join(modes)}, made by checks/hold_table.py.", 78)
    out.append("")
    width = 32
    rule = "=" * width + "  " + "=" * 8 + "  " + "=" * 8 + "  " + "=" * 8 + "  " + "=" * 12
    out += [rule, f"{'Class':<{width}}  {'Buffers':>8}  {'HB cells':>8}  {'Others':>8}  {'Worst slack':>12}", rule]
    for kind, label in CLASSES:
        members = [entry for entry in merged.values() if entry[2] == kind]
        if not members and kind in ("output_port", "untimed"):
            continue
        hold_cells = sum(1 for entry in members if entry[0].startswith("HB"))
        slacks = [entry[1] for entry in members if entry[1] is not None]
        worst = f"{min(slacks):.1f} ps" if slacks else "-"
        out.append(f"{label:<{width}}  {len(members):>8}  {hold_cells:>8}  {len(members) - hold_cells:>8}  {worst:>12}")
    hold_cells = sum(1 for entry in merged.values() if entry[0].startswith("HB"))
    out.append(f"{'all':<{width}}  {len(merged):>8}  {hold_cells:>8}  {len(merged) - hold_cells:>8}  {'':>12}")
    out += [rule, ""]
    out += textwrap.wrap(f"Power at the workload by group, from the sign-off report of {args.run}.", 78)
    out.append("")
    rule = "=" * width + "  " + "=" * 10
    out += [rule, f"{'Group':<{width}}  {'mW':>10}", rule]
    for key, label in POWER:
        out.append(f"{label:<{width}}  {figures[key]:>10.3f}")
    standard = sum(figures[key] for key, _ in POWER[:3])
    out.append(f"{'standard cells, the three above':<{width}}  {standard:>10.3f}")
    out.append(f"{'hold buffers, within them':<{width}}  {hold_watts * 1e3:>10.3f}")
    out.append(f"{'total':<{width}}  {figures['power_mw']:>10.3f}")
    out += [rule, ""]
    open(args.out, "w").write("\n".join(out))
    print("\n".join(out))

    verdict = "PASS" if len(merged) <= args.limit else "FAIL"
    print(f"hold buffers {len(merged)}, at most {args.limit}: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
