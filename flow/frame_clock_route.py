import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from nextpnr_iterate import each

PLL_LL_SITE = "X2/Y94/EHXPLL_LL"
PLL_UL_SITE = "X1/Y4/EHXPLL_UL"
GENERAL = re.compile(r"/[HV]0[0-6][NSEWBT]?\d{4}$")

# ROUTES
# The lead of PLL_LL's outputs cancels this route of frame clock 0 and no other, so it is bound
# before routing in every run. It is the route that the probe design (make -f flow/clocks.mk
# clock-probe) took, from the pad of link_frame[0] down column 2 to the PLL's reference select. No
# wire between the pad and a PLL pin is a cell pin, so the routes are legal whatever the placement.
TO_PLL_LL = [
    "X0/Y11/JPADDIA_PIO",
    "X0/Y11/JDIA",
    "X1/Y11/JF5",
    "X1/Y12/V02S0501",
    "X2/Y12/H02E0501",
    "X2/Y13/V02S0501",
    "X2/Y17/V06S0303",
    "X2/Y23/V06S0003",
    "X2/Y29/V06S0003",
    "X2/Y35/V06S0003",
    "X2/Y41/V06S0003",
    "X2/Y47/V06S0003",
    "X2/Y53/V06S0003",
    "X2/Y59/V06S0003",
    "X2/Y65/V06S0103",
    "X2/Y71/V06S0103",
    "X2/Y77/V06S0103",
    "X2/Y83/V06S0203",
    "X2/Y89/V06S0203",
    "X2/Y93/V02S0701",
    "X2/Y94/JCLK1",
    "X2/Y94/JREFCLK1_0",
    "X2/Y94/REFCLK1",
    "X2/Y94/CLK1_PLLREFCS",
    "X2/Y94/PLLCSOUT_PLLREFCS",
    "X2/Y94/CLKI_PLL",
]

# The dedicated input of PLL_UL is bound as well. Left to router2 in the full image, whose nets may
# search 8 tiles beyond their box, that arc branched off the bound route at X1/Y11 and reached
# PLL_UL over 3 general wires in 0.61 ns instead of 0.25.
TO_PLL_UL = [
    "X0/Y11/JPADDIA_PIO",
    "X1/Y4/JREFCLK1_3",
    "X1/Y4/REFCLK1",
    "X1/Y4/CLK1_PLLREFCS",
    "X1/Y4/PLLCSOUT_PLLREFCS",
    "X1/Y4/CLKI_PLL",
]


class RouteError(Exception):
    pass


def placed_pll(site):
    plls = []
    for pair in each(ctx.cells):
        if pair.second.type == "EHXPLLL" and str(pair.second.bel) == site:
            plls.append(pair.second)
    if len(plls) != 1:
        raise RouteError(f"{len(plls)} PLLs placed at {site}, expected one")
    return plls[0]


def route_pips(route):
    pips = []
    for upstream, downstream in zip(route, route[1:]):
        found = [pip for pip in each(ctx.getPipsDownhill(upstream)) if str(ctx.getPipDstWire(pip)) == downstream]
        if not found:
            raise RouteError(f"no pip from {upstream} to {downstream}")
        pips.append(found[0])
    return pips


# Walk the bound route back from the PLL pin, summing the pip delays.
def bound_delay(net, route):
    walked = [route[-1]]
    delay = 0.0
    while walked[-1] != route[0]:
        pip = net.wires[walked[-1]].pip
        if pip is None or pip == "":
            raise RouteError(f"the bound route of {net.name} stops at {walked[-1]}")
        delay += ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
        walked.append(str(ctx.getPipSrcWire(pip)))
    if walked[::-1] != route:
        raise RouteError(f"the bound route of {net.name} to {route[-1]} differs from the fixed route")
    return delay


# THE NET
lower = placed_pll(PLL_LL_SITE)
upper = placed_pll(PLL_UL_SITE)
net = lower.ports["CLKI"].net
if net is None:
    raise RouteError(f"the CLKI of {lower.name} is not connected")
if upper.ports["CLKI"].net is None or upper.ports["CLKI"].net.name != net.name:
    raise RouteError(f"the CLKI of {upper.name} is not on {net.name}")
driver = net.driver.cell
if driver is None or not driver.bel:
    raise RouteError(f"{net.name} has no placed driver")
source = str(ctx.getBelPinWire(driver.bel, net.driver.port))
for pll, route in ((lower, TO_PLL_LL), (upper, TO_PLL_UL)):
    sink = str(ctx.getBelPinWire(pll.bel, "CLKI"))
    if source != route[0] or sink != route[-1]:
        raise RouteError(f"{net.name} runs from {source} to {sink}, not from {route[0]} to {route[-1]}")

# PIPS AND AVAILABILITY
pips = route_pips(TO_PLL_LL) + route_pips(TO_PLL_UL)
wires = [source] + TO_PLL_LL[1:] + TO_PLL_UL[1:]
for wire in wires:
    if not ctx.checkWireAvail(wire):
        owner = ctx.getBoundWireNet(wire)
        raise RouteError(f"{wire} is already taken by {owner.name if owner is not None else 'a reservation'}")
for wire in TO_PLL_LL[1:-1] + TO_PLL_UL[1:-1]:
    if any(True for _ in each(ctx.getWireBelPins(wire))):
        raise RouteError(f"{wire} is a cell pin, so a placement could take it")
for pip in pips:
    if not ctx.checkPipAvail(pip):
        raise RouteError(f"pip {pip} is already taken")

# BINDING
# router2 takes a wire bound above placer strength out of every net's search and keeps an arc that
# is already complete, so the net is left as bound.
ctx.bindWire(source, net, STRENGTH_LOCKED)
for pip in pips:
    ctx.bindPip(pip, net, STRENGTH_LOCKED)

# CHECK OF THE BOUND ROUTES
to_lower = bound_delay(net, TO_PLL_LL)
to_upper = bound_delay(net, TO_PLL_UL)
general = sum(1 for wire in TO_PLL_LL if GENERAL.search(wire))
print(f"frame clock route: {net.name} bound into {lower.name} over {len(TO_PLL_LL)} wires, {general} general, "
      f"{to_lower:.3f} ns, and into {upper.name} over {len(TO_PLL_UL)} wires, {to_upper:.3f} ns")
