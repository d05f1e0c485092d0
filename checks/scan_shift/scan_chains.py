#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain trace of a gate-level netlist
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_ROOTS = {"u_clock_mux.u_scan_mux": "ctl", "u_noc_clock_mux.u_scan_mux": "noc"}
TRACE_LIMIT = 200
GENERAL_LIMIT = 20


def plain(name):
    return name.strip().lstrip("\\").strip()


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def output_pins(library_files):
    outputs = {}
    for path in library_files:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", match.group(2)):
                declaration = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration)
                names.update(word for word in re.split(r"[\s,]+", declaration) if word)
            outputs[match.group(1)] = names
    return outputs


def read_netlist(path, outputs):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"scan chains: no module in {path}")
    body = text[header.end():text.rindex("endmodule")]

    ports = {"input": set(), "output": set()}
    instances = {}
    drivers = {}
    aliases = []
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for item in body.split(";"):
        item = item.strip()
        if not item:
            continue
        keyword = item.split(None, 1)[0]
        if keyword in ("input", "output"):
            declaration = item.split(None, 1)[1]
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration, re.S)
            if bus:
                high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                for name in re.split(r"[\s,]+", names.strip()):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[keyword].add(f"{name}[{bit}]")
            else:
                ports[keyword].update(n for n in re.split(r"[\s,]+", declaration.strip()) if n)
            continue
        if keyword in ("wire", "inout"):
            continue
        if keyword == "assign":
            alias = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$", item)
            if alias is None:
                sys.exit(f"scan chains: cannot read statement: {item[:80]}")
            aliases.append((plain(alias.group(1)), plain(alias.group(2))))
            continue
        match = statement.match(item)
        if match is None:
            sys.exit(f"scan chains: cannot read statement: {item[:80]}")
        cell, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        pins = {p: plain(n) for p, n in pin.findall(connections)}
        instances[name] = (cell, pins)
        model = cell if cell in outputs else re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell)
        for pin_name in outputs.get(model, ()):
            net = pins.get(pin_name, "")
            if net:
                drivers[net] = (name, pin_name)

    # An output port on a net of another name is written as an assign.
    for target, source in aliases:
        if source in drivers:
            drivers[target] = drivers[source]
        elif source in ports["input"]:
            ports["input"].add(target)
    return ports, instances, drivers


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, ports, instances, drivers):
        self.inputs = ports["input"]
        self.outputs = ports["output"]
        self.instances = instances
        self.drivers = drivers
        self.domain_of_net = {}

    def source(self, net):
        """Walk back from a scan data net through buffers and inverters."""
        inversions = 0
        for _ in range(TRACE_LIMIT):
            if net in self.inputs:
                return "port", net, inversions
            if net not in self.drivers:
                return "undriven", net, inversions
            name, pin_name = self.drivers[net]
            cell, pins = self.instances[name]
            if SCAN_FLOP.match(cell) and pin_name == "QN":
                return "flop", name, inversions
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = pins.get("A", "")
                continue
            return "logic", f"{name} ({cell})", inversions
        return "loop", net, inversions

    def clock_domain(self, net):
        path = []
        domain = "none"
        for _ in range(TRACE_LIMIT):
            if net in self.domain_of_net:
                domain = self.domain_of_net[net]
                break
            path.append(net)
            if net not in self.drivers:
                break
            name, _ = self.drivers[net]
            if name in CLOCK_ROOTS:
                domain = CLOCK_ROOTS[name]
                break
            cell, pins = self.instances[name]
            if CLOCK_GATE.match(cell):
                net = pins.get("CLK", "")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = pins.get("A", "")
            else:
                break
        for key in path:
            self.domain_of_net[key] = domain
        return domain


