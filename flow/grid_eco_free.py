# Where flow/grid_eco.tcl may put a stack for each rail: the first of the
# rail's candidate places (in the order given) whose Metal3 to Metal5 pads
# come within 0.3 um of no shape on the same layer in the streamed layout
# before fill. Writes "RAIL OFFSET" for each rail that has such a place, and
# "end N" with the number of rails read.
import sys

import klayout.db as db

LAYERS = {"Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}
MARGIN = 0.3

gds = globals().get("gds")
candidates = globals().get("candidates")
out = globals().get("out")
if not gds or not candidates or not out:
    sys.exit("grid_eco_free.py needs -rd gds=, -rd candidates= and -rd out=")
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
layer_index = {}
for name, (number, datatype) in LAYERS.items():
    found = layout.find_layer(number, datatype)
    if found is None:
        sys.exit(f"grid_eco_free.py: no {name} ({number}/{datatype}) in {gds}")
    layer_index[name] = found

places = {}
with open(candidates) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if len(words) != 7 or words[2] not in LAYERS:
            sys.exit(f"grid_eco_free.py: line {number} of {candidates} not understood: {line.strip()}")
        offsets = places.setdefault(int(words[0]), {})
        offsets.setdefault(int(words[1]), []).append((words[2], [float(value) for value in words[3:]]))

chosen = []
for rail in sorted(places):
    for offset, pads in places[rail].items():
        clear = True
        for name, (x1, y1, x2, y2) in pads:
            box = db.DBox(x1 - MARGIN, y1 - MARGIN, x2 + MARGIN, y2 + MARGIN).to_itype(layout.dbu)
            if not top.begin_shapes_rec_touching(layer_index[name], box).at_end():
                clear = False
                break
        if clear:
            chosen.append((rail, offset))
            break
count = max(places) + 1 if places else 0
with open(out, "w") as handle:
    for rail, offset in chosen:
        handle.write(f"{rail} {offset}\n")
    handle.write(f"end {count}\n")
print(f"grid_eco_free.py: a free place for {len(chosen)} of {count} rails")
