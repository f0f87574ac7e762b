#!/usr/bin/env python3
"""Route a placed design, and route it again from the same placement when router2's overuse turns back up."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

ITERATION = re.compile(r"^Info:\s+iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+) ")

# GIVE-UP RULE
# Of the routes of runs ZZd and ZZe that came down and then rose past four times their least
# overuse, none came down again. The route that finished (seed 3's placement at grade 7, run ZZe)
# rose at most 22 wires above its least value on the way, so the floor of 300 keeps such bumps.
RISE_FACTOR = 4
RISE_FLOOR = 300
SETTLE = 20


def history_of(lines, path):
    history = []
    for number, line in enumerate(lines, 1):
        if "iter=" not in line:
            continue
        match = ITERATION.match(line)
        if not match:
            raise ValueError("%s line %d: unparsed iteration line: %s" % (path, number, line.rstrip()))
        iteration, overused = int(match.group(1)), int(match.group(3))
        if iteration != len(history) + 1:
            raise ValueError("%s line %d: iteration %d follows %d" % (path, number, iteration, len(history)))
        history.append(overused)
    return history


def turned_up(history):
    if not history:
        return False
    least = min(history)
    since = len(history) - 1 - history.index(least)
    return since >= SETTLE and history[-1] > max(RISE_FACTOR * least, least + RISE_FLOOR)


# CHECK
# The rule and the parser are run on recorded logs: each must give the stated verdict.
def check(cases):
    failed = 0
    for case in cases:
        path, expected = case.rsplit(":", 1)
        try:
            verdict = "up" if turned_up(history_of(open(path), path)) else "kept"
        except (OSError, ValueError) as error:
            verdict = "error"
            print("route_attempts: %s" % error)
        result = "ok" if verdict == expected else "FAIL"
        failed += verdict != expected
        print("%s %s: %s, expected %s" % (result, path, verdict, expected))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", nargs="+", metavar="LOG:VERDICT", help="judge recorded logs (up, kept or error)")
    parser.add_argument("--seed", type=int, help="router seed of the first attempt")
    parser.add_argument("--out", help="run folder")
    parser.add_argument("--attempts", type=int, default=8)
    parser.add_argument("command", nargs="*", help="nextpnr command; {seed} is the attempt's router seed")
    args = parser.parse_args()
    if args.check:
        return check(args.check)
    if args.seed is None or not (args.out and args.command):
        parser.error("--seed, --out and a command are needed")

    log = os.path.join(args.out, "pnr.log")
    child = None

    # The handler only signals the router and leaves at once: waiting for it here could deadlock
    # with the main loop's poll, which holds the same lock.
    def stop(signum, frame):
        if child is not None:
            try:
                child.kill()
            except OSError:
                pass
        print("route_attempts: stopped by signal %d" % signum, file=sys.stderr)
        os._exit(124)

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    # The route follows from its input exactly, and of the seeds only the command line's reaches
    # router2, so each attempt takes its own.
    for attempt in range(args.attempts):
        seed = args.seed + 1000 * attempt
        if os.path.exists(log):
            os.remove(log)
        command = [part.replace("{seed}", str(seed)) for part in args.command]
        with open(os.path.join(args.out, "scripts.txt"), "w") as scripts:
            child = subprocess.Popen(command, stdout=scripts, stderr=subprocess.STDOUT)
            history = []
            while child.poll() is None:
                time.sleep(10)
                if os.path.exists(log):
                    # The router may be halfway through a line, which is left for the next look.
                    lines = open(log, errors="replace").read().splitlines(keepends=True)
                    if lines and not lines[-1].endswith("\n"):
                        lines.pop()
                    try:
                        history = history_of(lines, log)
                    except ValueError as error:
                        child.kill()
                        child.wait()
                        print("route_attempts: %s" % error, file=sys.stderr)
                        return 1
                if turned_up(history):
                    child.kill()
                    child.wait()
                    least = min(history)
                    print("route_attempts: attempt %d (seed %d) gave up at iteration %d with %d overused "
                          "wires, least %d at iteration %d" % (attempt, seed, len(history), history[-1], least,
                                                              history.index(least) + 1), file=sys.stderr)
                    os.replace(log, os.path.join(args.out, "pnr_attempt%d.log" % attempt))
                    break
            else:
                print("route_attempts: attempt %d (seed %d) ended with status %d after %d iterations"
                      % (attempt, seed, child.returncode, len(history)), file=sys.stderr)
                return child.returncode
    print("route_attempts: no attempt of %d finished" % args.attempts, file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
