# Run by nextpnr after routing: the clock arrival of every flip-flop, as routing along its clock
# path back to the first net that no LUT drives, and the number of LUTs on that path.
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    sink, port = cell, "CLK"
    net = cell.ports[port].net
    routing = 0.0
    luts = 0
    while True:
        for user in net.users:
            if user.cell.name == sink.name and user.port == port:
                routing += ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        driver = net.driver.cell
        if driver is None or driver.type != "TRELLIS_COMB":
            break
        luts += 1
        sink = driver
        port = next(p for p in ("A", "B", "C", "D") if driver.ports[p].net is not None)
        net = driver.ports[port].net
    print(f"clock path {name} from {net.name}: routing {routing:.3f} ns, {luts} LUTs")
