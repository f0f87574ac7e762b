#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shutil
import sys
import types

parser = argparse.ArgumentParser()
parser.add_argument("routed", help="routed design written by nextpnr-ecp5 --write")
parser.add_argument("report", help="report written by nextpnr-ecp5 --report --detailed-timing-report")
parser.add_argument("--speed", required=True, choices=["7", "8"])
parser.add_argument("--lpf", action="append", default=[], help="constraint file whose FREQUENCY lines give the periods")
parser.add_argument("--out", required=True, help="text report")
parser.add_argument("--depth", type=int, default=3, help="hierarchy levels of an endpoint's group")
parser.add_argument("--trellis", help="Trellis share folder, found from ecppack when not given")
args = parser.parse_args()


def fail(message):
    sys.exit(f"endpoint_report: {message}")


# TRELLIS DATABASE
trellis = args.trellis
if trellis is None:
    ecppack = shutil.which("ecppack")
    if ecppack is None:
        fail("ecppack is not on the path, so the Trellis database cannot be found (give --trellis)")
    trellis = os.path.join(os.path.dirname(os.path.realpath(ecppack)), "..", "share", "trellis")
trellis = os.path.normpath(trellis)
timing_root = os.path.join(trellis, "database", "ECP5", "timing")
grade_root = os.path.join(timing_root, f"speed_{args.speed}")
for path in (os.path.join(grade_root, "cells.json"), os.path.join(grade_root, "interconnect.json"),
             os.path.join(timing_root, "speed_6", "interconnect.json"),
             os.path.join(trellis, "timing", "util", "pip_classes.py")):
    if not os.path.exists(path):
        fail(f"{path} is missing")

# The pip classes come from Trellis' own rule, whose position helper needs pytrellis only to read a
# tile name, so a small parser stands in for it.
tiles = types.ModuleType("tiles")
tiles.pos_from_name = lambda name, size, row_bias, col_bias: tuple(map(int, re.match(r"R(\d+)C(\d+)", name).groups()))
sys.modules["tiles"] = tiles
sys.path.insert(0, os.path.join(trellis, "timing", "util"))
import pip_classes  # noqa: E402

cell_db = json.load(open(os.path.join(grade_root, "cells.json")))
DELAY = {}                                  # (db cell, from pin, to pin) -> ps
SETUP = {}                                  # (db cell, clock pin, pin) -> ps
for db_cell, entries in cell_db.items():
    for entry in entries:
        if entry["type"] == "IOPath":
            pin = entry["from_pin"][1] if isinstance(entry["from_pin"], list) else entry["from_pin"]
            # nextpnr keeps the smaller of the rising and falling maxima.
            DELAY.setdefault((db_cell, pin, entry["to_pin"]), min(entry["rising"][2], entry["falling"][2]))
        elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
            SETUP.setdefault((db_cell, entry["clock"][1], entry["pin"]), entry["setup"][2])


used_cells = set()


def db_delay(db_cell, pin, to_pin):
    used_cells.add(db_cell)
    if (db_cell, pin, to_pin) not in DELAY:
        fail(f"the speed {args.speed} database has no {db_cell} arc {pin} -> {to_pin}")
    return DELAY[(db_cell, pin, to_pin)]


def db_setup(db_cell, clock, pin):
    used_cells.add(db_cell)
    if (db_cell, clock, pin) not in SETUP:
        fail(f"the speed {args.speed} database has no {db_cell} setup of {pin} to {clock}")
    return SETUP[(db_cell, clock, pin)]


# SPLIT SLICE TABLES
# nextpnr splits the SLICE into one cell per LUT, with its arcs taken from these database cells.
COMB = {(pin, "F"): db_delay("SLOGICB", pin + "0", "F0") for pin in "ABCD"}
COMB.update({(pin, "OFX"): db_delay("SLOGICB", pin + "0", "OFX0") for pin in "ABCDM"})
COMB[("F1", "OFX")] = db_delay("SLOGICB", "A1", "OFX0") - db_delay("SLOGICB", "A1", "F1")
COMB[("FXA", "OFX")] = db_delay("SLOGICB", "FXA", "OFX1")
COMB[("FXB", "OFX")] = db_delay("SLOGICB", "FXB", "OFX1")
# Both halves of a carry cell take the lower half's arcs. nextpnr picks the half from the cell's
# cluster position, which a placement read back from JSON does not carry, and its reports show
# FCI -> FCO of 0.06 ns and FCI -> F of 0.33 ns on the upper half as well.
CARRY = {(pin, "F"): db_delay("SCCU2C", pin + "0", "F0") for pin in "ABCD"}
CARRY.update({(pin, "FCO"): db_delay("SCCU2C", pin + "0", "FCO") for pin in "ABCD"})
CARRY[("FCI", "F")] = db_delay("SCCU2C", "FCI", "F0")
CARRY[("FCI", "FCO")] = db_delay("SCCU2C", "FCI", "FCO")
RAMW = {(entry["from_pin"], entry["to_pin"]): min(entry["rising"][2], entry["falling"][2])
        for entry in cell_db["SRAMWB"] if entry["type"] == "IOPath"}

