"""The kit's TopVia1 to TopMetal2 rules on a chip GDS that holds the I/O cell and bond pad layouts

The kit's rule tables run as its deck has them, and TM2.bR runs a second
time here: the deck's own TM2.bR measures TopMetal2 against its own wide
part, and on a GDS with two 10 um TopMetal2 lines 3 um apart over 1,000 um
it reports no marker.
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

TABLES = {"topvia1": "TV1.", "topmetal1": "TM1.", "topvia2": "TV2.", "topmetal2": "TM2."}

# TM2.bR, from the kit's design rules (TopMetal2 section): minimum space of
# TopMetal2 lines, where at least one line is wider than 5.0 um and the
# parallel run is more than 50.0 um, is 5.0 um; not checked within IND.
TOPMETAL2 = (134, 0)
IND = (27, 0)
BR_WIDE_UM = 5.0
BR_RUN_UM = 50.0
BR_SPACE_UM = 5.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("folder")
args = parser.parse_args()


def fail(text):
    print("top_metal_drc: FAIL " + text)
    sys.exit(1)


if not os.path.isfile(args.gds):
    fail("no GDS at " + args.gds)
deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
os.makedirs(args.folder, exist_ok=True)
for name in os.listdir(args.folder):
    if name.endswith(".lyrdb"):
        os.remove(os.path.join(args.folder, name))

# table mode runs these tables of the main deck and nothing else
command = [sys.executable, deck, "--path=" + os.path.abspath(args.gds), "--topcell=" + args.top,
           "--run_dir=" + os.path.abspath(args.folder), "--no_density"]
command += ["--table=" + table for table in TABLES]
with open(os.path.join(args.folder, "deck.log"), "w") as log:
    code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)

reports = [name for name in os.listdir(args.folder) if name.endswith(".lyrdb")]
if len(reports) != 1:
    fail("the deck wrote %d marker databases (exit %d), see %s/deck.log" % (len(reports), code, args.folder))
root = ElementTree.parse(os.path.join(args.folder, reports[0])).getroot()
rules = [category.findtext("name") for category in root.iter("category") if category.findtext("name")]
markers = {rule: [] for rule in rules}
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    if rule not in markers:
        fail("a marker of unknown rule %s" % rule)
    markers[rule].append(" ".join(value.text or "" for value in item.iter("value")))

# every table must have run
missing = [prefix for prefix in TABLES.values() if not any(rule.startswith(prefix) for rule in rules)]
if missing:
    fail("no %s rules in %s (exit %d)" % (", ".join(missing), reports[0], code))



def tm2_br(path, top):
    """Edge pairs closer than TM2.bR's space over a parallel run longer than
    its run, where one edge lies on a part of TopMetal2 wider than its width"""
    layout = kdb.Layout()
    layout.read(path)
    if not layout.has_cell(top):
        fail("no cell %s in %s for TM2.bR" % (top, path))
    cell = layout.cell(top)
    dbu = layout.dbu

    def region(pair):
        index = layout.find_layer(*pair)
        return kdb.Region() if index is None else kdb.Region(cell.begin_shapes_rec(index))

    metal = region(TOPMETAL2) - region(IND)
    metal.merge()
    if metal.is_empty():
        fail("no TopMetal2 in %s for TM2.bR" % path)
    # the parts of the metal wider than the width: an opening by half of it
    # and one database unit, so that a line of exactly the width is not wide
    half = int(round(BR_WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    run = int(round(BR_RUN_UM / dbu))
    pairs = metal.space_check(int(round(BR_SPACE_UM / dbu)), False, kdb.Metrics.Euclidian, None, run + 1, None)
    # an edge on a wide part lies inside the wide parts grown by two units;
    # it must run there for more than the run length
    near = wide.sized(2)
    found = []
    for pair in pairs.each():
        if any(kdb.Edges([edge]).inside_part(near).length() > run for edge in (pair.first, pair.second)):
            box = pair.bbox()
            found.append("(%.2f, %.2f) to (%.2f, %.2f) um" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    return metal.count(), found


count, br_markers = tm2_br(args.gds, args.top)
deck_br = len(markers.get("TM2.bR", []))
print("top_metal_drc: TM2.bR: %d markers from the deck, %d from the project's pass over %d TopMetal2 polygons"
      % (deck_br, len(br_markers), count))

broken = [rule for rule in rules if markers[rule]]
for rule in broken:
    print("top_metal_drc: FAIL %s: %d markers, first %s" % (rule, len(markers[rule]), markers[rule][0][:120]))
if br_markers:
    print("top_metal_drc: FAIL TM2.bR (project's pass): %d markers: %s" % (len(br_markers), "; ".join(br_markers[:4])))
if broken or br_markers:
    sys.exit(1)
if code != 0:
    fail("the deck ended with exit %d and no marker, see %s/deck.log" % (code, args.folder))
print("top_metal_drc: PASS %d rules of %s and the project's TM2.bR on %s, no marker"
      % (len(rules), ", ".join(TABLES), args.gds))
