#!/usr/bin/env python3
"""Run the CI make targets side by side and total them; listed known failures of the testbench are reported, not hidden."""

import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "ci")
KNOWN = os.path.join(ROOT, "tests", "known_failures.txt")

# TARGETS
# The synthesis and pack stage is the longest, so it starts first. The reset load checks read the
# netlist that it writes, so they run after it in the same worker instead of synthesizing beside it.
TARGETS = [
    "pack",
    "tb-ci",
    "lint",
    "check-pins", "check-pins-bad", "crossings-bad", "endpoint-report-bad", "router-settings-bad", "route-attempts-bad", "seed-table-bad", "test-top", "docs", "tb-runner-bad",
    "model-test",
    "rx-test", "xso-test", "xso-plant", "filter-test", "readout-ci", "eth-test", "prims-test",
    "faults",
]
FOLLOWERS = {"pack": ["floorplan-bad", "reset-loads", "reset-loads-bad"]}


def known_failures():
    known = {}
    with open(KNOWN) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            scenario, reason = line.split(None, 1)
            known[scenario] = reason
    return known


SCENARIO_TARGETS = {"tb-ci"}


def judge_scenarios(target, text, known):
    """True when exactly listed scenarios fail in a tb/run_scenarios.sh log, with a line for each."""
    if target not in SCENARIO_TARGETS:
        print(f"FAIL {target}: not a testbench scenario target")
        return False
    if not re.search(r"^\d+ passed, \d+ failed$", text, re.M):
        print(f"FAIL {target}: no total line")
        return False
    failing = set(re.findall(r"^FAIL (\S+?):", text, re.M))
    passing = set(re.findall(r"^PASS (\S+)$", text, re.M))
    unlisted = sorted(failing - set(known))
    for name in sorted(failing & set(known)):
        print(f"KNOWN tb {name}: {known[name]}")
    for name in sorted(passing & set(known)):
        print(f"NOTE tb {name} passes and is still listed as a known failure: take it off the list")
    for name in unlisted:
        print(f"FAIL tb {name} fails and is not listed")
    return not unlisted


def run(target):
    started = time.time()
    log = os.path.join(LOGS, f"{target}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["make", target], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return target, result.returncode, time.time() - started, log


def run_with_followers(target):
    return [run(name) for name in [target] + FOLLOWERS.get(target, [])]


def main():
    os.makedirs(LOGS, exist_ok=True)
    known = known_failures()

    # The top-level testbench build is the longest compile, so it may use every core.
    os.environ.setdefault("TB_JOBS", str(os.cpu_count() or 4))
    os.environ.setdefault("TB_PARALLEL", "24")
    jobs = int(os.environ.get("CI_JOBS", "6"))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = [result for chain in pool.map(run_with_followers, TARGETS) for result in chain]

    passed = failed = 0
    for target, code, seconds, log in results:
        verdict = "PASS" if code == 0 else "FAIL"

        # A testbench run passes when exactly the listed scenarios fail.
        if target in SCENARIO_TARGETS and code != 0 and judge_scenarios(target, open(log).read(), known):
            verdict = "PASS"
        print(f"{verdict} {target} ({seconds:.0f} s) {os.path.relpath(log, ROOT)}")
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1
            with open(log) as handle:
                tail = handle.readlines()[-15:]
            print("".join("    " + line for line in tail), end="")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--judge":
        sys.exit(0 if judge_scenarios(sys.argv[2], open(sys.argv[3]).read(), known_failures()) else 1)
    sys.exit(main())
