#!/usr/bin/env python3
"""Plants one bug at a time in a copy of the model and requires the model tests to catch it."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# PLANTED BUGS
# name, file, text, replacement, cases regenerated in the copy, tests that must fail
PLANTS = [
    ("crc_polynomial", "model/scpmodel/link.py",
     "CRC_POLY = 0x07", "CRC_POLY = 0x1D", False,
     ["test_against_long_division"]),
    ("high_window_edge", "model/scpmodel/datapath.py",
     "in_high = e >= t_high", "in_high = e > t_high", False,
     ["test_high_window_edges"]),
    ("event_bank_bit", "model/scpmodel/event.py",
     "BANK_BIT = 3", "BANK_BIT = 1", False,
     ["test_valid_record"]),
    ("event_length_field", "model/scpmodel/event.py",
     "word = FORMAT << FORMAT_SHIFT | reason << REASON_SHIFT | length << LENGTH_SHIFT",
     "word = FORMAT << FORMAT_SHIFT | reason << REASON_SHIFT | (length - 1) << LENGTH_SHIFT", False,
     ["test_empty_events", "test_valid_record"]),
    ("histogram_validity", "model/scpmodel/datapath.py",
     "    if not record_valid:\n        return []\n", "", False,
     ["test_crossing_not_valid_enters_nothing"]),
    ("gain_three_unfolded", "model/scpmodel/physics.py",
     "coef[gain, 0], coef[gain, 1] = quantize(phys, gain, a, b)",
     "coef[gain, 0], coef[gain, 1] = quantize(phys, min(gain, 2), *optimal_filter(phys, min(gain, 2)))", True,
     ["test_gain_transitions_cover_every_pair_and_tap"]),
    ("cleared_record_valid", "model/scpmodel/datapath.py",
     "mixed[i], group_ok=hv_ok[i]))", "mixed[i]))", False,
     ["test_records_of_the_cleared_crossings"]),
    ("case_without_consumer", "flow/tb.mk",
     " window_edges_low_threshold saturation ", " window_edges_low_threshold ", False,
     ["test_every_case_runs_in_ci"]),
]


def copy_tree(work):
    if os.path.exists(work):
        shutil.rmtree(work)
    for part in ("model", "tests/model", "tests/cases"):
        shutil.copytree(os.path.join(ROOT, part), os.path.join(work, part),
                        ignore=shutil.ignore_patterns("__pycache__"))
    for part in ("flow/tb.mk", "tb/tb_top.sv"):
        os.makedirs(os.path.dirname(os.path.join(work, part)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, part), os.path.join(work, part))


def run_tests(work):
    result = subprocess.run([sys.executable, "-m", "unittest", "discover", "-s", "tests/model"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=dict(os.environ, OMP_NUM_THREADS="2"))
    failing = re.findall(r"^(?:FAIL|ERROR): (\w+)", result.stdout, re.M)
    return result.returncode, failing, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="scratch folder for the copies")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    # The unplanted copy must pass, or a catch below proves nothing.
    work = os.path.join(args.work, "clean")
    copy_tree(work)
    code, failing, output = run_tests(work)
    if code != 0:
        print(output[-3000:])
        print("FAIL model plants: the unplanted copy fails: %s" % ", ".join(failing))
        return 1
    print("clean copy: passes")

    missed = 0
    for name, path, text, replacement, regenerate, expected in PLANTS:
        work = os.path.join(args.work, name)
        copy_tree(work)
        target = os.path.join(work, path)
        source = open(target).read()
        if source.count(text) != 1:
            print("FAIL %s: the planted text occurs %d times in %s" % (name, source.count(text), path))
            missed += 1
            continue
        open(target, "w").write(source.replace(text, replacement))
        if regenerate:
            subprocess.run([sys.executable, "-m", "scpmodel.gen", "--case", "all", "--out", "tests/cases"],
                           cwd=work, check=True, stdout=subprocess.DEVNULL,
                           env=dict(os.environ, PYTHONPATH=os.path.join(work, "model"), OMP_NUM_THREADS="2"))
        code, failing, output = run_tests(work)
        absent = [test for test in expected if test not in failing]
        if code == 0 or absent:
            print("MISSED %s: tests failing %s, expected %s" % (name, failing or "none", ", ".join(absent)))
            missed += 1
        else:
            print("caught %s: %d failing (%s)" % (name, len(failing), ", ".join(failing)))
    print("model plants: %d of %d caught" % (len(PLANTS) - missed, len(PLANTS)))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