# IOLOGIC and SIOLOGIC have no database cell that nextpnr reads, so its own figures stand in.
IOLOGIC_CLOCK_TO_Q = 500
IOLOGIC_SETUP = 100

# PIP DELAYS
# The chip database rounds each class down to whole picoseconds after a 10 % margin, knows only
# the classes of grade 6, and gives every other pip 50 ps.
known_classes = set(json.load(open(os.path.join(timing_root, "speed_6", "interconnect.json"))))
interconnect = json.load(open(os.path.join(grade_root, "interconnect.json")))
pip_cache = {}


def pip_delay(source, sink, dx, dy):
    key = (source, sink, dx, dy)
    if key not in pip_cache:
        if "FCO" in source or "FCI" in sink or "F5" in source or "FX" in source or "FXA" in sink or "FXB" in sink:
            pip_cache[key] = (0, 0)
        else:
            name = pip_classes.get_pip_class("R50C50_" + source, f"R{50 + dy}C{50 + dx}_{sink}")
            if name in known_classes and name in interconnect:
                data = interconnect[name]
                pip_cache[key] = (int(data["delay"][2] * 1.1), int(data["fanout"][2]))
            else:
                pip_cache[key] = (50, 0)
    return pip_cache[key]


# CLOCK CONSTRAINTS
if not args.lpf:
    fail("give the constraint files with --lpf, whose FREQUENCY lines the report's targets must match")
frequency_line = re.compile(r'FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]*)?)\s*(MHZ|KHZ|HZ)\s*;', re.I)
constrained = {}
for path in args.lpf:
    if not os.path.exists(path):
        fail(f"no constraint file {path}")
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        if not re.match(r"(FREQUENCY|PERIOD)\b", text, re.I):
            continue
        match = frequency_line.fullmatch(text)
        if not match:
            fail(f"{path}:{number}: constraint line not understood: {text}")
        scale = {"mhz": 1e6, "khz": 1e3, "hz": 1.0}[match.group(4).lower()]
        frequency = float(match.group(3)) * scale / 1e6
        if match.group(1).upper() == "PORT":
            constrained[match.group(2) + "$TRELLIS_IO_IN"] = frequency
            constrained["$glbnet$" + match.group(2) + "$TRELLIS_IO_IN"] = frequency
        else:
            constrained[match.group(2)] = frequency

# REPORT
try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    fail(f"cannot read the report {args.report}: {error}")
for section in ("fmax", "critical_paths", "detailed_net_timings"):
    if section not in report:
        fail(f"the report has no {section} section (run nextpnr with --report and --detailed-timing-report)")
periods = {}
for clock, figures in report["fmax"].items():
    target = figures.get("constraint")
    if not isinstance(target, (int, float)) or target <= 0:
        fail(f"the report gives no target frequency for {clock}")
    name = clock[len("$glbnet$"):] if clock.startswith("$glbnet$") and clock not in constrained else clock
    if name not in constrained:
        fail(f"clock {clock} of the report has no FREQUENCY line in {', '.join(args.lpf) or 'any constraint file'}")
    if abs(constrained[name] - target) > 1e-3 * target:
        fail(f"clock {clock}: the report's target {target} MHz differs from the constraint's {constrained[name]} MHz")
    periods[clock] = round(1e6 / target)   # ps

# ROUTED DESIGN
try:
    design = json.load(open(args.routed))
except (OSError, ValueError) as error:
    fail(f"cannot read the routed design {args.routed}: {error}")
modules = [module for module in design.get("modules", {}).values() if "cells" in module]
if len(modules) != 1:
    fail(f"the routed design holds {len(modules)} modules with cells, not one")
cells = modules[0]["cells"]
net_of_bit = {}
routing = {}
for name, info in modules[0].get("netnames", {}).items():
    for bit in info.get("bits", []):
        if isinstance(bit, int):
            net_of_bit.setdefault(bit, name)
    if "ROUTING" in info.get("attributes", {}):
        routing[name] = info["attributes"]["ROUTING"]

driver = {}                                 # net -> (cell, port)
users = collections.defaultdict(list)       # net -> [(cell, port)]
connection = {}                             # (cell, port) -> net
for name, cell in cells.items():
    if "NEXTPNR_BEL" not in cell.get("attributes", {}):
        fail(f"cell {name} is not placed")
    for port, bits in cell.get("connections", {}).items():
        if not bits or not isinstance(bits[0], int) or bits[0] not in net_of_bit:
            continue
        net = net_of_bit[bits[0]]
        connection[(name, port)] = net
        direction = cell["port_directions"].get(port)
        if direction == "output":
            driver[net] = (name, port)
        elif direction == "input":
            users[net].append((name, port))


def parameter(cell, key, default):
    value = cells[cell]["parameters"].get(key, default)
    return value.rstrip() if isinstance(value, str) else value


def integer_parameter(cell, key, default):
    value = parameter(cell, key, None)
    if value is None:
        return default
    return int(value, 2) if re.fullmatch(r"[01]{32}", value) else int(value)


