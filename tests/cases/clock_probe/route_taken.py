import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from nextpnr_iterate import each

# ONE WIRE OF THE ROUTE FOR ANOTHER NET
nets = {pair.first: pair.second for pair in each(ctx.nets)}
ctx.bindWire("X2/Y41/V06S0003", nets["osc_25m$TRELLIS_IO_IN"], STRENGTH_WEAK)
