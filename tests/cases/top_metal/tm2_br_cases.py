"""TM2.bR cases for top-metal-drc: small TopMetal2 layouts on either side of
the rule (space 5.0 um beside a line wider than 5.0 um over a parallel run of
more than 50.0 um), written as GDS into a folder and each run through the
checker, whose verdict must be the one listed.

usage: python3 tests/cases/top_metal/tm2_br_cases.py FOLDER
"""
import os
import subprocess
import sys

import klayout.db as kdb

# name: (boxes in um on TopMetal2, whether TM2.bR must fail)
CASES = {
    "wide_3um_apart": ([(0, 0, 1000, 10), (0, 13, 1000, 23)], True),
    "wide_5um_apart": ([(0, 0, 1000, 10), (0, 15, 1000, 25)], False),
    "narrow_beside_wide": ([(0, 0, 100, 2), (0, 5, 100, 15)], True),
    "both_4um_wide": ([(0, 0, 1000, 4), (0, 7, 1000, 11)], False),
    "both_exactly_5um_wide": ([(0, 0, 1000, 5), (0, 8, 1000, 13)], False),
    "run_of_50um": ([(0, 0, 50, 10), (0, 13, 50, 23)], False),
    "run_of_51um": ([(0, 0, 51, 10), (0, 13, 51, 23)], True),
}

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
checker = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "drc", "top_metal_drc.py")
wrong = 0
for name, (boxes, must_fail) in CASES.items():
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layer = layout.layer(134, 0)
    for box in boxes:
        top.shapes(layer).insert(kdb.DBox(*box))
    path = os.path.join(folder, name + ".gds")
    layout.write(path)
    run = subprocess.run([sys.executable, checker, path, "top", os.path.join(folder, name)],
                         capture_output=True, text=True)
    failed = run.returncode != 0 and "FAIL TM2.bR (project's pass)" in run.stdout
    passed = run.returncode == 0 and "top_metal_drc: PASS" in run.stdout
    if (must_fail and failed) or (not must_fail and passed):
        print("tm2_br_cases: PASS %s (%s)" % (name, "fails" if must_fail else "passes"))
    else:
        wrong += 1
        print("tm2_br_cases: FAIL %s: expected the checker to %s, it printed:\n%s%s"
              % (name, "fail on TM2.bR" if must_fail else "pass", run.stdout, run.stderr[-400:]))
print("tm2_br_cases: %d of %d cases as expected" % (len(CASES) - wrong, len(CASES)))
sys.exit(1 if wrong else 0)