def bel(cell):
    x, y, site = cells[cell]["attributes"]["NEXTPNR_BEL"].split("/")
    return int(x[1:]), int(y[1:]), site


def multiplier_table(name):
    """Database cell of a multiplier, named from its registers as nextpnr's packer names it."""
    inputs = [parameter(name, f"REG_INPUT{side}_CLK", "NONE") != "NONE" for side in "AB"]
    registered_output = parameter(name, "REG_OUTPUT_CLK", "NONE") != "NONE"
    if all(inputs):
        return "MULT18X18D:REGS=" + ("ALL" if registered_output else "INPUT")
    return "MULT18X18D:REGS=" + ("OUTPUT" if registered_output else "NONE")


# CELL TIMING
# Each port gets nextpnr's timing class. Register ports carry (clock port, falling edge, delay).
fallback_ports = collections.defaultdict(set)


def port_timing(name, port):
    """(class, clocking) of a connected port: class is one of clock, ignore, comb_in, comb_out,
    reg_in, reg_out, endpoint, startpoint."""
    cell = cells[name]
    kind = cell["type"]
    output = cell["port_directions"].get(port) == "output"
    connected = lambda p: (name, p) in connection
    if kind == "TRELLIS_COMB":
        mode = parameter(name, "MODE", "LOGIC")
        if port == "WCK":
            return "clock", None
        if port in ("A", "B", "C", "D", "FCI", "FXA", "FXB", "F1", "M"):
            return "comb_in", None
        if port == "F" and not any(connected(p) for p in ("A", "B", "C", "D", "FCI")):
            return "ignore", None
        if port in ("F", "FCO", "OFX"):
            return "comb_out", None
        if port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE") and mode == "DPRAM":
            falling = parameter(name, "WCKMUX", "WCK") == "INV"
            return "reg_in", ("WCK", falling, db_setup("SDPRAME", "WCK", "WD0" if port == "WD" else port))
        return "ignore", None
    if kind == "TRELLIS_FF":
        falling = parameter(name, "CLKMUX", "CLK") in ("INV", "0")
        if port == "CLK":
            return "clock", None
        if port in ("DI", "CE", "LSR", "M"):
            pin = {"DI": "DI0", "M": "M0"}.get(port, port)
            return "reg_in", ("CLK", falling, db_setup("SLOGICB", "CLK", pin))
        if port == "Q":
            return "reg_out", ("CLK", falling, db_delay("SLOGICB", "CLK", "Q0"))
        return "ignore", None
    if kind == "TRELLIS_RAMW":
        if port in ("A0", "A1", "B0", "B1", "C0", "C1", "D0", "D1"):
            return "comb_in", None
        if re.fullmatch(r"WA?DO[0-3]", port):
            return "comb_out", None
        return "ignore", None
    if kind == "TRELLIS_IO":
        if port in ("T", "I"):
            return "endpoint", None
        return ("startpoint", None) if port == "O" else ("ignore", None)
    if kind == "DCCA":
        return {"CLKI": ("comb_in", None), "CLKO": ("comb_out", None)}.get(port, ("ignore", None))
    if kind == "DCSC":
        if port in ("CLK0", "CLK1"):
            return "comb_in", None
        return ("comb_out", None) if port == "DCSOUT" else ("ignore", None)
    if kind == "DP16KD":
        if port in ("CLKA", "CLKB"):
            return "clock", None
        half = port.rstrip("0123456789")[-1]
        if half not in "AB":
            fail(f"DP16KD {name} has a port {port} of neither half")
        if integer_parameter(name, "DATA_WIDTH_A", 18) == 36:
            read_side = output or port in ("OCEB", "CEB") or re.fullmatch(r"ADB([5-9]|1[0-3])", port)
            clock = "CLKB" if read_side else "CLKA"
        else:
            clock = "CLK" + half
        falling = parameter(name, clock + "MUX", "CLK") == "INV"
        table = "DP16KD:REGMODE_A={},REGMODE_B={}".format(parameter(name, "REGMODE_A", "NOREG"),
                                                          parameter(name, "REGMODE_B", "NOREG"))
        if output:
            return "reg_out", (clock, falling, db_delay(table, "CLK" + half, port))
        return "reg_in", (clock, falling, db_setup(table, "CLK" + half, port))
    if kind == "MULT18X18D":
        table = multiplier_table(name)
        clocked = table != "MULT18X18D:REGS=NONE"
        if port in ("CLK0", "CLK1", "CLK2", "CLK3"):
            return "clock", None
        group = None
        if re.fullmatch(r"(CE|RST)[0-3]|SIGNED[AB]", port):
            group = port[:-1] + "0" if port[0] in "CR" else port
        elif re.fullmatch(r"[AB][0-9]+", port):
            group = port[0]
        elif re.fullmatch(r"P[0-9]+", port):
            group = "P"
        if group is None:
            return "ignore", None
        if not clocked:
            return ("comb_out" if group == "P" else "comb_in"), None
        if group == "P":
            return "reg_out", ("CLK0", False, db_delay(table, "CLK0", "P"))
        return "reg_in", ("CLK0", False, db_setup(table, "CLK0", group))
    if kind in ("IOLOGIC", "SIOLOGIC"):
        if port in ("CLK", "ECLK"):
            return "clock", None
        if port in ("IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"):
            return "ignore", None
        fallback_ports[kind].add((name, port))
        return ("reg_out", ("CLK", False, IOLOGIC_CLOCK_TO_Q)) if output else ("reg_in", ("CLK", False, IOLOGIC_SETUP))
    if kind in ("DTR", "USRMCLK", "SEDGA", "GSR", "JTAGG"):
        return ("startpoint", None) if output else ("endpoint", None)
    if kind in ("EHXPLLL", "ALU54B", "OSCG"):
        return "ignore", None
    if kind == "CLKDIVF":
        if port in ("RST", "ALIGNWD"):
            return "endpoint", None
        return "ignore", None
    if kind in ("ECLKSYNCB", "ECLKBRIDGECS"):
        if port in ("STOP", "SEL"):
            return "endpoint", None
        return ("comb_out" if output else "comb_in"), None
    if kind == "TRELLIS_ECLKBUF":
        return ("comb_out" if output else "comb_in"), None
    fail(f"cell type {kind} ({name}) has no timing model")


