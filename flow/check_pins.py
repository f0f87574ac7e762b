#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS15": "1.5"}
SIDE_BANKS = {2, 3, 6, 7}
LINK_BANK = {0: 7, 1: 6, 2: 2, 3: 3}
FLASH_FUNCTIONS = {"D0/MOSI/IO0", "D1/MISO/IO1", "SN/CSN"}
REQUIRED_FUNCTION = {"link_frame[0]": "ULC_GPLL0T_IN", "link_frame[2]": "URC_GPLL0T_IN", "osc_25m": "LRC_GPLL0T_IN"}
CLOCK_PORTS = ["link_frame[0]", "link_frame[1]", "link_frame[2]", "link_frame[3]", "osc_25m", "rgmii_rxc"]


def top_ports(path):
    text = open(path).read()
    header = text[text.index("module scp_top"):]
    header = header[header.index(") (") + 3:header.index(");")]
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        name = match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            ports += [f"{name}[{i}]" for i in range(low, high + 1)]
        else:
            ports.append(name)
    return ports


def iologic_missing(db_path):
    """Pin sites in configuration-area I/O tiles whose IOLOGIC has no configuration bits."""
    folder = os.path.dirname(db_path)
    grid = json.load(open(os.path.join(folder, "tilegrid.json")))
    tiledata = os.path.join(os.path.dirname(folder), "tiledata")
    missing = set()
    for name, tile in grid.items():
        match = re.match(r"MIB_R(\d+)C(\d+):SPIC", name)
        if not match:
            continue
        words = open(os.path.join(tiledata, tile["type"], "bits.db")).read()
        for site in tile["sites"]:
            if site["name"].startswith("IOLOGIC") and f'{site["name"]}.' not in words:
                missing.add((int(match.group(1)), int(match.group(2)), site["name"][-1]))
    return missing


def parse_lpf(path):
    sites, options, frequencies, errors = {}, {}, set(), []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            errors.append(f"line {number}: no closing semicolon")
            continue
        line = line[:-1].strip()
        if match := re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', line):
            if match.group(1) in sites:
                errors.append(f"line {number}: {match.group(1)} located twice")
            sites[match.group(1)] = match.group(2)
        elif match := re.fullmatch(r'IOBUF PORT "([^"]+)"((?:\s+\w+=\S+)+)', line):
            options[match.group(1)] = dict(item.split("=", 1) for item in match.group(2).split())
        elif match := re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) MHz', line):
            if match.group(1) == "PORT":
                frequencies.add(match.group(2))
            expected = CLOCK_MHZ.get(match.group(2))
            if expected is None:
                errors.append(f"line {number}: {match.group(2)} is not a clock of the plan")
            elif float(match.group(3)) != expected:
                errors.append(f"line {number}: {match.group(2)} at {match.group(3)} MHz, plan has {expected:g} MHz")
        elif line.startswith("SYSCONFIG "):
            pass
        else:
            errors.append(f"line {number}: not understood: {line}")
    return sites, options, frequencies, errors


