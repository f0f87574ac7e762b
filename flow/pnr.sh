#!/usr/bin/env bash
set -uo pipefail
speed=$1
seed=$2
netlist=$3
out=$4
mkdir -p "$out"

# Results of an earlier run in the same folder would otherwise be summarized as this run's.
rm -f "$out/report.json" "$out/routed.json" "$out/scp_top.config" "$out/summary.txt" "$out/placement.png" \
  "$out/placement.txt" "$out/pnr.log" "$out/pnr_attempt"*.log "$out/netlist.json" "$out/scripts.txt" "$out/placed.json" \
  "$out/placed_timing.json" "$out/place.log" "$out/place.txt"
rm -rf "$out/frame_clock"

# ROUTER SETTINGS
# router2 adds its currCongWeightMult to the present congestion weight after every iteration (its
# source adds, whatever the name says), so the weight starts at 1 and rises by 1.06 a step instead
# of 0.5 and 2. Each net may leave its bounding box by 8 tiles instead of 3, and the history counts
# a quarter (flow/router_settings.py). History is never forgotten. With half of it, every seed of
# run ZZe came down to 109 to 1,186 overused wires, then turned back up with iterations slowing to
# minutes, as the earlier rounds had done. With a quarter, seed 3's placement routed at grade 7 in
# 308 iterations of about 3 s (run ZZe).
python3 flow/router_settings.py write "$netlist" "$out/netlist.json" || exit 1

# PLACEMENT
# Placement is by wire length: timing-driven placement left twice the overused wires on the same
# netlist and seeds (runs W, Wn, Z and ZA). PNR_TIMEOUT (seconds, 0 for none) limits each step.
timeout "${PNR_TIMEOUT:-0}" nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" \
  --json "$out/netlist.json" \
  --lpf constraints/scp.lpf --lpf constraints/clocks.lpf \
  --placer static --no-tmdriv --router router2 --seed "$seed" --pre-place flow/floorplan.py \
  --no-route --write "$out/placed.json" -l "$out/place.log" > "$out/place.txt"
status=$?

# ROUTING
# Routing runs from the placed design without packing it again, so the clocks are given under
# their packed names, and without timing weights. Timing-driven routing gained 9 to 26% on every
# clock of run ZC's placement (run ZE), but on the final netlist every timing-driven route levelled
# out near 2,000 to 4,400 overused wires (runs ZS and ZT), the same placements came lower without
# timing weights (run ZW), and on the placements that routed without them the timing-driven routes
# carried two to three times the overuse at iteration 20 (run ZY). flow/frame_clock_route.py binds
# the route of frame clock 0 into PLL_LL before router2 starts.
# A route follows from its input exactly, but small changes of the input decide whether it
# finishes: seed 3's placement routed at grade 7 from the placed design of another run, with the
# same cells and settings, where the flow's own route turned back up (run ZZe). flow/route_attempts.py
# therefore stops a route whose overuse has risen past four times its least value and routes the
# placement again with another router seed, within the time limit.
if [ $status = 0 ]; then
  python3 flow/router_settings.py timing "$out/placed.json" "$out/placed_timing.json" || exit 1
  timeout "${PNR_TIMEOUT:-0}" python3 flow/route_attempts.py --seed "$seed" --out "$out" -- \
    nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" \
    --json "$out/placed_timing.json" --no-pack --no-place \
    --lpf constraints/scp.lpf --lpf constraints/routing_clocks.lpf \
    --router router2 --seed {seed} --pre-route flow/frame_clock_route.py \
    --report "$out/report.json" --detailed-timing-report \
    --textcfg "$out/scp_top.config" --write "$out/routed.json" \
    -l "$out/pnr.log"
  status=$?
fi
[ $status = 124 ] && echo "pnr: stopped at the time limit of $PNR_TIMEOUT s without a routed result"

# A missed clock still leaves a report, which is summarized before the run fails.
if [ -f "$out/report.json" ]; then
  python3 flow/timing_summary.py "$out/report.json" | tee "$out/summary.txt" || status=1
else
  echo "pnr: no report written"
  status=1
fi

if [ -f "$out/routed.json" ]; then
  python3 flow/router_settings.py check --routing "$out/routed.json" || status=1
  python3 flow/placement_picture.py "$out/routed.json" "$out/placement.png" > "$out/placement.txt" || status=1
fi

# FRAME CLOCK ROUTE
# nextpnr without a design of its own times the routed design's arcs into the PLLs at this run's
# speed grade, and the lead of PLL_LL must cancel the frame clock route within the tolerance.
grep "^frame clock route:" "$out/scripts.txt" || { echo "pnr: no route bound for frame clock 0"; status=1; }
if [ -f "$out/routed.json" ]; then
  mkdir -p "$out/frame_clock"
  CLOCK_PROBE_IMAGE="$out/routed.json" nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" \
    --run flow/clock_probe_routes.py -l "$out/frame_clock/pnr$speed.log" > "$out/frame_clock/routes$speed.txt" 2>&1
  echo "nextpnr exit status $?" >> "$out/frame_clock/routes$speed.txt"
  python3 flow/clock_probe.py --image "$out/frame_clock" "$speed" | tee "$out/frame_clock/check.txt" || status=1
else
  echo "pnr: no routed design, so the frame clock route is not checked"
  status=1
fi

# A clock constraint that names no net leaves that clock unconstrained.
if grep -q "ignoring clock constraint" "$out/place.log" "$out/pnr.log"; then
  grep "ignoring clock constraint" "$out/place.log" "$out/pnr.log"
  status=1
fi

grep -E "^ERROR" "$out/place.log" "$out/pnr.log" && status=1
exit $status
