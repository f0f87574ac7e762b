#!/usr/bin/env python3
import copy
import json
import os
import shutil
import sys

if len(sys.argv) != 2:
    sys.exit("make_endpoint_cases: give the folder to write the cases into")
OUT = sys.argv[1]

# TRELLIS DATABASE
# The report of the good case is worked out here from the speed 8 database with the pip classes
# named by hand, apart from flow/endpoint_report.py, which derives them from the wire names.
ecppack = shutil.which("ecppack")
if ecppack is None:
    sys.exit("make_endpoint_cases: ecppack is not on the path, so the Trellis database cannot be found")
SHARE = os.path.join(os.path.dirname(os.path.realpath(ecppack)), "..", "share")
TIMING = os.path.join(SHARE, "trellis", "database", "ECP5", "timing")
cells_db = json.load(open(os.path.join(TIMING, "speed_8", "cells.json")))
interconnect = json.load(open(os.path.join(TIMING, "speed_8", "interconnect.json")))


def cell_delay(cell, source, sink):
    for entry in cells_db[cell]:
        if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
            return min(entry["rising"][2], entry["falling"][2])
    sys.exit(f"make_endpoint_cases: no {cell} arc {source} -> {sink}")


def pip(cls, fanout):
    if cls is None:
        return 50
    return int(interconnect[cls]["delay"][2] * 1.1) + fanout * int(interconnect[cls]["fanout"][2])


CLOCK_TO_Q = cell_delay("SLOGICB", "CLK", "Q0")
LUT_A = cell_delay("SLOGICB", "A0", "F0")
LUT_B = cell_delay("SLOGICB", "B0", "F0")
SLICE = pip("slice_internal", 1)

# DESIGN
# launch_reg and capture_reg feed logic_lut, whose output capture_reg takes on the rising edge of
# clk and other_reg on clk2 (a crossing), and half_reg takes launch_reg on the falling edge of clk.
# The placement is not legal (clk and its inverse share a tile), which the analysis does not check.
nets = {"clk": 1, "clk2": 2, "a": 3, "y": 4, "q": 5}


def cell(kind, bel, parameters, ports):
    directions = {port: ("output" if port in ("Q", "F", "O") else "input") for port in ports}
    return {"hide_name": 0, "type": kind, "parameters": parameters,
            "attributes": {"NEXTPNR_BEL": bel, "src": "tests/cases/make_endpoint_cases.py:1.1"},
            "port_directions": directions, "connections": {port: [nets[net]] for port, net in ports.items()}}


flop = {"GSR": "DISABLED", "CEMUX": "1", "CLKMUX": "CLK", "LSRMUX": "LSR", "REGSET": "RESET", "SD": "0 "}
cells = {
    "clk_pad": cell("TRELLIS_IO", "X0/Y20/PIOA", {"DIR": "INPUT"}, {"O": "clk"}),
    "clk2_pad": cell("TRELLIS_IO", "X0/Y21/PIOA", {"DIR": "INPUT"}, {"O": "clk2"}),
    "core.launch_reg": cell("TRELLIS_FF", "X10/Y10/SLICEA.FF0", flop, {"CLK": "clk", "Q": "a"}),
    "core.logic_lut": cell("TRELLIS_COMB", "X11/Y10/SLICEB.K0", {"INITVAL": "0110011001100110", "MODE": "LOGIC"},
                           {"A": "a", "B": "q", "F": "y"}),
    "core.capture_reg": cell("TRELLIS_FF", "X11/Y10/SLICEB.FF0", flop, {"CLK": "clk", "DI": "y", "Q": "q"}),
    "core.half_reg": cell("TRELLIS_FF", "X11/Y10/SLICEC.FF0", dict(flop, CLKMUX="INV"), {"CLK": "clk", "M": "a"}),
    "side.other_reg": cell("TRELLIS_FF", "X12/Y10/SLICEA.FF0", flop, {"CLK": "clk2", "DI": "y"}),
}


def route(*steps):
    """ROUTING attribute from (wire, pip) steps, the source wire first with no pip."""
    return ";".join(f"{wire};{through};1" for wire, through in steps)