def comb_delay(name, source, sink):
    kind = cells[name]["type"]
    if kind == "TRELLIS_COMB":
        table = CARRY if parameter(name, "MODE", "LOGIC") == "CCU2" else COMB
        return table.get((source, sink))
    if kind == "TRELLIS_RAMW":
        return RAMW.get((source, sink))
    if kind == "DCCA":
        return 0 if (source, sink) == ("CLKI", "CLKO") else None
    if kind == "DCSC":
        return 0 if source in ("CLK0", "CLK1") and sink == "DCSOUT" else None
    if kind == "MULT18X18D" and multiplier_table(name) == "MULT18X18D:REGS=NONE":
        if re.fullmatch(r"[AB][0-9]+", source) and re.fullmatch(r"P[0-9]+", sink):
            return db_delay("MULT18X18D:REGS=NONE", source[0], "P")
    return None


# ROUTE DELAYS
# A routed net is a tree of wires, each reached by one pip. nextpnr adds each pip's base delay and
# its fanout adder times the pips that leave the pip's source wire.
def route_tree(net):
    text = routing[net].split(";")
    if len(text) % 3:
        fail(f"net {net}: its ROUTING attribute is not a list of wire;pip;strength")
    uphill = {}
    for index in range(0, len(text), 3):
        wire, pip = text[index], text[index + 1]
        if not pip:
            uphill[wire] = None
            continue
        match = re.fullmatch(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\S+)->(-?\d+)_(-?\d+)_(\S+)", pip)
        if not match:
            fail(f"net {net}: pip {pip} not understood")
        x, y, sx, sy, source, dx, dy, sink = match.groups()
        x, y, sx, sy, dx, dy = map(int, (x, y, sx, sy, dx, dy))
        uphill[wire] = (f"X{x + sx}/Y{y + sy}/{source}", source, sink, dx - sx, dy - sy)
    fanout = collections.Counter(step[0] for step in uphill.values() if step)
    delay = {}
    for wire in uphill:
        chain = []
        while wire not in delay:
            step = uphill.get(wire, "missing")
            if step == "missing":
                fail(f"net {net}: a pip leaves wire {wire}, which the route does not hold")
            if step is None:
                delay[wire] = 0
                break
            chain.append(wire)
            if len(chain) > len(uphill):
                fail(f"net {net}: its route has a loop")
            wire = step[0]
        total = delay[wire]
        for wire in reversed(chain):
            source_wire, source, sink, dx, dy = uphill[wire]
            base, adder = pip_delay(source, sink, dx, dy)
            total += base + adder * fanout[source_wire]
            delay[wire] = total
    return delay


trees = {}
route_cache = {}


def sink_wires(name, port):
    """Base names that the cell's port can sit on, as nextpnr names them, most likely first."""
    x, y, site = bel(name)
    kind = cells[name]["type"]
    if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        letter, element = site.split(".")
        slice_index = "ABCD".index(letter[-1])
        lut = 2 * slice_index + (int(element[-1]) if element[-1].isdigit() else 0)
        if kind == "TRELLIS_FF" and port in ("CE", "LSR"):
            return [f"{port}{slice_index}_SLICE"]
        if kind == "TRELLIS_RAMW":
            return [f"{port[0]}{2 * slice_index + int(port[1])}_SLICE"]
        if port == "FCI":
            return ["FCI_SLICE" if slice_index == 0 else f"FCI{letter[-1]}_SLICE"]
        if port == "WD":
            return [f"WD{lut % 2}{letter[-1]}_SLICE"]
        if port.startswith("WAD"):
            return [f"{port}{letter[-1]}_SLICE"]
        if port == "WRE":
            return [f"WRE{slice_index}_SLICE"]
        return [f"{port}{lut}_SLICE"]
    if kind == "DP16KD":
        base = f"{port}_EBR"
    elif kind == "MULT18X18D":
        base = f"{port}_MULT18"
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        base = f"{port}{site[-1]}_{kind}"
    elif kind == "TRELLIS_IO":
        base = {"I": "PADDO", "T": "PADDT"}.get(port, port) + f"{site[-1]}_PIO"
    else:
        base = f"{port}_{site}"
    return ["J" + base, base]


