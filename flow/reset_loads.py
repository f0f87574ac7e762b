#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
import textwrap

SECTION = "Reset copies"
COPY_CELL = re.compile(r"^(?P<instance>.+)\.bit_reg\[(?P<bit>\d+)\]\.flop$")
COPY_SOURCE = "copy_reset.sv"
ROOT_NET = re.compile(r"^(?P<instance>.+)\.rst_out$")
TABLE_NAME = re.compile(r"^``(?P<name>[A-Za-z_][\w.]*)(?:\[(?P<high>\d+)(?::(?P<low>\d+))?\])?``$")
TABLE_LOADS = re.compile(r"^\d{1,3}(?:,\d{3})*(?:, \d{1,3}(?:,\d{3})*)*$")
HEADING_LINE = re.compile(r"^([=\-~^\"'`#*+])\1+\s*$")


def fail(message):
    sys.exit(f"reset_loads: {message}")


# NETLIST
class Netlist:
    def __init__(self, path):
        try:
            design = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        top = [module for module in design.get("modules", {}).values() if "top" in module.get("attributes", {})]
        if len(top) != 1:
            fail(f"{path} has {len(top)} top modules")
        self.cells = top[0]["cells"]
        self.nets = {name: net["bits"] for name, net in top[0]["netnames"].items() if not net.get("hide_name")}
        self.source_named = {name for name, net in top[0]["netnames"].items()
                             if "hdlname" in net.get("attributes", {})}

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if cell["port_directions"][port] == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.loads[bit].append((name, port))

        self.names = collections.defaultdict(list)
        for name, bits in self.nets.items():
            for index, bit in enumerate(bits):
                if not isinstance(bit, str):
                    self.names[bit].append((name, index))

    def pin(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if len(bits) == 1 else None

    def is_flop(self, cell):
        return self.cells[cell]["type"] == "TRELLIS_FF"

    def reset_loads(self, bit):
        return sum(1 for cell, port in self.loads[bit] if port == "LSR" and self.is_flop(cell))

    def label(self, bit):
        """The shallowest name of a net bit, as (name, index or None)."""
        names = self.names[bit]
        if not names:
            fail(f"net bit {bit} has no name")

        # A wire left by the cell mapping can be named after a flip-flop chain at the top level,
        # beside the source's own name, so a name from the source wins when there is one.
        if any(name in self.source_named for name, _ in names):
            names = [entry for entry in names if entry[0] in self.source_named]
        depth = min(name.count(".") for name, _ in names)
        shallow = sorted(entry for entry in names if entry[0].count(".") == depth)
        if len(shallow) != 1:
            fail(f"net bit {bit} has {len(shallow)} names at one level: {', '.join(n for n, _ in shallow)}")
        name, index = shallow[0]
        return name, (index if len(self.nets[name]) > 1 else None)


def find_roots(netlist):
    """reset_sync outputs: a flip-flop fed by another of the same clock and asynchronous source."""
    roots = {}
    for bit, names in netlist.names.items():
        for name, _ in names:
            match = ROOT_NET.match(name)
            if not match or bit not in netlist.driver:
                continue
            root, _ = netlist.driver[bit]
            if not root.startswith(match.group("instance") + "."):
                continue
            meta = netlist.driver.get(netlist.pin(root, "DI"), (None, None))[0]
            if not (netlist.is_flop(root) and meta and netlist.is_flop(meta)):
                continue
            shared = all(netlist.pin(root, port) == netlist.pin(meta, port) for port in ("CLK", "LSR"))
            if shared and isinstance(netlist.cells[meta]["connections"]["DI"][0], str):
                roots[bit] = {"cell": root, "instance": match.group("instance"), "copies": []}
    return roots


def find_copies(netlist, roots):
    """copy_reset flip-flops: each takes its root on DI and the root's source on LSR."""
    copies = {}
    instances = collections.defaultdict(dict)
    for name, cell in netlist.cells.items():
        match = COPY_CELL.match(name)
        if not match or not netlist.is_flop(name):
            continue
        if netlist.pin(name, "DI") not in roots:
            if COPY_SOURCE in cell["attributes"].get("src", ""):
                fail(f"copy {name} takes no reset_sync output on DI")
            continue
        root = roots[netlist.pin(name, "DI")]
        for port in ("CLK", "LSR"):
            if netlist.pin(name, port) != netlist.pin(root["cell"], port):
                fail(f"copy {name} does not share its root's {port}")
        q = netlist.pin(name, "Q")
        root["copies"].append(name)
        copies[netlist.label(q)] = netlist.reset_loads(q)
        instances[match.group("instance")][int(match.group("bit"))] = q

    # A copy that drives nothing is removed by synthesis and leaves an undriven bit in its
    # instance's output. Its top-level name follows from the alignment of the bits still present.
    for instance, present in instances.items():
        output = netlist.nets.get(f"{instance}.q")
        if output is None:
            fail(f"copy instance {instance} has no output net {instance}.q")
        offsets = {}
        for index, q in present.items():
            name, bit = netlist.label(q)
            offsets[name] = index - (bit or 0)
        for index, bit in enumerate(output):
            if not isinstance(bit, str):
                continue
            owners = [name for name, offset in offsets.items()
                      if 0 <= index - offset < len(netlist.nets[name])
                      and isinstance(netlist.nets[name][index - offset], str)]
            if len(owners) != 1:
                fail(f"removed copy {instance}.q[{index}] has no single name")
            width = len(netlist.nets[owners[0]])
            copies[(owners[0], index - offsets[owners[0]] if width > 1 else None)] = 0
    return copies


def measure(path):
    netlist = Netlist(path)
    roots = find_roots(netlist)
    copies = find_copies(netlist, roots)
    if not copies:
        fail(f"{path} has no reset copies")

    nets = {}
    for bit, root in roots.items():
        nets[netlist.label(bit)] = netlist.reset_loads(bit)
        if root["copies"]:
            others = sorted({cell for cell, port in netlist.loads[bit] if port != "DI" or cell not in root["copies"]})
            if others:
                fail(f"root {root['instance']} drives more than its copies: {', '.join(others[:5])}")
    nets.update(copies)
    return nets, {netlist.label(bit) for bit in roots}


# DOCUMENT
def section_lines(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    starts = [i for i in range(len(lines) - 1) if lines[i].strip() == SECTION and HEADING_LINE.match(lines[i + 1])]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} sections named {SECTION}")
    body = []
    for i in range(starts[0] + 2, len(lines)):
        if i + 1 < len(lines) and lines[i].strip() and HEADING_LINE.match(lines[i + 1]):
            break
        body.append((i + 1, lines[i]))
    return body


def read_tables(path):
    """Every list-table of the section whose last column is Loads, as header, options and rows."""
    body = section_lines(path)
    tables = []
    table = None
    for number, line in body:
        if line.startswith(".. list-table::"):
            table = {"options": [], "rows": [], "line": number}
            tables.append(table)
        elif table is None:
            continue
        elif re.match(r"^   :\w", line) and not table["rows"]:
            table["options"].append(line.strip())
        elif re.match(r"^   \* -( |$)", line):
            table["rows"].append({"line": number, "cells": [line[7:].strip()]})
        elif re.match(r"^     -( |$)", line) and table["rows"]:
            table["rows"][-1]["cells"].append(line[7:].strip())
        elif line.startswith("       ") and table["rows"]:
            table["rows"][-1]["cells"][-1] += " " + line.strip()
        elif line.strip() and not line.startswith("   "):
            table = None
    tables = [t for t in tables if t["rows"] and t["rows"][0]["cells"][-1] == "Loads"]
    if not tables:
        fail(f"{path}: section {SECTION} has no table with a Loads column")
    for table in tables:
        table["header"] = table["rows"].pop(0)["cells"]
        for row in table["rows"]:
            if len(row["cells"]) != len(table["header"]):
                fail(f"{path}:{row['line']}: row has {len(row['cells'])} cells, not {len(table['header'])}")
            row["keys"], row["loads"] = parse_row(path, row)
    return tables


def parse_row(path, row):
    name = TABLE_NAME.match(row["cells"][1])
    loads = row["cells"][-1]
    if not name or not TABLE_LOADS.match(loads):
        fail(f"{path}:{row['line']}: cannot read the net {row['cells'][1]!r} or the loads {loads!r}")
    high, low = name.group("high"), name.group("low")
    if high is None:
        keys = [(name.group("name"), None)]
    else:
        low = int(low if low is not None else high)
        keys = [(name.group("name"), bit) for bit in range(low, int(high) + 1)]
    counts = [int(count.replace(",", "")) for count in loads.split(", ")]
    if not keys or len(counts) != len(keys):
        fail(f"{path}:{row['line']}: {len(counts)} loads for {len(keys)} nets")
    return keys, counts


def order(key):
    return key[0], -1 if key[1] is None else key[1]


def spell(key):
    name, bit = key
    return name if bit is None else f"{name}[{bit}]"


# MODES
def check(netlist_path, doc_path):
    nets, _ = measure(netlist_path)
    documented = {}
    faults = []
    for table in read_tables(doc_path):
        for row in table["rows"]:
            for key, count in zip(row["keys"], row["loads"]):
                if key in documented:
                    faults.append(f"FAIL {spell(key)}: listed twice")
                documented[key] = count

    faults += [f"FAIL {spell(key)}: in the document, not in the netlist"
               for key in sorted(set(documented) - set(nets), key=order)]
    faults += [f"FAIL {spell(key)}: in the netlist ({nets[key]} loads), not in the document"
               for key in sorted(set(nets) - set(documented), key=order)]
    faults += [f"FAIL {spell(key)}: the document gives {documented[key]} loads, the netlist has {nets[key]}"
               for key in sorted(set(nets) & set(documented), key=order) if documented[key] != nets[key]]
    for line in faults:
        print(line)
    if faults:
        sys.exit(1)
    print(f"reset loads: {len(nets)} of {len(nets)} nets as documented")


def cell_lines(first, text, indent):
    wrapped = textwrap.wrap(text, width=100 - len(indent) - 2) or [""]
    return [f"{indent}{first}{wrapped[0]}".rstrip()] + [f"{indent}  {line}" for line in wrapped[1:]]


def write_rows(netlist_path, doc_path):
    nets, root_keys = measure(netlist_path)
    tables = read_tables(doc_path)
    listed = {key for table in tables for row in table["rows"] for key in row["keys"]}

    # Nets that the document lacks go one to a row with the domain and units left empty, copies
    # under the Copy table and roots under the other.
    for key in sorted(set(nets) - listed, key=order):
        copy = key not in root_keys
        table = next((t for t in tables if (t["header"][1] == "Copy") == copy), tables[0])
        table["rows"].append({"cells": ["", f"``{spell(key)}``", "", ""], "keys": [key]})

    for table in tables:
        print(".. list-table::")
        print("\n".join(f"   {option}" for option in table["options"]))
        print()
        rows = [table["header"]]
        for row in table["rows"]:
            rows.append(row["cells"][:-1] + [", ".join(str(nets.get(key, "?")) for key in row["keys"])])
        for cells in rows:
            print("\n".join(cell_lines("* - ", cells[0], "   ")))
            for cell in cells[1:]:
                print("\n".join(cell_lines("- ", cell, "     ")))
        print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["check", "print"])
    parser.add_argument("netlist", help="yosys JSON netlist of the image")
    parser.add_argument("document", help="reStructuredText file with the section " + SECTION)
    args = parser.parse_args()
    if args.mode == "check":
        check(args.netlist, args.document)
    else:
        write_rows(args.netlist, args.document)


if __name__ == "__main__":
    main()
