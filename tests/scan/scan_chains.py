#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py  chains, clock gates and flops of a scan netlist
# ---------------------------------------------------------------------------
"""Traces every chain of a gate-level netlist backward from scan_out through
the SI and QN pins, and writes what the scan testbench needs as an include:
each chain's length and polarity, the clock gates with their flops, and
references to every scan flop's output."""

import argparse
import re
import sys
from collections import defaultdict, deque

CHAINS = 16
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ]+$")
MAP_COLUMNS = ["edit", "instance", "pin", "net", "was"]
MAP_EDITS = ("join", "drive", "keep", "move")


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_used_spares(path):
    """Instances named by the join, drive and keep rows of a spare mapping"""
    used = set()
    header = None
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if header is None:
                if fields != MAP_COLUMNS:
                    raise ValueError("%s:%d: header is not %s" % (path, number, " ".join(MAP_COLUMNS)))
                header = fields
            elif len(fields) != len(MAP_COLUMNS) or fields[0] not in MAP_EDITS or not all(fields):
                raise ValueError("%s:%d: cannot read %r" % (path, number, line))
            elif fields[0] != "move":
                used.add(fields[1])
    if header is None:
        raise ValueError("%s has no header" % path)
    return used


class Netlist:
    def __init__(self, path, spare_prefix="", used_spares=()):
        with open(path) as source:
            text = source.read()
        self.spare_prefix = spare_prefix
        self.used_spares = set(used_spares)
        self.master = {}
        self.pins = {}
        self.inputs = set()
        self.driver = {}
        self.loads = defaultdict(list)

        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in (n.strip() for n in names.split(",")):
                bits = [name]
                if width:
                    high, low = (int(v) for v in width[1:-1].split(":"))
                    bits = ["%s[%d]" % (name, i) for i in range(min(high, low), max(high, low) + 1)]
                if direction == "input":
                    self.inputs.update(bits)

        for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
            name = "assign:%s" % net_name(target)
            self.master[name] = "BUF_assign"
            self.pins[name] = {"A": net_name(source), "Y": net_name(target)}

        statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in statement.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = net_name(name)
            self.master[name] = master
            self.pins[name] = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}

        for inst, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    # Spare flops are left off the chains until a change's mapping uses one.
    # The others have their clock pins tied, so they count as other cells here.
    def is_flop(self, inst):
        return self.master[inst].startswith("SDF") and (not self.is_spare(inst) or inst in self.used_spares)

    def is_unused_flop(self, inst):
        return self.master[inst].startswith("SDF") and not self.is_flop(inst)

    def is_spare(self, inst):
        return bool(self.spare_prefix) and inst.startswith(self.spare_prefix)

    def back(self, net):
        """Follows a net back through buffers and inverters to what drives it."""
        inversions = 0
        for _ in range(256):
            if net in self.inputs:
                return "port", net, inversions
            if CONSTANT.match(net):
                return "constant", net, inversions
            if net not in self.driver:
                return "undriven", net, inversions
            inst, pin = self.driver[net]
            master = self.master[inst]
            if master.startswith(BUFFERS) or master.startswith(INVERTERS):
                inversions += master.startswith(INVERTERS)
                net = self.pins[inst]["A"]
                continue
            if self.master[inst].startswith("SDF") and pin == "QN":
                return "flop", inst, inversions
            return "cell", inst, inversions
        return "loop", net, inversions

    def clock_port(self, inst):
        """The clock port behind a flop, through buffers and clock gates."""
        net = self.pins[inst].get("CLK", "")
        for _ in range(64):
            kind, source, _ = self.back(net)
            if kind == "port":
                return source
            if kind != "cell" or "GCLK" not in self.pins[source]:
                return None
            net = self.pins[source]["CLK"]
        return None

    def clock_loads(self, net):
        """Flops behind a clock net, through buffers and inverters."""
        found, queue, seen = [], deque([net]), set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                master = self.master[inst]
                if master.startswith(BUFFERS) or master.startswith(INVERTERS):
                    queue.append(self.pins[inst]["Y"])
                elif pin == "CLK" and self.is_flop(inst):
                    found.append(inst)
        return found


# ---------------------------------------------------------------------------
# Chains and gates
# ---------------------------------------------------------------------------
def trace_chain(netlist, index):
    """Flops from scan_in to scan_out, the chain's polarity, and a note when
    the trace does not reach its own scan input or runs through a spare flop
    that no mapping uses. Such a spare is on the chain as traced."""
    kind, source, inversions = netlist.back("scan_out[%d]" % index)
    chain, seen = [], set()
    while kind == "flop" and source not in seen:
        chain.append(source)
        seen.add(source)
        kind, source, more = netlist.back(netlist.pins[source].get("SI", ""))
        inversions += 1 + more
    chain.reverse()
    notes = []
    unused = [flop for flop in chain if netlist.is_unused_flop(flop)]
    if unused:
        notes.append("runs through the unlisted spare flop %s" % ", ".join(unused))
    if kind != "port" or source != "scan_in[%d]" % index:
        notes.append("begins at %s %s, not scan_in[%d]" % (kind, source, index))
    return chain, inversions % 2, "; ".join(notes)


