#!/usr/bin/env python3
import json
import os
import sys

runs = sys.argv[1:]
if not runs:
    sys.exit("usage: seed_table.py RUN_DIR...")

# TARGET STATUS AND FMAX
# target.status holds the exit status of the run's pnr target, written as its last step, so a run
# that broke a crossing bound, the route bound or the router settings check fails here too.
results = {}
targets = {}
for run in runs:
    path = os.path.join(run, "report.json")
    results[run] = json.load(open(path))["fmax"] if os.path.isfile(path) else None
    status = os.path.join(run, "target.status")
    text = open(status).read().strip() if os.path.isfile(status) else ""
    targets[run] = int(text) if text.lstrip("-").isdigit() else None

clocks = sorted({clock for fmax in results.values() if fmax for clock in fmax})
names = [os.path.basename(run.rstrip("/")) for run in runs]
print(f"{'clock':32} {'target':>7} " + " ".join(f"{name:>12}" for name in names))
passed = {}
for run in runs:
    passed[run] = results[run] is not None and bool(results[run])
for clock in clocks:
    target = next(r[clock]["constraint"] for r in results.values() if r and clock in r)
    cells = []
    for run in runs:
        figures = (results[run] or {}).get(clock)
        if figures is None:
            cells.append(f"{'-':>12}")
            passed[run] = False
            continue
        ok = figures["achieved"] >= figures["constraint"]
        passed[run] &= ok
        cells.append(f"{figures['achieved']:11.1f}{' ' if ok else '!'}")
    print(f"{clock:32} {target:7.1f} " + " ".join(cells))


def status_cell(run):
    code = targets[run]
    return "missing" if code is None else "ok" if code == 0 else f"exit {code}"


print(f"{'pnr target':32} {'':7} " + " ".join(f"{status_cell(r):>12}" for r in runs))
for run in runs:
    passed[run] &= targets[run] == 0
print(f"{'seed passes':32} {'':7} " + " ".join(f"{'yes' if passed[r] else 'no':>12}" for r in runs))

committed, others = runs[0], runs[1:]
if targets[committed] != 0:
    print(f"seed_table: the committed seed ({names[0]}) failed its pnr target ({status_cell(committed)})")
    sys.exit(1)
if not passed[committed]:
    print(f"seed_table: the committed seed ({names[0]}) misses a clock or has no report")
    sys.exit(1)
if others and not any(passed[r] for r in others):
    print("seed_table: no other seed meets every clock with its pnr target passed")
    sys.exit(1)
