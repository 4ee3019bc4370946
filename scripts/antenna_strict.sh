#!/usr/bin/env bash
# Stricter run of the kit's KLayout antenna deck on a GDS, for the nets that
# cross the SRAM banks' edges, whose abstracts carry no antenna values.
#
# The kit's deck clears a net of every ratio when any diffusion of more than
# 0.16 um2 joins it, at whatever metal it joins. Here a diffusion clears only
# the ratios from the metal that first joins it upwards: the ratio of a lower
# metal stands when only a higher metal reaches the driver, which is how the
# charge builds during processing. The deck is derived from the kit's at run
# time (three edits, each checked to apply once) and written to the output
# folder; no copy of it is kept in the repository.
#
# usage: scripts/antenna_strict.sh GDS OUT_FOLDER [THREADS]
# Prints the count of markers by rule and 'PASS antenna_strict' or
# 'FAIL antenna_strict ...'; exits 1 on a marker or on anything it cannot run.
set -u
gds=${1:-}
out=${2:-}
threads=${3:-4}
fail() { echo "FAIL antenna_strict $*"; exit 1; }
[ -n "$gds" ] && [ -n "$out" ] || fail "usage: $0 GDS OUT_FOLDER [THREADS]"
[ -f "$gds" ] || fail "$gds does not exist"
command -v klayout > /dev/null || fail "klayout is not installed"
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit=$decks/antenna.drc
[ -f "$kit" ] || fail "the kit's antenna deck $kit does not exist"
mkdir -p "$out" || fail "cannot make $out"
# KLayout takes a relative report path from the input's folder.
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
deck=$out/antenna_strict.drc
report=$out/antenna_strict.lyrdb
log=$out/antenna_strict.log
rm -f "$report" "$log"

python3 - "$kit" "$deck" "$decks" <<'PY' || fail "the kit's deck no longer matches the three edits"
import sys
kit, deck, folder = sys.argv[1:]
text = open(kit).read()
edits = [
    # The deck's folder is the kit's, not the output folder it now runs from.
    ("script_dir = File.expand_path(File.dirname(__FILE__))", f"script_dir = '{folder}'"),
    # A layer's ratio is cleared only by a diffusion that this layer or one
    # below it already joins.
    ("    { var => eval(layer.to_s) },\n    \"put('#{ratio_name}', area(#{var}) / area)\"",
     "    { \"d\" => diode, var => eval(layer.to_s) },\n"
     "    \"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    # The whole-net flag no longer clears every ratio.
    ("evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', area(d) > 0.16 ? 1 : 0)\")",
     "evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', 0)\")"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"edit not found once: {old[:60]}")
    text = text.replace(old, new)
open(deck, "w").write(text)
PY

klayout -b -r "$deck" -rd input="$gds" -rd report="$report" -rd log="$log" -rd threads="$threads" \
    -rd run_mode=deep > "$out/klayout.out" 2>&1
status=$?
[ $status -eq 0 ] || { tail -5 "$out/klayout.out"; fail "klayout stopped (exit $status)"; }
[ -s "$report" ] || fail "klayout wrote no report"
python3 - "$report" <<'PY'
import re, sys, collections
import xml.etree.ElementTree as tree
try:
    root = tree.parse(sys.argv[1]).getroot()
except tree.ParseError as error:
    print(f"FAIL antenna_strict the report cannot be read: {error}")
    sys.exit(1)
if root.find("categories") is None or root.find("items") is None:
    print("FAIL antenna_strict the report holds no rule list")
    sys.exit(1)
# Each marker carries a <category> element of its own, so only the rule
# list's top level is counted (r20 read 99 rules where the deck runs 31).
rules = [category.findtext("name") for category in root.find("categories")]
if not rules:
    print("FAIL antenna_strict the report holds no rule")
    sys.exit(1)
markers = collections.Counter(item.findtext("category").strip("'") for item in root.find("items"))
for rule, count in sorted(markers.items()):
    print(f"{rule:16} {count} markers")
total = sum(markers.values())
# A gate is marked once on each layer whose cumulative ratio it breaks, so
# the gates are listed once, each with the largest ratio read on it.
worst = {}
for item in root.find("items"):
    values = [value.text or "" for value in item.iter("value")]
    shape = next((value for value in values if value.startswith("polygon:") or value.startswith("box:")), None)
    ratios = []
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (.*)", value)
        if match and (match.group(1).endswith("_ratio") or match.group(1).startswith("sum_")):
            try:
                ratios.append(float(match.group(2)))
            except ValueError:
                print(f"FAIL antenna_strict an unreadable ratio: {value}")
                sys.exit(1)
    if shape is None or not ratios:
        print(f"FAIL antenna_strict a marker without a shape or ratio: {values[:2]}")
        sys.exit(1)
    points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", shape)]
    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst[shape] = (max(max(ratios), worst.get(shape, (0,))[0]), centre)
for ratio, (x, y) in sorted(worst.values(), reverse=True):
    print(f"gate at ({x:.2f}, {y:.2f}) um: largest ratio {ratio:.2f}")
print(f"{len(rules)} rules run")
print(f"{'FAIL' if total else 'PASS'} antenna_strict {total} markers")
sys.exit(1 if total else 0)
PY