def trace_chains(netlist, chain_count):
    problems = {index: [] for index in range(chain_count)}
    general = []
    flops = sorted(name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell))

    # Source of every scan input
    sources = {}
    successors = {}
    starts = {}
    for flop in flops:
        pins = netlist.instances[flop][1]
        kind, origin, inversions = sources[flop] = netlist.source(pins.get("SI", ""))
        if kind == "flop":
            successors.setdefault(origin, []).append((flop, inversions))
        elif kind == "port" and re.fullmatch(r"scan_in\[\d+\]", origin):
            starts.setdefault(origin, []).append((flop, inversions))
        else:
            general.append(f"SI of {flop} comes from {kind} {origin}")
        enable_kind, enable_origin, enable_inversions = netlist.source(pins.get("SE", ""))
        if (enable_kind, enable_origin, enable_inversions % 2) != ("port", "scan_en", 0):
            general.append(f"SE of {flop} comes from {enable_kind} {enable_origin}")
    for flop, nexts in successors.items():
        if len(nexts) > 1:
            general.append(f"{flop} feeds {len(nexts)} scan inputs")

    # Walk each chain from its scan input
    chains = []
    chained = set()
    for index in range(chain_count):
        port_in = f"scan_in[{index}]"
        port_out = f"scan_out[{index}]"
        entries = starts.get(port_in, [])
        chain = {"index": index, "flops": [], "parities": [], "inverted": None, "domain": "none"}
        chains.append(chain)
        if len(entries) != 1:
            problems[index].append(f"{port_in} reaches {len(entries)} scan inputs")
            if not entries:
                continue
        flop, parity = entries[0]
        while flop is not None and flop not in chained:
            chained.add(flop)
            parity += 1
            chain["flops"].append(flop)
            chain["parities"].append(parity % 2)
            nexts = successors.get(flop, [])
            if nexts:
                flop, inversions = nexts[0]
                parity += inversions
            else:
                flop = None
        if flop is not None:
            problems[index].append(f"the walk reaches {flop} a second time")

        kind, origin, inversions = netlist.source(port_out)
        last = chain["flops"][-1] if chain["flops"] else None
        if kind != "flop" or origin != last:
            problems[index].append(f"{port_out} comes from {kind} {origin}, the walk from {port_in} ends on {last}")
            head = origin
            for _ in range(len(flops)):
                if kind != "flop" or sources[head][0] != "flop":
                    break
                head = sources[head][1]
            if kind == "flop" and sources[head][0] != "flop":
                problems[index].append(f"{port_out} is reached from {head}, whose SI comes from "
                                       f"{sources[head][0]} {sources[head][1]}")
        else:
            chain["inverted"] = (parity + inversions) % 2 == 1

        domains = {netlist.clock_domain(netlist.instances[f][1].get("CLK", "")) for f in chain["flops"]}
        chain["domain"] = "/".join(sorted(domains)) if domains else "none"
        if len(domains) != 1:
            problems[index].append(f"flops of clock domains {chain['domain']}")

    unchained = [flop for flop in flops if flop not in chained]
    if unchained:
        general.append(f"{len(unchained)} scan flops are on no chain from a scan input, such as {unchained[0]}")
    return chains, problems, general, len(flops)


# ----------------------------------------------------------------------------
# Stitching record
# ----------------------------------------------------------------------------
def read_stitch_log(path):
    stitched = {}
    line_format = re.compile(r"^scan: chain\s+(\d+), (\w+), (\d+) flops, ends on (\S+)\s*$")
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("scan: chain"):
            match = line_format.match(line)
            if match is None:
                sys.exit(f"scan chains: cannot read stitching line: {line}")
            stitched[int(match.group(1))] = (match.group(2), int(match.group(3)), match.group(4).replace("\\", ""))
    return stitched