# CLOCK PLAN
# Frequencies of the clock and reset plan; clk_proc, which is clk_out, is in constraints/clocks.lpf.
CLOCK_MHZ = {
    "link_frame[0]": 40, "link_frame[1]": 40, "link_frame[2]": 40, "link_frame[3]": 40,
    "osc_25m": 25, "rgmii_rxc": 125,
    "clk_edge[0]": 280, "clk_edge[2]": 280, "clk_word_group[0]": 80, "clk_word_group[2]": 80,
    "clk_xing": 40, "clk_out": 80, "clk_out90": 80, "clocks.clk_out_fb": 75, "clocks.clk_out_fb90": 75,
    "clk_eth": 125, "clk_eth90": 125,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("top")
    parser.add_argument("--db", default=os.environ.get("TRELLIS_IODB", DEFAULT_DB))
    parser.add_argument("--expect-fail", action="store_true", help="succeed only if the check reports exactly the planted faults the file lists")
    args = parser.parse_args()

    db = json.load(open(args.db))
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    package = db["packages"][PACKAGE]
    by_site = {(s["row"], s["col"], s["pio"]): pin for pin, s in package.items()}

    def info(pin):
        site = package[pin]
        return meta[(site["row"], site["col"], site["pio"])], site

    no_iologic = iologic_missing(args.db)
    ports = top_ports(args.top)
    sites, options, frequencies, errors = parse_lpf(args.lpf)
    used = {}
    bank_vccio = {}

    # EVERY PORT PLACED WITH AN I/O TYPE
    for port in ports:
        if port not in sites:
            errors.append(f"{port}: no LOCATE")
            continue
        if "IO_TYPE" not in options.get(port, {}):
            errors.append(f"{port}: no IO_TYPE")
            continue
        pin = sites[port]
        io_type = options[port]["IO_TYPE"]
        if pin not in package:
            errors.append(f"{port}: pin {pin} is not in {PACKAGE}")
            continue
        pio, site = info(pin)
        bank = pio["bank"]
        claimed = [pin]

        # DIFFERENTIAL PAIRS
        if io_type == "LVDS":
            if site["pio"] not in ("A", "C"):
                errors.append(f"{port}: LVDS on {pin}, which is not the true pin of a pair")
            elif bank not in SIDE_BANKS:
                errors.append(f"{port}: LVDS input on {pin} in bank {bank}, outside the left and right banks")
            else:
                partner = {"A": "B", "C": "D"}[site["pio"]]
                claimed.append(by_site[(site["row"], site["col"], partner)])
        for taken in claimed:
            if taken in used:
                errors.append(f"{port}: pin {taken} already used by {used[taken]}")
            used[taken] = port

        # BANK VOLTAGE
        if io_type not in VCCIO:
            errors.append(f"{port}: I/O type {io_type} is not in the plan")
        else:
            voltage = VCCIO[io_type]
            if bank_vccio.setdefault(bank, (voltage, port))[0] != voltage:
                errors.append(f"{port}: {io_type} needs VCCIO {voltage} V in bank {bank}, "
                              f"which {bank_vccio[bank][1]} sets to {bank_vccio[bank][0]} V")

        # PLAN RULES
        function = pio.get("function", "")
        if port in REQUIRED_FUNCTION and function != REQUIRED_FUNCTION[port]:
            errors.append(f"{port}: on {pin} ({function or 'no function'}), plan needs {REQUIRED_FUNCTION[port]}")
        if match := re.fullmatch(r"link_(data|check|frame)\[(\d+)\]", port):
            group = int(match.group(2)) // 8 if match.group(1) == "data" else int(match.group(2))
            if io_type != "LVDS" or bank != LINK_BANK[group]:
                errors.append(f"{port}: {io_type} in bank {bank}, plan needs LVDS in bank {LINK_BANK[group]}")
        elif match := re.fullmatch(r"trig_(data|frame|clk)\[(\d+)\]", port):
            group = int(match.group(2)) // 20 if match.group(1) == "data" else int(match.group(2))
            allowed = {0, 1} if group < 3 else {4, 8}
            if io_type != "LVCMOS15" or bank not in allowed:
                errors.append(f"{port}: {io_type} in bank {bank}, plan needs LVCMOS15 in banks {sorted(allowed)}")
            if bank == 8 and function in FLASH_FUNCTIONS:
                errors.append(f"{port}: on configuration flash pin {pin} ({function})")
            if (site["row"], site["col"], site["pio"]) in no_iologic:
                errors.append(f"{port}: pin {pin} has no IOLOGIC configuration bits for its ODDRX1F")
        else:
            if io_type != "LVCMOS25" or bank not in SIDE_BANKS - {6, 7}:
                errors.append(f"{port}: {io_type} in bank {bank}, plan needs LVCMOS25 on the right side")

    # NOTHING EXTRA, CLOCKS CONSTRAINED
    for port in sites:
        if port not in ports:
            errors.append(f"{port}: located but not a port of scp_top")
    for port in CLOCK_PORTS:
        if port not in frequencies:
            errors.append(f"{port}: clock input without FREQUENCY")
    bottom = [p for p in ports if p in sites and sites[p] in package and info(sites[p])[0]["bank"] in (4, 8)]
    if len(bottom) != 22:
        errors.append(f"banks 4 and 8 carry {len(bottom)} lines, plan has 22 (trigger group 3)")

    for error in errors:
        print(f"check_pins: {error}")
    print(f"check_pins: {len(ports)} ports, {len(used)} pins, {len(errors)} faults in {args.lpf}")
    if args.expect_fail:
        # Every planted fault must be reported and nothing else, so a stale file fails too.
        planted = re.findall(r"^# PLANTED (.+)$", open(args.lpf).read(), flags=re.M)
        if not planted:
            print("check_pins: the file lists no planted faults")
            return 1
        missed = [p for p in planted if not any(p in e for e in errors)]
        extra = [e for e in errors if not any(p in e for p in planted)]
        for p in missed:
            print(f"check_pins: planted fault not reported: {p}")
        for e in extra:
            print(f"check_pins: fault that was not planted: {e}")
        if missed or extra:
            return 1
        print(f"check_pins: all {len(planted)} planted faults were reported, and no other")
        return 0
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