def route_delay(net, name, port):
    key = (net, name, port)
    if key in route_cache:
        return route_cache[key]
    if cells[driver[net][0]]["type"] in ("DCCA", "DCSC"):
        route_cache[key] = 0
        return 0
    if net not in routing:
        fail(f"net {net} has no route, so {name}.{port} cannot be timed")
    if net not in trees:
        trees[net] = route_tree(net)
    tree = trees[net]
    x, y, site = bel(name)
    bases = sink_wires(name, port)
    wires = [f"X{x}/Y{y}/{base}" for base in bases] + [f"X0/Y0/G_{base}" for base in bases]
    found = [wire for wire in wires if wire in tree]
    if found:
        delay = tree[found[0]]
    elif len(tree) == 1 or (cells[name]["type"] == "TRELLIS_COMB" and port in ("FCI", "FXA", "FXB", "F1")):
        # The second half of a slice takes its carry and wide-function inputs over dedicated
        # wires inside the slice, which nextpnr times as zero.
        delay = 0
    else:
        fail(f"net {net}: no wire {wires[0]} for {name}.{port} in its route")
    route_cache[key] = delay
    return delay


# TIMING GRAPH
timing = {}
for key in connection:
    timing[key] = port_timing(*key)

arcs_from = collections.defaultdict(list)   # node -> [(node, "net" or cell delay ps)]
ports_of = collections.defaultdict(list)
for (name, port) in connection:
    ports_of[name].append(port)
for net, source in driver.items():
    for user in users[net]:
        if timing[user][0] not in ("clock", "ignore"):
            arcs_from[source].append((user, "net"))
for name, ports in ports_of.items():
    outputs = [p for p in ports if cells[name]["port_directions"].get(p) == "output"]
    for port in ports:
        if cells[name]["port_directions"].get(port) != "input" or timing[(name, port)][0] in ("clock", "ignore"):
            continue
        for out in outputs:
            delay = comb_delay(name, port, out)
            if delay is not None:
                arcs_from[(name, port)].append(((name, out), delay))

# STARTPOINTS
launch = {}
for key, (kind, clocking) in timing.items():
    if kind == "reg_out":
        clock_net = connection.get((key[0], clocking[0]))
        if clock_net is not None:
            launch[key] = ((clock_net, clocking[1]), clocking[2])
    elif kind == "startpoint":
        launch[key] = (("<async>", False), 0)

# TOPOLOGICAL ORDER
indegree = collections.Counter()
for source, arcs in arcs_from.items():
    for sink, _ in arcs:
        indegree[sink] += 1
order = [node for node in set(arcs_from) | set(indegree) if indegree[node] == 0]
visited = 0
while visited < len(order):
    node = order[visited]
    visited += 1
    for sink, _ in arcs_from.get(node, []):
        indegree[sink] -= 1
        if indegree[sink] == 0:
            order.append(sink)
if any(indegree.values()):
    loop = [f"{c}.{p}" for (c, p), n in indegree.items() if n][:5]
    fail(f"combinational loop through {', '.join(loop)}")

# ARRIVAL TIMES
arrival = collections.defaultdict(dict)     # node -> {domain: (ps, previous node)}
for node, (domain, delay) in launch.items():
    arrival[node][domain] = (delay, None)
for node in order:
    here = arrival.get(node)
    if not here:
        continue
    for sink, how in arcs_from.get(node, []):
        delay = route_delay(connection[node], *sink) if how == "net" else how
        there = arrival[sink]
        for domain, (time, _) in here.items():
            if domain not in there or time + delay > there[domain][0]:
                there[domain] = (time + delay, node)

# ENDPOINTS
# Each endpoint has one capture domain and an arrival for each launch domain that reaches it.
def event(domain):
    clock, falling = domain
    return "<async>" if clock == "<async>" else ("negedge " if falling else "posedge ") + clock


endpoints = {}                              # node -> (capture domain, setup ps)
for key, (kind, clocking) in timing.items():
    if kind == "reg_in":
        clock_net = connection.get((key[0], clocking[0]))
        if clock_net is not None:
            endpoints[key] = ((clock_net, clocking[1]), clocking[2])
    elif kind == "endpoint":
        endpoints[key] = (("<async>", False), 0)

judged = []                                 # (slack, node, launch, capture, period, required)
crossings = collections.Counter()
for node, (capture, setup) in endpoints.items():
    for domain, (time, _) in arrival.get(node, {}).items():
        if domain[0] != capture[0] or capture[0] == "<async>":
            crossings[(event(domain), event(capture))] += 1
            continue
        if capture[0] not in periods:
            fail(f"clock {capture[0]} has paths of its own but no target in the report's fmax section")
        period = periods[capture[0]] // (2 if domain[1] != capture[1] else 1)
        judged.append((period - time - setup, node, domain, capture, period, time + setup))


