#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spliced_spare.py  one spare flop spliced into a scan chain
# ---------------------------------------------------------------------------
"""Writes the spare mapping that splices one spare flop between two
neighbouring flops of a chain (the earlier flop's QN to the spare's SI, the
spare's QN to the later flop's SI, SE on the earlier flop's scan enable and
CLK on its clock leaf, D kept on its tie), and applies it to a copy of the
netlist and, if given, of the DEF."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "scan"))
sys.path.insert(0, HERE)
import eco_layout
import scan_chains

def find_link(netlist):
    """A chain and the middle-most pair of neighbours on it, the later SI
    driven straight by the earlier QN, with neither a spare."""
    for index in range(scan_chains.CHAINS):
        chain = scan_chains.trace_chain(netlist, index)[0]
        middle = len(chain) // 2
        for offset in sorted(range(1, len(chain)), key=lambda position: abs(position - middle)):
            earlier, later = chain[offset - 1], chain[offset]
            if netlist.is_spare(earlier) or netlist.is_spare(later):
                continue
            if netlist.driver.get(netlist.pins[later].get("SI")) == (earlier, "QN"):
                return index, chain, earlier, later
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--def", dest="def_file", help="DEF to write a spliced copy of")
    parser.add_argument("--map", help="mapping of a change, whose rows come first and whose spares are left alone")
    parser.add_argument("--name", default="spliced_spare", help="file name of the case, without extension")
    args = parser.parse_args()

    rows = eco_layout.read_map(args.map) if args.map else []
    used = {row["instance"] for row in rows}
    netlist = scan_chains.Netlist(args.netlist, args.prefix, used)

    spares = sorted(inst for inst in netlist.master
                    if netlist.is_spare(inst) and netlist.master[inst].startswith("SDF") and inst not in used)
    if not spares:
        sys.exit("no unused spare flop in %s" % args.netlist)
    spare = spares[0]
    link = find_link(netlist)
    if link is None:
        sys.exit("no two neighbouring flops on a chain of %s" % args.netlist)
    index, chain, earlier, later = link

    # The spare takes the place of the link between the two
    pins = netlist.pins
    new_net = "spliced_%s_qn" % spare
    splice = [dict(zip(eco_layout.COLUMNS, row)) for row in [
        ("join", spare, "CLK", pins[earlier]["CLK"], pins[spare]["CLK"]),
        ("keep", spare, "D", pins[spare]["D"], pins[spare]["D"]),
        ("join", spare, "SE", pins[earlier]["SE"], pins[spare]["SE"]),
        ("join", spare, "SI", pins[earlier]["QN"], pins[spare]["SI"]),
        ("drive", spare, "QN", new_net, "-"),
        ("move", later, "SI", new_net, pins[later]["SI"]),
    ]]

    os.makedirs(args.folder, exist_ok=True)
    target = os.path.join(args.folder, args.name)
    with open(target + ".tsv", "w") as out:
        out.write("# %s spliced between %s and %s on chain %d\n" % (spare, earlier, later, index))
        out.write("\t".join(eco_layout.COLUMNS) + "\n")
        for row in rows + splice:
            out.write("\t".join(row[column] for column in eco_layout.COLUMNS) + "\n")
    eco_layout.copy(args.netlist, target + ".v", eco_layout.apply_verilog, splice)
    if args.def_file:
        eco_layout.copy(args.def_file, target + ".def", eco_layout.apply_def, splice)

    print("%s spliced between %s and %s on chain %d" % (spare, earlier, later, index))
    print("expect chain %d of %d flops" % (index, len(chain) + 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