routes = {
    "clk": route(("X0/Y20/PADDIA_PIO", "")),
    "clk2": route(("X0/Y21/PADDIA_PIO", "")),
    "a": route(("X10/Y10/Q0_SLICE", ""), ("X10/Y10/Q0", "X10/Y10/0_0_Q0_SLICE->0_0_Q0"),
               ("X11/Y10/H01E0101", "X10/Y10/0_0_Q0->1_0_H01E0101"), ("X11/Y10/A2", "X11/Y10/0_0_H01E0101->0_0_A2"),
               ("X11/Y10/A2_SLICE", "X11/Y10/0_0_A2->0_0_A2_SLICE"), ("X11/Y10/M4", "X11/Y10/0_0_H01E0101->0_0_M4"),
               ("X11/Y10/M4_SLICE", "X11/Y10/0_0_M4->0_0_M4_SLICE")),
    "y": route(("X11/Y10/F2_SLICE", ""), ("X11/Y10/F2", "X11/Y10/0_0_F2_SLICE->0_0_F2"),
               ("X11/Y10/DI2", "X11/Y10/0_0_F2->0_0_DI2"), ("X11/Y10/DI2_SLICE", "X11/Y10/0_0_DI2->0_0_DI2_SLICE"),
               ("X12/Y10/H01E0101", "X11/Y10/0_0_F2->1_0_H01E0101"), ("X12/Y10/DI0", "X12/Y10/0_0_H01E0101->0_0_DI0"),
               ("X12/Y10/DI0_SLICE", "X12/Y10/0_0_DI0->0_0_DI0_SLICE")),
    "q": route(("X11/Y10/Q2_SLICE", ""), ("X11/Y10/Q2", "X11/Y10/0_0_Q2_SLICE->0_0_Q2"),
               ("X11/Y10/B2", "X11/Y10/0_0_Q2->0_0_B2"), ("X11/Y10/B2_SLICE", "X11/Y10/0_0_B2->0_0_B2_SLICE")),
}
design = {"creator": "tests/cases/make_endpoint_cases.py", "modules": {"top": {
    "attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": cells,
    "netnames": {name: {"hide_name": 0, "bits": [bit], "attributes": {"ROUTING": routes[name]}}
                 for name, bit in nets.items()}}}}

# EXPECTED TIMING (ps)
# H01E0101 of net a fans out to two pips, F2 of net y too.
a_to_lut = SLICE + pip("q_to_span1he_e1", 1) + pip("span1he_to_a", 2) + SLICE
a_to_half = SLICE + pip("q_to_span1he_e1", 1) + pip("span1he_to_m", 2) + SLICE
q_to_lut = SLICE + pip("q_to_b", 1) + SLICE
y_to_capture = SLICE + pip(None, 2) + SLICE
y_to_other = SLICE + pip("f_to_span1he_e1", 2) + pip(None, 1) + SLICE
via_a = CLOCK_TO_Q + a_to_lut + LUT_A
via_q = CLOCK_TO_Q + q_to_lut + LUT_B
lut_out = max(via_a, via_q)
capture = lut_out + y_to_capture
half = CLOCK_TO_Q + a_to_half
PERIOD = 1250                               # 800 MHz, which both capture_reg and half_reg miss
if not (capture > PERIOD and 2 * half > PERIOD):
    sys.exit(f"make_endpoint_cases: the delays ({capture}, {half} ps) no longer miss the 1.25 ns period")


def segment(kind, delay, source, sink, net=None):
    item = {"type": kind, "delay": delay / 1000, "from": {"cell": source[0], "port": source[1], "loc": [0, 0]},
            "to": {"cell": sink[0], "port": sink[1], "loc": [0, 0]}}
    if net:
        item.update(net=net, sources=[])
    return item


start, via = (("core.launch_reg", "Q"), ("core.logic_lut", "A")) if via_a >= via_q else \
    (("core.capture_reg", "Q"), ("core.logic_lut", "B"))