# AGREEMENT: ENDPOINT ARRIVALS
# The report's net timings hold the arrival at every endpoint for each launch domain that reaches
# it (not the delay of the net alone), and name only the capture edge, so the sorted arrivals of
# each endpoint are compared.
problems = []
reported = collections.defaultdict(list)
reported_net = {}
for entry in report["detailed_net_timings"]:
    for sink in entry.get("endpoints", []):
        try:
            reported[(sink["cell"], sink["port"])].append(round(sink["delay"][1] * 1000))
        except (KeyError, IndexError, TypeError):
            fail(f"the net timing of {entry.get('net')} is malformed")
        reported_net[(sink["cell"], sink["port"])] = entry.get("net")
compared = 0
differing = []
missing = []
for node in endpoints:
    ours = sorted(time for time, _ in arrival.get(node, {}).values())
    if not ours:
        continue
    theirs = sorted(reported.get(node, []))
    if not theirs:
        missing.append(node)
        continue
    compared += 1
    if len(ours) != len(theirs):
        differing.append((abs(ours[-1] - theirs[-1]), node, ours, theirs))
    elif ours != theirs:
        differing.append((max(abs(a - b) for a, b in zip(ours, theirs)), node, ours, theirs))
extra = [node for node in reported if node not in endpoints or not arrival.get(node)]
if missing:
    node = missing[0]
    problems.append(f"the report has no net timing for {len(missing)} endpoints that this analysis times "
                    f"(first {node[0]}.{node[1]} on net {connection[node]})")
if extra:
    node = extra[0]
    problems.append(f"the report times {len(extra)} endpoints that this analysis does not reach "
                    f"(first {node[0]}.{node[1]} on net {reported_net[node]})")
for difference, node, ours, theirs in sorted(differing, key=lambda item: -item[0])[:5]:
    if difference > 100 or len(ours) != len(theirs):
        problems.append(f"arrival at {node[0]}.{node[1]}: ours {[t / 1000 for t in ours]} ns, "
                        f"the report's {[t / 1000 for t in theirs]} ns")


# AGREEMENT: CRITICAL PATHS
def parse_event(text):
    if text == "<async>":
        return ("<async>", False)
    edge, clock = text.split(" ", 1)
    if edge not in ("posedge", "negedge"):
        fail(f"clock event {text} not understood")
    return (clock, edge == "negedge")


worst_of_pair = {}
for entry in judged:
    pair = (entry[2], entry[3])
    if pair not in worst_of_pair or entry[5] > worst_of_pair[pair][5]:
        worst_of_pair[pair] = entry
path_rows = []
named_clocks = set()
for path in report["critical_paths"]:
    launch_domain, capture_domain = parse_event(path["from"]), parse_event(path["to"])
    if launch_domain[0] != capture_domain[0] or launch_domain[0] == "<async>":
        continue
    named_clocks.add(launch_domain[0])
    segments = path.get("path", [])
    if not segments:
        problems.append(f"the critical path {path['from']} -> {path['to']} has no segments")
        continue
    total = round(sum(segment["delay"] for segment in segments) * 1000)
    their_end = (segments[-1]["to"]["cell"], segments[-1]["to"]["port"])
    ours = worst_of_pair.get((launch_domain, capture_domain))
    if ours is None:
        problems.append(f"no path of ours from {path['from']} to {path['to']}, which the report names")
        continue
    difference = ours[5] - total
    at_their_end = [time + endpoints[their_end][1] for domain, (time, _) in arrival.get(their_end, {}).items()
                    if domain == launch_domain] if their_end in endpoints else []
    if ours[1] == their_end:
        verdict = "same endpoint"
    elif at_their_end and at_their_end[0] == ours[5]:
        verdict = "tie, same delay at the report's endpoint"
    else:
        verdict = "other endpoint"
    if abs(difference) > 50:
        verdict += ", more than 0.05 ns apart"
    if abs(difference) > 100:
        problems.append(f"clock {launch_domain[0]}: our worst {path['from']} -> {path['to']} path is "
                        f"{ours[5] / 1000:.3f} ns, the report's {total / 1000:.3f} ns")
    path_rows.append((path["from"], path["to"], their_end, total, ours, difference, verdict))
for clock in sorted(set(report["fmax"]) - named_clocks):
    problems.append(f"the report names no critical path of clock {clock}, so its worst path is not compared")

# CLOCKS
clock_rows = []
failing_by_clock = collections.defaultdict(dict)   # clock -> node -> worst entry
for entry in judged:
    node, capture = entry[1], entry[3]
    if entry[0] < 0:
        known = failing_by_clock[capture[0]].get(node)
        if known is None or entry[0] < known[0]:
            failing_by_clock[capture[0]][node] = entry
for clock in sorted({entry[3][0] for entry in judged}):
    entries = [entry for entry in judged if entry[3][0] == clock]
    nodes = {entry[1] for entry in entries}
    failing = failing_by_clock[clock]
    worst = min(entry[0] for entry in entries)
    ours_fmax = min((1e6 if pair[0][1] == pair[1][1] else 5e5) / entry[5]
                    for pair, entry in worst_of_pair.items() if pair[1][0] == clock)
    clock_rows.append((clock, periods[clock], len(nodes), len(failing), worst,
                       sum(entry[0] for entry in failing.values()), ours_fmax, report["fmax"][clock]["achieved"]))


