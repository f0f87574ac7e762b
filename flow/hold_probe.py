#!/usr/bin/env python3
import json
import re
import sys

from report_files import read

CASES = [("late capture", 1, True), ("late launch", 0, False)]
CLOCK_PATH = re.compile(r"^clock path (\S+)_TRELLIS_FF_Q from \S+: routing ([0-9.]+) ns, (\d+) LUTs$", re.M)
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations", re.M)
HOLD_TOTAL = re.compile(r"^Info:\s+hold\s+-?[0-9.]+\s+(-?[0-9.]+) ", re.M)


def main():
    folder = sys.argv[1]
    failed = False
    print(f"{'case':14} {'launch clock':>13} {'capture clock':>14} {'data':>9} {'hold slack':>10}  nextpnr hold check")
    for name, late_capture, violation in CASES:
        log = read(f"{folder}/pnr{late_capture}.log", "hold-probe")
        clocks = dict((cell, (float(routing), int(luts)))
                      for cell, routing, luts in CLOCK_PATH.findall(read(f"{folder}/clocks{late_capture}.txt", "hold-probe")))
        report = json.loads(read(f"{folder}/report{late_capture}.json", "hold-probe"))
        if "Program finished normally" not in log or set(clocks) != {"launch", "capture"}:
            sys.exit(f"hold-probe: {name}: nextpnr did not finish or the clock paths were not printed")

        # The clock-to-clock segment of the path between the two registers is the LUT delay of
        # the chain, whatever sign nextpnr gives it.
        paths = [p for p in report.get("critical_paths", [])
                 if any(s["type"] == "clk-to-clk" for s in p["path"])]
        if len(paths) != 1:
            sys.exit(f"hold-probe: {name}: no single path between the two registers in the report")
        segments = paths[0]["path"]
        chain = abs(sum(s["delay"] for s in segments if s["type"] == "clk-to-clk"))
        data = sum(s["delay"] for s in segments if s["type"] in ("clk-to-q", "routing"))

        # Arrival of each clock after the pin net, from nextpnr's own routed delays.
        arrival = {}
        for cell, (routing, luts) in clocks.items():
            arrival[cell] = routing + (chain if luts else 0.0)
        slack = arrival["launch"] + data - arrival["capture"]

        count = HOLD_COUNT.search(log)
        reported = int(count.group(1)) if count else 0
        worst = HOLD_TOTAL.findall(log)
        if reported:
            verdict = f"{reported} violation, {float(worst[0]):.2f} ns" if worst else f"{reported} violation"
        else:
            verdict = "no violation"
        if (reported > 0) != violation:
            verdict += "  WRONG"
            failed = True
        print(f"{name:14} {arrival['launch']:10.2f} ns {arrival['capture']:11.2f} ns {data:6.2f} ns {slack:7.2f} ns  {verdict}")

    if failed:
        print("hold-probe: nextpnr's hold check does not match the routed clock delays")
        return 1
    print("hold-probe: nextpnr reports the planted violation and only that")
    return 0


if __name__ == "__main__":
    sys.exit(main())