worst_path = [segment("clk-to-q", CLOCK_TO_Q, start, start),
              segment("routing", (a_to_lut if via[1] == "A" else q_to_lut), start, via, "a" if via[1] == "A" else "q"),
              segment("logic", LUT_A if via[1] == "A" else LUT_B, via, ("core.logic_lut", "F")),
              segment("routing", y_to_capture, ("core.logic_lut", "F"), ("core.capture_reg", "DI"), "y"),
              segment("setup", 0, ("core.capture_reg", "DI"), ("core.capture_reg", "DI"))]


def sink(name, port, event, delay):
    return {"cell": name, "port": port, "event": event, "delay": [delay / 1000, delay / 1000]}


report = {
    "utilization": {},
    "fmax": {"clk": {"achieved": min(1e6 / capture, 5e5 / half), "constraint": 800}},
    "critical_paths": [{"from": "posedge clk", "to": "posedge clk", "path": worst_path}],
    "detailed_net_timings": [
        {"net": "a", "driver": "core.launch_reg", "port": "Q", "event": "posedge clk", "sources": [],
         "endpoints": [sink("core.half_reg", "M", "negedge clk", half)]},
        {"net": "y", "driver": "core.logic_lut", "port": "F", "event": "posedge clk", "sources": [],
         "endpoints": [sink("core.capture_reg", "DI", "posedge clk", capture),
                       sink("side.other_reg", "DI", "posedge clk2", lut_out + y_to_other)]},
    ],
}
constraints = 'LOCATE COMP "clk" SITE "A1";\nFREQUENCY NET "clk" 800 MHz;\nFREQUENCY NET "clk2" 100 MHz;\n'


# CASES
# Each bad case changes one file of the good case, and expect holds the words of its refusal.
def write(case, routed, timing, lpf, expect=None):
    folder = os.path.join(OUT, case)
    os.makedirs(folder, exist_ok=True)
    json.dump(routed, open(os.path.join(folder, "routed.json"), "w"), indent=1)
    text = timing if isinstance(timing, str) else json.dumps(timing, indent=1)
    open(os.path.join(folder, "report.json"), "w").write(text)
    open(os.path.join(folder, "clocks.lpf"), "w").write(lpf)
    if expect:
        open(os.path.join(folder, "expect"), "w").write(expect + "\n")


write("good", design, report, constraints)

text = json.dumps(report, indent=1)
write("report_truncated", design, text[:len(text) // 2], constraints, "cannot read the report")

bad = copy.deepcopy(report)
bad["detailed_net_timings"] = [net for net in bad["detailed_net_timings"] if net["net"] != "y"]
write("net_timing_missing", design, bad, constraints, "the report has no net timing for 2 endpoints")

bad = copy.deepcopy(design)
bad["modules"]["top"]["cells"]["core.logic_lut"]["type"] = "TRELLIS_SLICE"
write("unknown_cell", bad, report, constraints, "cell type TRELLIS_SLICE (core.logic_lut) has no timing model")

write("constraint_line", design, report, constraints.replace("800 MHz;", "800;"), "constraint line not understood")

bad = copy.deepcopy(report)
bad["fmax"]["clk"]["constraint"] = 400
write("period_mismatch", design, bad, constraints, "differs from the constraint")

bad = copy.deepcopy(report)
bad["critical_paths"][0]["path"][3]["delay"] += 0.2
write("worst_path_off", design, bad, constraints, "our worst posedge clk -> posedge clk path is")

bad = copy.deepcopy(report)
bad["detailed_net_timings"][0]["endpoints"][0]["delay"][1] += 0.2
write("arrival_off", design, bad, constraints, "arrival at core.half_reg.M")

bad = copy.deepcopy(design)
routing = bad["modules"]["top"]["netnames"]["a"]["attributes"]
routing["ROUTING"] = routing["ROUTING"].replace("X10/Y10/Q0;X10/Y10/0_0_Q0_SLICE->0_0_Q0;1;", "")
write("route_broken", bad, report, constraints, "a pip leaves wire X10/Y10/Q0, which the route does not hold")

print(f"make_endpoint_cases: good case and 8 bad cases in {OUT}; capture_reg {capture} ps, half_reg {half} ps")