# GROUPS
def split_name(name):
    parts = name.split(".")
    group = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1][:args.depth]]
    group = ["*" if part.isdigit() else part for part in group]
    rest = ".".join(parts[len(group):])
    rest = re.sub(r"(_TRELLIS_FF|_TRELLIS_IO|_LUT4|_CCU2C|_DPRAM|_RAMW|\$).*", "", rest)
    rest = re.sub(r"\[\d+\]", "[*]", rest)
    rest = re.sub(r"\.\d+(?=\.|$)", ".*", rest)
    return (".".join(group) or "(top)"), (rest or parts[-1])


def source_of(name):
    """File and line of the RTL that a register comes from, which yosys keeps when a flop is named
    after a net of another block."""
    for place in cells[name]["attributes"].get("src", "").split("|"):
        if place and not place.startswith("/"):
            return re.sub(r"(:\d+)\.\d+(-\d+\.\d+)?$", r"\1", place)
    return "no source"


def trace(node, domain):
    hops = []
    while node is not None:
        time, previous = arrival[node][domain]
        hops.append((node, time))
        node = previous
    return hops[::-1]


def kind_label(name):
    kind = cells[name]["type"]
    if kind == "TRELLIS_COMB":
        return {"LOGIC": "LUT4", "CCU2": "CCU2C", "DPRAM": "DPRAM"}.get(parameter(name, "MODE", "LOGIC"), "COMB")
    return {"TRELLIS_FF": "FF", "TRELLIS_RAMW": "RAMW", "TRELLIS_IO": "IO"}.get(kind, kind)


def path_rows_of(entry):
    """Rows (route ps, logic ps, arrival ps, cell, pins, cells in the row) of the worst path into an
    endpoint, with the ripple cells of a carry chain folded into the row that enters the chain, then
    the logic levels and the carry cells of the path."""
    hops = trace(entry[1], entry[2])
    rows = [(0, hops[0][1], hops[0][1], hops[0][0][0], hops[0][0][1], 1)]
    index = 1
    while index < len(hops):
        (cell, pin), time = hops[index]
        route = time - hops[index - 1][1]
        if index + 1 < len(hops):
            (_, out), time_out = hops[index + 1]
            rows.append((route, time_out - time, time_out, cell, f"{pin}->{out}", 1))
            index += 2
        else:
            rows.append((route, endpoints[(cell, pin)][1], time + endpoints[(cell, pin)][1], cell, f"{pin} setup", 1))
            index += 1
    folded = [rows[0]]
    for row in rows[1:]:
        last = folded[-1]
        if row[4] == "FCI->FCO" and row[0] == 0 and len(folded) > 1 and last[4].endswith("FCO"):
            folded[-1] = (last[0], last[1] + row[1], row[2], last[3], last[4], last[5] + 1)
        else:
            folded.append(row)
    levels = sum(1 for row in folded[1:-1] if not row[4].startswith("FCI"))
    carry = sum(row[5] for row in folded[1:-1] if "FC" in row[4])
    return folded, levels, carry


# OUTPUT
def ns(ps):
    return f"{ps / 1000:.3f}"


lines = []
lines.append(f"Endpoint timing of {args.routed}")
lines.append(f"Report {args.report}, speed grade {args.speed}, constraints {', '.join(args.lpf)}")
lines.append(f"Cell delays from {grade_root}:")
lines.append(f"  {', '.join(sorted(used_cells))}.")
lines.append("The slice cells are split into nextpnr's LUT and carry cells, and both halves of a carry cell take")
lines.append("the lower half's arcs, as nextpnr times a placement read back from JSON. Route delays are summed over")
lines.append("the pips of each routed net (Trellis pip classes, 10 % margin, fanout adders) as nextpnr sums them.")
for kind, ports in sorted(fallback_ports.items()):
    lines.append(f"Fallback: {kind} registers take {IOLOGIC_CLOCK_TO_Q / 1000:.2f} ns clock to output and "
                 f"{IOLOGIC_SETUP / 1000:.2f} ns setup (nextpnr's own figures, no database cell): "
                 f"{len({cell for cell, _ in ports})} cells, {len(ports)} register ports.")
lines.append(f"Groups: the endpoint cell's name up to {args.depth} hierarchy levels, with every index as *. yosys")
lines.append("names some flops after a net of another block, so each register also gives its RTL source.")
lines.append("Levels count each LUT, RAM read and multiplier, and each carry chain once.")
lines.append("")
lines.append("CLOCKS")
lines.append(f"{'clock':36s} {'period':>7s} {'endpoints':>9s} {'failing':>8s} {'worst slack':>11s} "
             f"{'total negative':>14s} {'fmax':>7s} {'nextpnr':>7s}")