# ----------------------------------------------------------------------------
# Testbench tables
# ----------------------------------------------------------------------------
def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write_tables(path, chains, ok, window, generator):
    count = len(chains)
    lengths = ", ".join(str(len(c["flops"])) for c in chains)
    inverted = ", ".join("1'b1" if c["inverted"] else "1'b0" for c in chains)
    traced = ", ".join("1'b1" if ok[c["index"]] else "1'b0" for c in chains)
    domains = ", ".join(f'"{c["domain"]}"' for c in chains)
    with open(path, "w") as out:
        out.write(f"// Generated by {generator}\n")
        out.write(f"localparam int CHAINS = {count};\n")
        out.write(f"localparam int WINDOW = {window};\n")
        out.write(f"localparam int TRACED_LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit TRACED_INVERTED [CHAINS] = '{{{inverted}}};\n")
        out.write(f"localparam bit TRACED_OK [CHAINS] = '{{{traced}}};\n")
        out.write(f"localparam string TRACED_DOMAIN [CHAINS] = '{{{domains}}};\n")


def write_flop_checks(path, chains, generator):
    with open(path, "w") as out:
        out.write(f"// Generated by {generator}\n")
        out.write("task automatic check_flops(input int cycle);\n")
        for chain in chains:
            for position, (flop, parity) in enumerate(zip(chain["flops"], chain["parities"])):
                out.write(f"  check_flop({chain['index']}, {position}, 1'b{parity}, "
                          f"u_dut.{escaped(flop)}.QN, \"{flop}\", cycle);\n")
        out.write("endtask\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--library", action="append", default=[], help="cell or macro model file")
    parser.add_argument("--stitch-log", help="log with the stitching step's chain lines")
    parser.add_argument("--tables", help="testbench table of chain lengths and polarities")
    parser.add_argument("--flop-checks", help="testbench task that checks every scan flop")
    arguments = parser.parse_args()

    netlist = Netlist(*read_netlist(arguments.netlist, output_pins(arguments.library)))
    chain_count = sum(1 for port in netlist.inputs if re.fullmatch(r"scan_in\[\d+\]", port))
    for index in range(chain_count):
        if f"scan_in[{index}]" not in netlist.inputs or f"scan_out[{index}]" not in netlist.outputs:
            sys.exit(f"scan chains: the netlist lacks scan_in[{index}] or scan_out[{index}]")
    if chain_count == 0:
        sys.exit("scan chains: the netlist has no scan_in port")
    chains, problems, general, flop_count = trace_chains(netlist, chain_count)

    stitched = read_stitch_log(arguments.stitch_log) if arguments.stitch_log else {}
    if arguments.stitch_log and sorted(stitched) != list(range(chain_count)):
        general.append(f"the stitching log lists chains {sorted(stitched)}")

    # Traced against stitched
    ok = {}
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        end = chain["flops"][-1] if chain["flops"] else "none"
        if index in stitched:
            domain, stitched_length, stitched_end = stitched[index]
            if (domain, stitched_length, stitched_end) != (chain["domain"], length, end):
                problems[index].append(f"stitched as {domain}, {stitched_length} flops, ending on {stitched_end}")
        ok[index] = not problems[index]
        polarity = {True: "inverted", False: "direct", None: "unknown"}[chain["inverted"]]
        verdict = "pass" if ok[index] else "FAIL"
        print(f"trace {verdict:4}  chain {index:2}  {chain['domain']:7}  {length:5} flops  {polarity:8}  ends on {end}")
        for problem in problems[index]:
            print(f"trace FAIL  chain {index:2}  {problem}")
    for problem in general[:GENERAL_LIMIT]:
        print(f"trace FAIL  {problem}")
    if len(general) > GENERAL_LIMIT:
        print(f"trace FAIL  {len(general) - GENERAL_LIMIT} more faults not listed")

    generator = "checks/scan_shift/scan_chains.py"
    window = max([len(c["flops"]) for c in chains] + [s[1] for s in stitched.values()]) + 64
    if arguments.tables:
        write_tables(arguments.tables, chains, ok, window, generator)
    if arguments.flop_checks:
        write_flop_checks(arguments.flop_checks, chains, generator)

    failed = sum(1 for index in ok if not ok[index])
    chained = sum(len(c["flops"]) for c in chains)
    print(f"trace: {chain_count} chains, {chained} of {flop_count} scan flops chained, "
          f"{failed} chains failed, {len(general)} other faults")
    return 1 if failed or general else 0


if __name__ == "__main__":
    sys.exit(main())
