#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_layout.py  spare mapping applied to copies of a layout
# ---------------------------------------------------------------------------
"""Applies the pin edits of a spare mapping to a copy of a DEF and of a
gate-level netlist, for connectivity only: pins change nets, new nets are
added without wires, and no wire is cut or drawn."""

import argparse
import re
import sys

COLUMNS = ["edit", "instance", "pin", "net", "was"]
EDITS = ("join", "drive", "keep", "move")


def read_map(path):
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise ValueError("%s:%d: header is not %s" % (path, number, " ".join(COLUMNS)))
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise ValueError("%s:%d: %d fields instead of %d" % (path, number, len(fields), len(COLUMNS)))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def changes(rows):
    """Rows that connect a pin anew; kept inputs stay as they are."""
    return [row for row in rows if row["edit"] != "keep"]


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
def def_pattern(name):
    """A database name as the DEF may spell it, with any mark escaped."""
    return "".join(char if char.isalnum() or char == "_" else r"\\?" + re.escape(char) for char in name)


def apply_def(text, rows):
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    spelled = {name.replace("\\", ""): name for name in re.findall(r"(?m)^\s*- (\S+) ", components)}
    start = text.index("\nNETS ") + 1
    end = text.index("\nEND NETS", start) + 1
    statements = re.split(r"(?m)^(?=\s*- )", text[start:end])
    where = {statement.split()[1].replace("\\", ""): index for index, statement in enumerate(statements)
             if statement.lstrip().startswith("- ")}

    for row in changes(rows):
        if row["instance"] not in spelled:
            raise ValueError("%s is not a component of the DEF" % row["instance"])
        token = " ( %s %s )" % (spelled[row["instance"]], row["pin"])

        # Off the old net
        if row["was"] != "-":
            if row["was"] not in where:
                raise ValueError("no net %s in the DEF" % row["was"])
            statement = statements[where[row["was"]]]
            pins = re.search(r"[+;]", statement).start()
            found = re.search(r"\s*\( %s %s \)" % (def_pattern(row["instance"]), re.escape(row["pin"])), statement[:pins])
            if found is None:
                raise ValueError("%s/%s is not on %s in the DEF" % (row["instance"], row["pin"], row["was"]))
            statements[where[row["was"]]] = statement[:found.start()] + statement[found.end():]

        # Onto the new one
        if row["net"] not in where:
            where[row["net"]] = len(statements)
            statements.append("    - %s ;\n" % row["net"])
        statement = statements[where[row["net"]]]
        name = re.match(r"\s*- \S+", statement).end()
        statements[where[row["net"]]] = statement[:name] + token + statement[name:]

    count = len([statement for statement in statements if statement.lstrip().startswith("- ")])
    statements[0] = re.sub(r"^NETS \d+ ;", "NETS %d ;" % count, statements[0])
    return text[:start] + "".join(statements) + text[end:]


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")


def verilog_spelling(name, text):
    """How the netlist writes a net: plain, a bit of a declared vector, or
    escaped with its closing space."""
    if PLAIN.match(name):
        return name
    bit = re.match(r"^([A-Za-z_]\w*)\[\d+\]$", name)
    if bit and re.search(r"^\s*(input|output|wire)\s+\[\d+:\d+\]\s+%s\b" % re.escape(bit.group(1)), text, re.M):
        return name
    return "\\%s " % name


def declared(name, text):
    spelling = verilog_spelling(name, text)
    if spelling.startswith("\\"):
        return spelling in text
    return re.search(r"(?<![\w$\\])%s(?![\w$])" % re.escape(spelling), text) is not None


def apply_verilog(text, rows):
    added = []
    for row in changes(rows):
        name = verilog_spelling(row["instance"], "").rstrip()
        head = re.search(r"^\s*\w+\s+%s\s*\(" % re.escape(name), text, re.M)
        if head is None:
            raise ValueError("%s is not an instance of the netlist" % row["instance"])
        close = text.index(");", head.end())
        body = text[head.end():close]
        net = verilog_spelling(row["net"], text)
        if not declared(row["net"], text) and row["net"] not in added:
            added.append(row["net"])
        connection = re.search(r"\.%s\(([^()]*)\)" % re.escape(row["pin"]), body)
        if connection is None:
            if row["was"] != "-":
                raise ValueError("%s/%s is not connected in the netlist" % (row["instance"], row["pin"]))
            body += ",\n    .%s(%s)" % (row["pin"], net)
        else:
            current = connection.group(1).strip().lstrip("\\").strip()
            if row["was"] != "-" and current != row["was"]:
                raise ValueError("%s/%s is on %s in the netlist, not %s" % (row["instance"], row["pin"], current,
                                                                              row["was"]))
            body = body[:connection.start(1)] + net + body[connection.end(1):]
        text = text[:head.end()] + body + text[close:]

    # New nets are declared after the last wire
    if added:
        last = list(re.finditer(r"^\s*wire\b[^;]*;\n", text, re.M))[-1]
        wires = "".join(" wire %s;\n" % verilog_spelling(net, text) for net in added)
        text = text[:last.end()] + wires + text[last.end():]
    return text


def copy(source, target, apply, rows):
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(apply(text, rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map", help="spare mapping (edit, instance, pin, net, was)")
    parser.add_argument("--def", dest="def_files", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--netlist", nargs=2, metavar=("SOURCE", "TARGET"))
    args = parser.parse_args()

    try:
        rows = read_map(args.map)
        if args.def_files:
            copy(args.def_files[0], args.def_files[1], apply_def, rows)
        if args.netlist:
            copy(args.netlist[0], args.netlist[1], apply_verilog, rows)
    except (OSError, ValueError) as error:
        sys.exit("eco_layout: %s" % error)
    print("%d pins of %s connected anew" % (len(changes(rows)), args.map))
    return 0


if __name__ == "__main__":
    sys.exit(main())
