#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# def_splice.py  routed changed nets into the patched DEF
# ---------------------------------------------------------------------------
import argparse
import re
import sys


class SpliceError(Exception):
    pass


# ---------------------------------------------------------------------------
# Sections of a DEF
# ---------------------------------------------------------------------------
def read_def(path):
    """Lines before NETS, the NETS entries by name in their order, and the
    lines after. VIAS is kept apart, since the router adds vias to it."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error}")

    def section(name):
        starts = [n for n, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)]
        ends = [n for n, line in enumerate(lines) if line == f"END {name}"]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            raise SpliceError(f"{path}: no single {name} section")
        return starts[0], ends[0]

    nets_start, nets_end = section("NETS")
    nets = {}
    order = []
    entry = None
    for line in lines[nets_start + 1:nets_end]:
        if line.startswith("    - "):
            name = line.split()[1]
            entry = [line]
            if name in nets:
                raise SpliceError(f"{path}: net {name} stands twice")
            nets[name] = entry
            order.append(name)
        elif entry is None:
            raise SpliceError(f"{path}: NETS holds '{line}' before any net")
        else:
            entry.append(line)
        if line.rstrip().endswith(";"):
            entry = None
    if entry is not None:
        raise SpliceError(f"{path}: NETS ends inside net {order[-1]}")
    if len(order) != int(lines[nets_start].split()[1]):
        raise SpliceError(f"{path}: NETS counts {lines[nets_start].split()[1]} nets and holds {len(order)}")

    vias = {}
    if any(re.match(r"VIAS \d+ ;", line) for line in lines):
        vias_start, vias_end = section("VIAS")
        for line in lines[vias_start + 1:vias_end]:
            if line.startswith("    - "):
                name = line.split()[1]
                vias[name] = [line]
            else:
                vias[name].append(line)
    else:
        vias_start = vias_end = None
    return {"lines": lines, "nets_range": (nets_start, nets_end), "nets": nets, "order": order,
            "vias": vias, "vias_range": (vias_start, vias_end)}


def unescape(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Splice
# ---------------------------------------------------------------------------
def splice(start, patched, routed, changed):
    """The patched DEF with each changed net's entry taken from the routed
    one. Every other net must read exactly as in the start DEF."""
    by_name = {unescape(name): name for name in patched["order"]}
    missing = [name for name in changed if name not in by_name]
    if missing:
        raise SpliceError(f"changed nets missing from the patched DEF: {' '.join(missing[:5])}")
    changed_def = {by_name[name] for name in changed}

    # Nets the ECO leaves alone
    lost = []
    for name in patched["order"]:
        if name in changed_def:
            continue
        if name not in start["nets"]:
            raise SpliceError(f"net {name} of the patched DEF is not in the start DEF")
        if patched["nets"][name] != start["nets"][name]:
            lost.append(name)
    if lost:
        raise SpliceError(f"{len(lost)} nets outside the mapping differ from the start DEF, "
                          f"{' '.join(lost[:5])} first")

    # Routed entries of the changed nets
    nets = dict(patched["nets"])
    unrouted = []
    for name in changed_def:
        if name not in routed["nets"]:
            raise SpliceError(f"changed net {name} is not in the routed DEF")
        entry = routed["nets"][name]
        if not any("ROUTED" in line for line in entry) and len(connections(entry)) > 1:
            unrouted.append(name)
        if connections(entry) != connections(patched["nets"][name]):
            raise SpliceError(f"changed net {name} has other pins in the routed DEF")
        nets[name] = entry
    if unrouted:
        raise SpliceError(f"{len(unrouted)} changed nets have no wire in the routed DEF: {' '.join(unrouted[:5])}")

    # Vias that the router made
    vias = dict(patched["vias"])
    added = []
    for name, lines in routed["vias"].items():
        if name in vias:
            if vias[name] != lines:
                raise SpliceError(f"via {name} differs between the patched and routed DEF")
        else:
            vias[name] = lines
            added.append(name)

    lines = patched["lines"]
    nets_start, nets_end = patched["nets_range"]
    out = lines[:nets_start + 1]
    for name in patched["order"]:
        out += nets[name]
    out += lines[nets_end:]
    if added:
        vias_start, vias_end = patched["vias_range"]
        if vias_start is None:
            raise SpliceError("the patched DEF has no VIAS section for the router's new vias")
        via_lines = [f"VIAS {len(vias)} ;"]
        for name in vias:
            via_lines += vias[name]
        out = out[:vias_start] + via_lines + out[vias_end:]
    return out, added


def wire_steps(name, entry):
    """The routed wiring of one net entry as steps of a wire encoder: a
    path on a layer, a point, a via at the point and a patch rectangle."""
    text = " ".join(entry)
    if "+ ROUTED" not in text:
        return []
    wiring = text.split("+ ROUTED", 1)[1].rsplit(";", 1)[0]
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").split()
    steps = []
    index = 0
    x = y = None
    expect_layer = True
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            expect_layer = True
            index += 1
        elif expect_layer:
            steps.append(("path", token))
            expect_layer = False
            x = y = None
            index += 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) != 2:
                raise SpliceError(f"net {name}: point ( {' '.join(values)} ) is not read")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if x is None or y is None:
                raise SpliceError(f"net {name}: a point repeats a coordinate before the first")
            steps.append(("point", x, y))
            index = close + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise SpliceError(f"net {name}: RECT is not read")
            steps.append(("rect",) + tuple(int(value) for value in tokens[index + 2:index + 6]))
            index += 7
        elif token.startswith("+") or token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
            raise SpliceError(f"net {name}: wiring keyword {token} is not read")
        else:
            steps.append(("via", token))
            index += 1
    return steps


def connections(entry):
    text = " ".join(entry)
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--patched", required=True, help="DEF with the edits and the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wires", help="the changed nets' wiring as encoder steps, for the database")
    args = parser.parse_args()

    try:
        with open(args.changed) as handle:
            changed = [line.strip() for line in handle if line.strip()]
        if not changed:
            raise SpliceError(f"{args.changed} names no net")
        start = read_def(args.start)
        patched = read_def(args.patched)
        routed = read_def(args.routed)
        lines, added = splice(start, patched, routed, changed)
    except (SpliceError, OSError) as error:
        print(f"def_splice: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    if args.wires:
        by_name = {unescape(name): name for name in routed["order"]}
        try:
            with open(args.wires, "w") as handle:
                for name in changed:
                    handle.write(f"net {name}\n")
                    for step in wire_steps(name, routed["nets"][by_name[name]]):
                        handle.write(" ".join(str(field) for field in step) + "\n")
        except SpliceError as error:
            print(f"def_splice: {error}", file=sys.stderr)
            return 1
    kept = len(patched["order"]) - len(changed)
    print(f"def_splice: {len(changed)} changed nets routed in, {kept} nets as in the start DEF, {len(added)} new vias")
    return 0


if __name__ == "__main__":
    sys.exit(main())