def sv_name(inst):
    return "dut.\\%s " % inst


def write_include(path, netlist, chains, gates, source):
    flops = sorted(inst for inst in netlist.master if netlist.is_flop(inst))
    gated = {flop for members in gates.values() for flop in members}
    with open(path, "w") as out:
        out.write("// Written by scan_chains.py from %s\n" % source)
        out.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (CHAINS, ", ".join(str(len(c[0])) for c in chains)))
        out.write("localparam bit CHAIN_INVERTS [%d] = '{%s};\n" % (CHAINS, ", ".join(str(c[1]) for c in chains)))
        out.write("localparam int FLOPS = %d;\n" % len(flops))
        out.write("localparam int GATES = %d;\n" % len(gates))
        out.write("localparam bit [FLOPS-1:0] GATED = %d'b%s;\n" % (
            len(flops), "".join("1" if flop in gated else "0" for flop in reversed(flops))))
        out.write("logic [FLOPS-1:0] flop_state;\n")
        for index, flop in enumerate(flops):
            out.write("assign flop_state[%d] = %s.QN;\n" % (index, sv_name(flop)))
        out.write("task automatic hold_enables_low();\n")
        for gate in sorted(gates):
            out.write("  force %s.ENA = 1'b0;\n" % sv_name(gate))
        out.write("endtask\ntask automatic release_enables();\n")
        for gate in sorted(gates):
            out.write("  release %s.ENA;\n" % sv_name(gate))
        out.write("endtask\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--include", help="testbench include to write")
    parser.add_argument("--spare-prefix", default="", help="name prefix of the spare cells, whose flops stay off the chains")
    parser.add_argument("--spare-map", help="spare mapping of a change, whose spare flops are scan flops")
    args = parser.parse_args()

    try:
        used = read_used_spares(args.spare_map) if args.spare_map else set()
    except (OSError, ValueError) as error:
        print("FAIL cannot read the spare mapping: %s" % error)
        return 2
    try:
        netlist = Netlist(args.netlist, args.spare_prefix, used)
    except OSError as error:
        print("FAIL cannot read the netlist: %s" % error)
        return 2
    absent = sorted(used - set(netlist.master))
    if absent:
        print("FAIL the spare mapping uses %s, not in %s" % (", ".join(absent[:4]), args.netlist))
        return 2
    flops = [inst for inst in netlist.master if netlist.is_flop(inst)]
    if not flops:
        print("FAIL no scan flops in %s" % args.netlist)
        return 2

    chains = [trace_chain(netlist, index) for index in range(CHAINS)]
    gates = {inst: netlist.clock_loads(pins["GCLK"]) for inst, pins in netlist.pins.items() if "GCLK" in pins}

    on_chains = sum(len(chain) for chain, _, _ in chains)
    print("%-6s %-9s %6s %8s" % ("chain", "clock", "flops", "inverts"))
    for index, (chain, inverts, note) in enumerate(chains):
        clock = netlist.clock_port(chain[0]) if chain else "-"
        print("%-6d %-9s %6d %8s%s" % (index, clock, len(chain), "yes" if inverts else "no",
                                       ("  " + note) if note else ""))
    spares = [inst for inst in netlist.master if netlist.is_spare(inst) and netlist.master[inst].startswith("SDF")]
    listed = [inst for inst in spares if inst in used]
    print("%d of %d scan flops on the chains; %d clock gates over %d flops; %d spare flops off the chains%s" % (
        on_chains, len(flops), len(gates), sum(len(members) for members in gates.values()), len(spares) - len(listed),
        ", %d used by the mapping" % len(listed) if args.spare_map else ""))

    # An unused spare on a chain would shift and pass, so it is stopped here
    stray = [(index, flop) for index, (chain, _, _) in enumerate(chains) for flop in chain
             if netlist.is_unused_flop(flop)]
    for index, flop in stray:
        print("FAIL chain %d runs through the spare flop %s, which no mapping uses" % (index, flop))
    chained = {flop for chain, _, _ in chains for flop in chain}
    loose = sorted(set(listed) - chained)
    for flop in loose:
        print("FAIL the spare flop %s of the mapping is on no chain" % flop)
    if stray or loose:
        return 1

    if args.include:
        write_include(args.include, netlist, chains, gates, args.netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