for clock, period, count, failing, worst, total, ours_fmax, their_fmax in clock_rows:
    lines.append(f"{clock:36s} {ns(period):>7s} {count:9d} {failing:8d} {ns(worst):>11s} {ns(total):>14s} "
                 f"{ours_fmax:7.2f} {their_fmax:7.2f}")
lines.append("Periods are in ns, fmax in MHz. A transfer between the edges of one clock has half the period:")
edge_pairs = collections.defaultdict(lambda: [set(), set(), None, 0])
for entry in judged:
    pair = edge_pairs[(entry[3][0], event(entry[2]).split()[0], event(entry[3]).split()[0])]
    pair[0].add(entry[1])
    if entry[0] < 0:
        pair[1].add(entry[1])
    pair[2] = entry[0] if pair[2] is None else min(pair[2], entry[0])
    pair[3] = entry[4]
for (clock, start, end), (nodes, failing, worst, allowed) in sorted(edge_pairs.items()):
    lines.append(f"  {clock:34s} {start} -> {end}: {len(nodes)} endpoints, {ns(allowed)} ns allowed, "
                 f"{len(failing)} failing, worst slack {ns(worst)} ns")
lines.append("")
lines.append("CROSSINGS (not judged here)")
for (start, end), count in sorted(crossings.items()):
    lines.append(f"  {count:7d}  {start} -> {end}")
lines.append("")
lines.append("AGREEMENT WITH THE REPORT")
exact = compared - len(differing)
lines.append(f"Endpoint arrivals: {compared} endpoints compared, {exact} equal to the picosecond, "
             f"{len(differing)} differing (largest {ns(max([d[0] for d in differing], default=0))} ns), "
             f"{len(missing)} missing from the report, {len(extra)} only in the report.")
for start, end, their_end, total, ours, difference, verdict in path_rows:
    lines.append(f"  {start} -> {end}: report {ns(total)} ns into {their_end[0]}.{their_end[1]}")
    lines.append(f"    ours {ns(ours[5])} ns into {ours[1][0]}.{ours[1][1]}, difference {ns(difference)} ns, {verdict}")
for problem in problems:
    lines.append(f"PROBLEM {problem}")
lines.append("")
lines.append("FAILING ENDPOINTS BY GROUP")
for clock, period, count, failing, worst, total, ours_fmax, their_fmax in clock_rows:
    if not failing:
        continue
    groups = collections.defaultdict(list)
    for node, entry in failing_by_clock[clock].items():
        groups[split_name(node[0])[0]].append(entry)
    order_of_groups = sorted(groups.items(), key=lambda item: (-len(item[1]), min(e[0] for e in item[1])))
    lines.append("")
    lines.append(f"Clock {clock}, period {ns(period)} ns: {failing} failing endpoints in {len(groups)} groups")
    lines.append(f"  {'count':>6s} {'worst':>7s}  group")
    for group, entries in order_of_groups:
        lines.append(f"  {len(entries):6d} {ns(min(e[0] for e in entries)):>7s}  {group}")
    files = collections.defaultdict(list)
    for node, entry in failing_by_clock[clock].items():
        files[source_of(node[0]).split(":")[0]].append(entry[0])
    lines.append(f"  {'count':>6s} {'worst':>7s}  source file of the endpoint register")
    for path, slacks in sorted(files.items(), key=lambda item: (-len(item[1]), min(item[1]))):
        lines.append(f"  {len(slacks):6d} {ns(min(slacks)):>7s}  {path}")
    for group, entries in order_of_groups:
        entry = min(entries, key=lambda e: e[0])
        registers = collections.Counter(f"{split_name(e[1][0])[1]} at {source_of(e[1][0])}" for e in entries)
        rows, levels, carry = path_rows_of(entry)
        logic = sum(row[1] for row in rows)
        route = sum(row[0] for row in rows)
        start_name = rows[0][3]
        lines.append("")
        lines.append(f"  {group}: {len(entries)} endpoints, worst slack {ns(entry[0])} ns")
        lines.append("    registers: " + ", ".join(f"{name} ({n})" for name, n in registers.most_common(6))
                     + (", ..." if len(registers) > 6 else ""))
        lines.append(f"    worst path from {start_name} ({event(entry[2])}) to {entry[1][0]}.{entry[1][1]} "
                     f"({event(entry[3])}, {ns(entry[4])} ns allowed):")
        lines.append(f"    {levels} levels ({carry} carry cells), logic {ns(logic)} ns, routing {ns(route)} ns "
                     f"of {ns(entry[5])} ns")
        lines.append(f"      {'route':>6s} {'logic':>6s} {'arrival':>7s}  cell")
        for route_ps, logic_ps, time, cell, pins, folded_cells in rows:
            more = f", {folded_cells} carry cells" if folded_cells > 1 else ""
            lines.append(f"      {ns(route_ps):>6s} {ns(logic_ps):>6s} {ns(time):>7s}  {cell} "
                         f"({kind_label(cell)} {pins}{more})")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# SUMMARY
print("\n".join(lines[lines.index("CLOCKS"):lines.index("FAILING ENDPOINTS BY GROUP")]))
for problem in problems:
    print(f"endpoint_report: {problem}", file=sys.stderr)
sys.exit(1 if problems else 0)
