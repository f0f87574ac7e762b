import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from nextpnr_iterate import each

PLL_SITE = "X2/Y94/EHXPLL_LL"
GENERAL = re.compile(r"/[HV]0[0-6][NSEWBT]?\d{4}$")

# The lead of PLL_LL's outputs cancels this route of frame clock 0 and no other, so it is bound
# before routing in every run. It is the route that the probe design (make -f flow/clocks.mk
# clock-probe) took, from the pad of link_frame[0] down column 2 to the PLL's reference select. No
# wire between the pad and the PLL pin is a cell pin, so the route is legal whatever the placement.
ROUTE = [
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


class RouteError(Exception):
    pass


# THE NET
plls = []
for pair in each(ctx.cells):
    if pair.second.type == "EHXPLLL" and str(pair.second.bel) == PLL_SITE:
        plls.append(pair.second)
if len(plls) != 1:
    raise RouteError(f"{len(plls)} PLLs placed at {PLL_SITE}, expected one")
pll = plls[0]
net = pll.ports["CLKI"].net
if net is None:
    raise RouteError(f"the CLKI of {pll.name} is not connected")
driver = net.driver.cell
if driver is None or not driver.bel:
    raise RouteError(f"{net.name} has no placed driver")
source = str(ctx.getBelPinWire(driver.bel, net.driver.port))
sink = str(ctx.getBelPinWire(pll.bel, "CLKI"))
if source != ROUTE[0] or sink != ROUTE[-1]:
    raise RouteError(f"{net.name} runs from {source} to {sink}, not from {ROUTE[0]} to {ROUTE[-1]}")

# PIPS AND AVAILABILITY
pips = []
for upstream, downstream in zip(ROUTE, ROUTE[1:]):
    found = [pip for pip in each(ctx.getPipsDownhill(upstream)) if str(ctx.getPipDstWire(pip)) == downstream]
    if not found:
        raise RouteError(f"no pip from {upstream} to {downstream}")
    pips.append(found[0])

for wire in ROUTE:
    if not ctx.checkWireAvail(wire):
        owner = ctx.getBoundWireNet(wire)
        raise RouteError(f"{wire} is already taken by {owner.name if owner is not None else 'a reservation'}")
for wire in ROUTE[1:-1]:
    if any(True for _ in each(ctx.getWireBelPins(wire))):
        raise RouteError(f"{wire} is a cell pin, so a placement could take it")
for pip in pips:
    if not ctx.checkPipAvail(pip):
        raise RouteError(f"pip {pip} is already taken")

# BINDING
# router2 takes a wire bound above placer strength out of every net's search and keeps an arc that
# is already complete, so it routes only the other arc of this net, the dedicated input of PLL_UL.
ctx.bindWire(ROUTE[0], net, STRENGTH_LOCKED)
for pip in pips:
    ctx.bindPip(pip, net, STRENGTH_LOCKED)

# CHECK OF THE BOUND ROUTE
walked = [sink]
delay = 0.0
while walked[-1] != source:
    pip = net.wires[walked[-1]].pip
    if pip is None or pip == "":
        raise RouteError(f"the bound route of {net.name} stops at {walked[-1]}")
    delay += ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
    walked.append(str(ctx.getPipSrcWire(pip)))
if walked[::-1] != ROUTE:
    raise RouteError(f"the bound route of {net.name} differs from the fixed route")

general = sum(1 for wire in ROUTE if GENERAL.search(wire))
print(f"frame clock route: {net.name} bound into {pll.name} over {len(ROUTE)} wires, {general} general, "
      f"{delay:.3f} ns")
