#!/usr/bin/env python3
"""Write the router logs that check flow/route_attempts.py: two recorded overuse histories and two broken logs."""

import os
import sys

# OVERUSE HISTORIES
# Overused wires at each iteration, from run ZZe: seed 3's placement routed at grade 7 with the
# history at a quarter, and seed 1 at grade 8 with the history at half, which turned back up.
ROUTED = [
    80298, 59710, 46029, 35323, 27460, 21960, 17772, 14552, 12258, 10511, 9110, 8122, 7053, 6151,
    5344, 4614, 3941, 3462, 3106, 2691, 2372, 2104, 1900, 1656, 1432, 1262, 1125, 1052, 938, 842,
    738, 698, 588, 532, 517, 485, 422, 368, 323, 322, 283, 264, 243, 233, 210, 194, 173, 179, 157,
    163, 172, 175, 160, 145, 151, 151, 136, 135, 132, 123, 124, 102, 111, 89, 89, 73, 73, 67, 56,
    57, 48, 42, 41, 39, 35, 33, 31, 30, 31, 30, 29, 30, 25, 22, 19, 16, 16, 16, 16, 19, 16, 16, 16,
    15, 13, 12, 12, 12, 11, 10, 11, 11, 10, 12, 12, 11, 11, 12, 9, 11, 8, 6, 6, 7, 7, 6, 6, 6, 6,
    6, 6, 6, 6, 6, 5, 4, 4, 5, 4, 4, 3, 4, 4, 4, 5, 5, 8, 6, 4, 6, 5, 4, 5, 4, 4, 6, 3, 4, 4, 3, 3,
    4, 7, 6, 8, 10, 13, 9, 9, 12, 13, 14, 17, 10, 7, 8, 7, 6, 5, 7, 4, 5, 6, 4, 4, 4, 8, 8, 5, 7,
    10, 4, 5, 4, 5, 5, 5, 7, 6, 5, 6, 4, 7, 6, 4, 3, 4, 7, 10, 10, 18, 15, 18, 19, 15, 17, 25, 18,
    18, 16, 15, 10, 11, 15, 11, 14, 11, 13, 8, 7, 5, 6, 4, 3, 3, 3, 3, 3, 3, 3, 3, 5, 3, 2, 2, 2,
    2, 2, 2, 2, 3, 3, 2, 3, 3, 8, 13, 11, 10, 12, 12, 10, 8, 6, 6, 5, 4, 4, 5, 6, 6, 9, 8, 4, 4, 2,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 4, 5, 4, 5, 3, 2, 2, 2, 2, 2, 3, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 0,
]
TURNED_UP = [
    79339, 54172, 38742, 28464, 21202, 16758, 13498, 10900, 9001, 7569, 6247, 5224, 4368, 3845,
    3185, 2737, 2231, 2073, 1782, 1482, 1217, 1016, 865, 795, 681, 590, 512, 507, 459, 417, 407,
    387, 341, 327, 308, 312, 265, 281, 253, 247, 236, 204, 180, 167, 161, 152, 151, 151, 130, 128,
    124, 120, 132, 124, 125, 131, 125, 137, 136, 134, 135, 138, 122, 120, 127, 140, 133, 155, 148,
    156, 162, 152, 176, 198, 196, 191, 186, 213, 245, 260, 256, 289, 321, 340, 413, 515, 527, 545,
    635, 723, 884, 992, 1083, 1221, 1222, 1398, 1615, 1956, 2311, 2540, 3017, 3427, 3886, 4304,
    4961, 5723, 6544, 7360,
]


def lines(history):
    return ["Info:     iter=%d wires=%d overused=%d overuse=%d archfail=NA\n" % (i + 1, 1250000 + 100 * i, n, n + n // 100)
            for i, n in enumerate(history)]


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    cases = {
        "routed.log": lines(ROUTED),
        "turned_up.log": lines(TURNED_UP),
        "unparsed.log": lines(TURNED_UP[:30]) + ["Info:     iter=31 wires=1253000 overused=many archfail=NA\n"],
        "skipped.log": lines(TURNED_UP[:30])[:20] + lines(TURNED_UP[:30])[21:],
    }
    for name, text in cases.items():
        with open(os.path.join(folder, name), "w") as out:
            out.write("Info: Running main router loop...\n")
            out.writelines(text)


if __name__ == "__main__":
    main()
