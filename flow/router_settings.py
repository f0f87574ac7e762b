#!/usr/bin/env python3
"""Put router2's settings into a netlist for nextpnr, or check that a routed netlist ran with them."""

import argparse
import json
import sys

# nextpnr reads router2's settings from the netlist only, and writes back every setting it used,
# with its default where none was given. A misspelt name therefore shows up as a default value.
SETTINGS = {
    "router2/initCurrCongWeight": 1,
    "router2/currCongWeightMult": 1.06,
    "router2/histCongWeight": 0.25,
    "router2/bbMargin/x": 8,
    "router2/bbMargin/y": 8,
}


def top_module(design, path):
    top = [module for module in design["modules"].values() if "top" in module.get("attributes", {})]
    if len(top) != 1:
        sys.exit("router_settings: %s has %d top modules" % (path, len(top)))
    return top[0]


def write(source, target):
    design = json.load(open(source))
    top_module(design, source)["settings"] = {name: str(value) for name, value in SETTINGS.items()}
    json.dump(design, open(target, "w"))


# ROUTING RUN
# A placed design keeps the settings of the run that placed it, and they override the command line
# of the run that loads it, so the router is named here as well as timing_driven.
ROUTING = {"timing_driven": "0", "router": "router2"}


def update(source, target, changes):
    design = json.load(open(source))
    top_module(design, source)["settings"].update(changes)
    json.dump(design, open(target, "w"))


# PROBES
# A probe routes a placed design again with other settings (name=value, router2's names without
# their prefix, or timing_driven), written over those of the flow.
def probe_settings(pairs):
    changes = {}
    for pair in pairs:
        name, value = pair.split("=", 1)
        changes[name if name == "timing_driven" else "router2/" + name] = value
    return changes


def check(routed, routing):
    used = top_module(json.load(open(routed)), routed).get("settings", {})
    wrong = []
    if routing:
        for name, value in ROUTING.items():
            found = used.get(name, "missing").strip()
            # nextpnr writes a flag as a 32-digit binary number.
            if found.isdigit() and value.isdigit():
                same = int(found, 2) == int(value)
            else:
                same = found == value
            if not same:
                wrong.append("%s is %s, not %s" % (name, found, value))
    for name, value in SETTINGS.items():
        if name not in used:
            wrong.append("%s missing" % name)
        elif abs(float(used[name]) - value) > 1e-6:
            wrong.append("%s is %s, not %s" % (name, used[name].strip(), value))
    for line in wrong:
        print("FAIL router settings: %s" % line)
    if wrong:
        sys.exit(1)
    print("router settings: %d of %d as set" % (len(SETTINGS), len(SETTINGS)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    put = commands.add_parser("write")
    put.add_argument("source")
    put.add_argument("target")
    route = commands.add_parser("timing")
    route.add_argument("source")
    route.add_argument("target")
    trial = commands.add_parser("probe")
    trial.add_argument("source")
    trial.add_argument("target")
    trial.add_argument("pairs", nargs="*")
    test = commands.add_parser("check")
    test.add_argument("--routing", action="store_true", help="also check the routing run's settings")
    test.add_argument("routed")
    args = parser.parse_args()
    if args.command == "write":
        write(args.source, args.target)
    elif args.command == "timing":
        update(args.source, args.target, ROUTING)
    elif args.command == "probe":
        update(args.source, args.target, probe_settings(args.pairs))
    else:
        check(args.routed, args.routing)


if __name__ == "__main__":
    main()
