#!/usr/bin/env python3
import re
import sys

from report_files import read

VCO_NS = 25.0 / 12.0
STEP_NS = VCO_NS / 8.0
# Largest delay left after the lead that the handover and latency budgets allow for. One lead
# serves both speed grades, whose routes differ by about 0.58 ns, and a route changes from run to
# run by about 0.13 ns.
TOLERANCE_NS = 0.5
PORTS = 14

# Phase of each clock output of PLL_LL against the feedback output, in eighths of a VCO period,
# when the PLL has no delay to cancel.
NOMINAL = {"clk_xing": 0, "clk_proc": 0, "clocks.pll_clkos": 0, "clocks.pll_out": 0, "clocks.pll_out90": 12}

PLL = re.compile(r"^(image )?pll (\S+) (\S+) CLKI_DIV (\d+) CLKFB_DIV (\d+) FEEDBK_PATH (\S+)$", re.M)
OUTPUT = re.compile(r"^(image )?output (\S+) (CLKOP|CLKOS2|CLKOS3|CLKOS) (\S+) div (\d+) cphase (\d+) fphase (\d+)$",
                    re.M)
ROUTE = re.compile(r"^(route|image) (\S+)\.(CLKI|CLKFB) (\S+): ([0-9.]+) ns,.* (\d+) general$", re.M)
FMAX = re.compile(r"^Info: Max frequency for clock\s+'([^']+)': [0-9.]+ MHz \((PASS|FAIL) at", re.M)
PIN = re.compile(r"^Info: pin '[^']+' constrained to Bel", re.M)


def refuse(speed, text):
    print(f"clock-probe: speed {speed}: {text}")
    return False, []


def lead_eighths(outputs, feedback):
    """Lead of every clock output of PLL_LL over its nominal phase, in eighths of a VCO period."""
    reference = 8 * (feedback["cphase"] - feedback["div"] + 1) + feedback["fphase"]
    leads = {}
    for port, output in outputs.items():
        if output is feedback:
            continue
        if output["net"] not in NOMINAL:
            return None, f"PLL_LL {port} drives {output['net']}, which the probe does not know"
        period = 8 * output["div"]
        offset = 8 * (output["cphase"] - output["div"] + 1) + output["fphase"] - reference
        lead = (NOMINAL[output["net"]] - offset) % period
        leads[port] = lead - period if lead > period // 2 else lead
    return leads, ""


def check(folder, speed, image_only):
    text = read(f"{folder}/routes{speed}.txt", "clock-probe")
    log = read(f"{folder}/pnr{speed}.log", "clock-probe")
    if "nextpnr exit status 0" not in text or "Program finished normally" not in log:
        return refuse(speed, "nextpnr did not finish")
    if not image_only:
        clocks = FMAX.findall(log)
        if not clocks or any(verdict != "PASS" for _, verdict in clocks):
            return refuse(speed, "a clock misses its constraint, or no clock was timed")
        placed = len(PIN.findall(log))
        if placed != PORTS:
            return refuse(speed, f"{placed} of {PORTS} ports placed by the constraints")

    # The settings of PLL_LL come from the image itself when only the image is checked.
    source = "image " if image_only else ""
    plls = [match[1:] for match in PLL.findall(text) if match[0] == source]
    by_site = {bel.split("/")[-1]: name for name, bel, *_ in plls}
    feedback_path = {name: path for name, _, _, _, path in plls}
    if "EHXPLL_UL" not in by_site or "EHXPLL_LL" not in by_site:
        return refuse(speed, "PLL_UL or PLL_LL not found in the routed design")
    upper, lower = by_site["EHXPLL_UL"], by_site["EHXPLL_LL"]

    routes = {}
    for kind, cell, port, net, delay, general in ROUTE.findall(text):
        routes[(kind, cell, port)] = (net, float(delay), int(general))
    if image_only:
        if ("image", lower, "CLKI") not in routes:
            return refuse(speed, "no routed delay into the CLKI of PLL_LL in the image")
        kinds = ["image"]
    else:
        if ("route", upper, "CLKI") not in routes or ("route", lower, "CLKI") not in routes:
            return refuse(speed, "no routed delay into the CLKI of PLL_UL or PLL_LL")
        kinds = [kind for kind in ("route", "image") if (kind, lower, "CLKI") in routes]
    for kind in kinds:
        if (kind, upper, "CLKI") not in routes:
            return refuse(speed, f"the {kind} has no delay into the CLKI of PLL_UL")
        net, _, general = routes[(kind, upper, "CLKI")]
        if not net.startswith("link_frame[0]") or general != 0:
            return refuse(speed, f"frame clock 0 does not reach PLL_UL on its dedicated input ({kind}: {net}, "
                                 f"{general} general routing wires)")
        if not routes[(kind, lower, "CLKI")][0].startswith("link_frame[0]"):
            return refuse(speed, f"PLL_LL does not take frame clock 0 ({kind})")

    outputs = {}
    for prefix, cell, port, net, div, cphase, fphase in OUTPUT.findall(text):
        if prefix == source and cell == lower:
            outputs[port] = {"net": net, "div": int(div), "cphase": int(cphase), "fphase": int(fphase)}
    feedback = outputs.get(feedback_path[lower])
    if feedback is None:
        return refuse(speed, f"the feedback output {feedback_path[lower]} of PLL_LL drives nothing")
    leads, problem = lead_eighths(outputs, feedback)
    if leads is None:
        return refuse(speed, problem)
    if len(set(leads.values())) != 1:
        return refuse(speed, f"the outputs of PLL_LL lead by different amounts: {leads}")
    lead = next(iter(leads.values()))

    passed = True
    rows = []
    for kind in kinds:
        to_upper = routes[(kind, upper, "CLKI")][1]
        to_lower, general = routes[(kind, lower, "CLKI")][1:]
        residual = to_lower - to_upper - lead * STEP_NS
        verdict = "ok" if abs(residual) <= TOLERANCE_NS else "WRONG"
        passed &= verdict == "ok"
        rows.append(f"{speed:>5}  {'probe' if kind == 'route' else 'image':6} {to_upper:6.3f} ns {to_lower:6.3f} ns "
                    f"{general:5d} {to_lower - to_upper:7.3f} ns {lead:5d} {lead * STEP_NS:6.3f} ns "
                    f"{residual:7.3f} ns  {verdict}")
    return passed, rows


def main():
    # --image checks a full-size run's routed design alone, as timed by nextpnr without the probe.
    arguments = sys.argv[1:]
    image_only = arguments[:1] == ["--image"]
    if image_only:
        arguments = arguments[1:]
    if len(arguments) < 2:
        sys.exit("clock-probe: usage: clock_probe.py [--image] FOLDER SPEED...")
    folder = arguments[0]
    speeds = arguments[1:]
    passed = True
    table = []
    for speed in speeds:
        result, rows = check(folder, speed, image_only)
        passed &= result
        table += rows
    print("speed  route  to PLL_UL  to PLL_LL  general  difference  lead (eighths)  residual")
    for row in table:
        print(row)
    if not passed:
        print(f"clock-probe: PLL_LL does not cancel the routed delay of frame clock 0 within {TOLERANCE_NS:.3f} ns")
        return 1
    print(f"clock-probe: PLL_LL cancels the routed delay of frame clock 0 within {TOLERANCE_NS:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
