"""The kit's TopVia1 to TopMetal2 rules on a chip GDS that holds the I/O cell and bond pad layouts"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

TABLES = {"topvia1": "TV1.", "topmetal1": "TM1.", "topvia2": "TV2.", "topmetal2": "TM2."}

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

broken = [rule for rule in rules if markers[rule]]
for rule in broken:
    print("top_metal_drc: FAIL %s: %d markers, first %s" % (rule, len(markers[rule]), markers[rule][0][:120]))
if broken:
    sys.exit(1)
if code != 0:
    fail("the deck ended with exit %d and no marker, see %s/deck.log" % (code, args.folder))
print("top_metal_drc: PASS %d rules of %s on %s, no marker" % (len(rules), ", ".join(TABLES), args.gds))
