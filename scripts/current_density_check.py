#!/usr/bin/env python3

import argparse
import collections
import csv
import math
import os
import pathlib
import subprocess
import sys
import tempfile

NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 10.0
REACH = 40.0
NODE_PITCH = 10.0

# Supply wires, via arrays with their enclosures, and every supply pin of
# every instance with its placement. The records go to a file of their own,
# not to the console, whose long lines lose characters, and the last record
# counts the others so that a short file is found. A via array is written as
# its cut count, the box around its cuts and the size of one cut.
DUMP = r"""
read_db $::env(DENSITY_DATABASE)
set out [open $::env(DENSITY_DUMP) w]
set records 0
proc dump_record {text} {
    global out records
    puts $out $text
    incr records
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dump_record "units $dbu"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                dump_record "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            set cuts 0
            set layers {}
            foreach part [$via getBoxes] {
                set x0 [expr {$x + [$part xMin]}]
                set y0 [expr {$y + [$part yMin]}]
                set x1 [expr {$x + [$part xMax]}]
                set y1 [expr {$y + [$part yMax]}]
                if {[[$part getTechLayer] getType] ne "CUT"} {
                    dump_record "wire $name [[$part getTechLayer] getName] $x0 $y0 $x1 $y1"
                    continue
                }
                set layer [[$part getTechLayer] getName]
                if {$layer ni $layers} {
                    lappend layers $layer
                }
                if {$cuts == 0} {
                    lassign "$x0 $y0 $x1 $y1" left bottom right top
                    set size "[expr {$x1 - $x0}] [expr {$y1 - $y0}]"
                }
                set left [expr {min($left, $x0)}]
                set bottom [expr {min($bottom, $y0)}]
                set right [expr {max($right, $x1)}]
                set top [expr {max($top, $y1)}]
                incr cuts
            }
            if {[llength $layers] != 1} {
                dump_record "badvia $name [$via getName] cut layers: $layers"
                continue
            }
            dump_record "via $name $layers $cuts $left $bottom $right $top $size"
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                dump_record "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    foreach term [$net getITerms] {
        set instance [$term getInst]
        set master [$instance getMaster]
        set place [$instance getBBox]
        set frame "[$instance getOrient] [$place xMin] [$place yMin] [$master getWidth] [$master getHeight]"
        foreach pin [[$term getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box isVia]} {
                    dump_record "pinvia $name [$instance getName]"
                    continue
                }
                dump_record "pin $name [[$box getTechLayer] getName] $frame [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
puts $out "end $records"
close $out
"""


class Miss(Exception):
    pass


def technology(lef):
    """Layers in stack order, each with its type and DC limit."""
    layers, name = [], None
    for line in pathlib.Path(lef).read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
            layers.append({"name": name, "type": None, "limit": None})
        elif name and words[:1] == ["TYPE"]:
            layers[-1]["type"] = words[1]
        elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            layers[-1]["limit"] = float(words[2])
        elif name and words == ["END", name]:
            name = None
    layers = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    first = next(number for number, layer in enumerate(layers) if layer["type"] == "ROUTING")
    return layers[first:]


ORIENTATIONS = ("R0", "R180", "MY", "MX", "R90", "R270", "MXR90", "MYR90")


def orient(frame, box):
    """A master box placed by DEF orientation at the instance's lower left."""
    orientation, left, bottom, width, height = frame
    corners = []
    for x, y in ((box[0], box[1]), (box[2], box[3])):
        x, y = {"R0": (x, y), "R180": (width - x, height - y), "MY": (width - x, y), "MX": (x, height - y),
                "R90": (height - y, x), "R270": (y, width - x), "MXR90": (y, x),
                "MYR90": (height - y, width - x)}[orientation]
        corners.append((left + x, bottom + y))
    (x0, y0), (x1, y1) = corners
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def read_geometry(database):
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "dump.tcl"
        script.write_text(DUMP)
        dump = pathlib.Path(folder) / "dump.txt"
        run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", str(script)],
                             capture_output=True, text=True,
                             env=os.environ | {"DENSITY_DATABASE": str(database), "DENSITY_DUMP": str(dump)})
        if run.returncode:
            print(run.stdout[-2000:] + run.stderr[-2000:])
            raise Miss(f"openroad could not read {database} (exit {run.returncode})")
        if not dump.is_file():
            raise Miss(f"openroad wrote no supply geometry for {database}")
        return parse_geometry(dump)


def parse_geometry(dump):
    """Every line of the dump is a known record, and the last counts the rest."""
    sizes = {"units": 2, "wire": 7, "pin": 12, "via": 10, "pinvia": 3, "end": 2}
    units, wires, vias, pin_vias, count, ended = None, collections.defaultdict(list), collections.defaultdict(list), set(), 0, False
    with open(dump) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            try:
                if ended or not words or len(words) != sizes.get(words[0]):
                    raise ValueError
                kind = words[0]
                if kind == "end":
                    if int(words[1]) != count:
                        raise Miss(f"the supply geometry holds {count} records where openroad wrote {words[1]}")
                    ended = True
                    continue
                count += 1
                if kind == "units":
                    units = float(words[1])
                    continue
                if units is None:
                    raise ValueError
                if kind == "wire":
                    wires[words[1], words[2]].append(tuple(int(value) / units for value in words[3:7]))
                elif kind == "pin":
                    if words[3] not in ORIENTATIONS:
                        raise ValueError
                    frame = [words[3]] + [int(value) for value in words[4:8]]
                    box = orient(frame, [int(value) for value in words[8:12]])
                    wires[words[1], words[2]].append(tuple(value / units for value in box))
                elif kind == "via":
                    cuts = int(words[3])
                    box = tuple(int(value) / units for value in words[4:8])
                    width, height = (int(value) / units for value in words[8:10])
                    if cuts < 1 or width <= 0 or height <= 0 or box[2] <= box[0] or box[3] <= box[1] \
                            or cuts * width * height > (box[2] - box[0]) * (box[3] - box[1]) + 1e-6:
                        raise ValueError
                    vias[words[1], words[2]].append({"box": box, "cuts": cuts, "area": width * height, "rows": 0,
                                                    "amps": 0.0, "at": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)})
                else:
                    pin_vias.add(words[2])
            except ValueError:
                raise Miss(f"supply geometry line {number} cannot be read: {line.strip()[:200]}")
    if not ended:
        raise Miss(f"the supply geometry ends after {count} records without its count")
    if units is None or not wires:
        raise Miss("no supply wires in the database")
    return wires, vias, pin_vias


class Index:
    """Boxes of one layer in square buckets."""

    def __init__(self, boxes, size):
        self.size = size
        self.buckets = collections.defaultdict(list)
        self.boxes = boxes
        for number, box in enumerate(boxes):
            for column in range(int(box[0] // size), int(box[2] // size) + 1):
                for row in range(int(box[1] // size), int(box[3] // size) + 1):
                    self.buckets[column, row].append(number)

    def numbers(self, x0, y0, x1, y1):
        found = set()
        for column in range(int(x0 // self.size), int(x1 // self.size) + 1):
            for row in range(int(y0 // self.size), int(y1 // self.size) + 1):
                found.update(self.buckets.get((column, row), ()))
        return found

    def near(self, x0, y0, x1, y1):
        return [self.boxes[number] for number in self.numbers(x0, y0, x1, y1)]


def section(index, x, y, horizontal):
    """Width of the metal across a current that flows through (x, y)."""
    if horizontal:
        spans = sorted((box[1], box[3]) for box in index.near(x, y - REACH, x, y + REACH) if box[0] <= x <= box[2])
        centre = y
    else:
        spans = sorted((box[0], box[2]) for box in index.near(x - REACH, y, x + REACH, y) if box[1] <= y <= box[3])
        centre = x
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    for low, high in merged:
        if low <= centre <= high:
            return high - low
    return None


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def width_of(index, x0, y0, x1, y1):
    """Drawn width of the metal at a quarter, half and three quarters of the way.

    The drawn width is the smaller of the sections across and along the
    segment, so that a segment that crosses a wide bar, such as a macro pin,
    counts the bar's own width. A straight segment takes its narrowest place.
    A slanted one joins nodes that the solver merged from nearby points, so
    its ends no longer show where the current flows, and it takes its widest."""
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    widths = []
    for share in (0.25, 0.5, 0.75):
        x, y = x0 + share * (x1 - x0), y0 + share * (y1 - y0)
        across = section(index, x, y, horizontal)
        along = section(index, x, y, not horizontal)
        if across and along:
            widths.append(min(across, along))
    if not widths:
        return None
    return min(widths) if x0 == x1 or y0 == y1 else max(widths)


def read_currents(path, routing):
    if not path.is_file():
        raise Miss(f"{path} does not exist")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise Miss(f"{path} is empty")
        if [word.strip() for word in header] != HEADER:
            raise Miss(f"{path} line 1 is not the expected header: {','.join(header)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7 or row[0] not in routing or row[3] not in routing:
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Miss(f"{path} line {number} cannot be read: {','.join(row)}")
            rows.append((row[0], values[0], values[1], row[3], values[2], values[3], values[4]))
    if not rows:
        raise Miss(f"{path} holds no segment")
    return rows


def main():
    parser = argparse.ArgumentParser(description="DC current density in the supply grid, from the sign-off IR analysis")
    parser.add_argument("ir", help="the sign-off run's ir folder, holding VDD.current.csv and VSS.current.csv")
    parser.add_argument("database", help="the OpenDB file that the IR analysis read")
    parser.add_argument("--scale", type=float, default=1.25, help="load factor on the analysed currents")
    parser.add_argument("--share", type=float, default=0.70, help="share of the LEF DC limit allowed")
    parser.add_argument("--cut-limit", choices=("area", "cut"), default="area",
                        help="read a cut layer's LEF limit per square micron of cut (area) or per cut")
    parser.add_argument("--worst", type=int, default=0, metavar="N",
                        help="also list the N worst via arrays and count the arrays over the limit by band")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    arguments = parser.parse_args()

    layers = technology(arguments.lef)
    if missing := [layer["name"] for layer in layers if layer["limit"] is None]:
        raise Miss(f"the technology LEF gives no DC current limit for {', '.join(missing)}")
    limits = {layer["name"]: layer["limit"] for layer in layers}
    routing = [layer["name"] for layer in layers if layer["type"] == "ROUTING"]
    above = {layer["name"]: layers[number + 1]["name"] for number, layer in enumerate(layers[:-1])
             if layer["type"] == "ROUTING" and layers[number + 1]["type"] == "CUT"}

    folder = pathlib.Path(arguments.ir)
    currents = {net: read_currents(folder / f"{net}.current.csv", routing) for net in NETS}
    database = pathlib.Path(arguments.database)
    if not database.is_file():
        raise Miss(f"{database} does not exist")
    wires, vias, pin_vias = read_geometry(database.resolve())
    if pin_vias:
        print(f"note: supply pins of {', '.join(sorted(pin_vias))} hold vias, which are not judged")

    # WIRES
    # Density is the scaled current over the drawn width of the segment.
    worst = {}
    over = collections.Counter()
    unplaced = collections.Counter()
    for net in NETS:
        indexes = {layer: Index(wires[net, layer], BUCKET) for layer in routing if (net, layer) in wires}
        via_indexes = {layer: Index([array["box"] for array in arrays], BUCKET)
                       for (owner, layer), arrays in vias.items() if owner == net}

        for lower, x0, y0, upper, x1, y1, amps in currents[net]:
            amps = abs(amps) * arguments.scale
            if lower == upper:
                width = width_of(indexes[lower], x0, y0, x1, y1) if lower in indexes else None
                if width is None:
                    unplaced[net, lower] += 1
                    continue
                density = 1e3 * amps / width
                limit = arguments.share * limits[lower]
                entry = (density / limit, net, lower, x0, y0, f"{1e3 * amps:.3f} mA over {width:.2f} um, "
                         f"{density:.3f} of {limit:.3f} mA/um")
                over[lower] += entry[0] > 1
                if entry > worst.get(lower, (-1,)):
                    worst[lower] = entry
                continue

            # VIAS
            # Each row is charged to the nearest via array of its cut layer.
            # The solver merges nodes closer than its node pitch, so either
            # end may have moved off the array along its own wire. It may also
            # split an array or merge its cuts into fewer rows, so the largest
            # row times the number of rows shares the array's cuts.
            if routing.index(lower) > routing.index(upper):
                lower, x0, y0, upper, x1, y1 = upper, x1, y1, lower, x0, y0
            cut = above[lower]
            found = None
            if cut in via_indexes:
                index = via_indexes[cut]
                candidates = index.numbers(min(x0, x1) - NODE_PITCH, min(y0, y1) - NODE_PITCH,
                                           max(x0, x1) + NODE_PITCH, max(y0, y1) + NODE_PITCH)
                ranked = sorted((distance(index.boxes[number], x0, y0) + distance(index.boxes[number], x1, y1), number)
                                for number in candidates)
                if ranked and ranked[0][0] <= 2 * NODE_PITCH:
                    found = ranked[0][1]
            if found is None:
                unplaced[net, cut] += 1
                continue
            array = vias[net, cut][found]
            array["rows"] += 1
            array.setdefault("nodes", []).extend([(x0, y0), (x1, y1)])
            if amps > array["amps"]:
                array["amps"], array["at"] = amps, (x0, y0)

    # ARRAYS WITHOUT A ROW OF THEIR OWN
    # Where arrays of one cut layer stand closer than the solver's node
    # pitch, as the grid's Via1 rows beside a rail stack do, the solver may
    # lump them into one row of the current map. An array with no row of its
    # own joins the array whose row ends nearest to it, within twice the
    # node pitch, and the row's current is shared by the cuts of both.
    for (net, cut), arrays in vias.items():
        hosts = [number for number, array in enumerate(arrays) if array["rows"]]
        if not hosts:
            continue
        node_index = Index([(x, y, x, y) for number in hosts for x, y in arrays[number]["nodes"]], BUCKET)
        owner = [number for number in hosts for _ in arrays[number]["nodes"]]
        for array in arrays:
            if array["rows"]:
                continue
            box = array["box"]
            near = node_index.numbers(box[0] - 2 * NODE_PITCH, box[1] - 2 * NODE_PITCH,
                                      box[2] + 2 * NODE_PITCH, box[3] + 2 * NODE_PITCH)
            ranked = sorted((distance(box, *node_index.boxes[number][:2]), owner[number]) for number in near)
            if ranked and ranked[0][0] <= 2 * NODE_PITCH:
                host = arrays[ranked[0][1]]
                host["joined"] = host.get("joined", 0) + array["cuts"]

    judged = []
    for (net, cut), arrays in vias.items():
        for array in arrays:
            if not array["rows"]:
                continue
            cuts = array["cuts"] + array.get("joined", 0)
            per_cut = array["amps"] * array["rows"] / cuts
            limit = arguments.share * limits[cut] * (array["area"] if arguments.cut_limit == "area" else 1)
            joined = f" ({array['cuts']} and {array['joined']} of arrays without a row)" if array.get("joined") else ""
            entry = (1e3 * per_cut / limit, net, cut, *array["at"],
                     f"{1e3 * per_cut:.4f} mA a cut over {cuts} cuts{joined}, limit {limit:.4f} mA a cut")
            over[cut] += entry[0] > 1
            if entry > worst.get(cut, (-1,)):
                worst[cut] = entry
            judged.append((entry[0], net, cut, array["box"], cuts, 1e3 * array["amps"] * array["rows"]))

    # REPORT
    print(f"currents x{arguments.scale:g} against {100 * arguments.share:g}% of the LEF DC limit, "
          f"cut layers read per {'square micron of cut' if arguments.cut_limit == 'area' else 'cut'}")
    for layer in [layer["name"] for layer in layers]:
        if layer in worst:
            ratio, net, _, x, y, text = worst[layer]
            print(f"{layer:10} {ratio:6.3f}  {net} at ({x:.2f}, {y:.2f})  {text}")
    if arguments.worst:
        bands = collections.Counter((cut, min(int(ratio), 5)) for ratio, _, cut, *_ in judged if ratio > 1)
        for (cut, band), count in sorted(bands.items()):
            print(f"{cut:10} {count:6} arrays at {band} to {band + 1} times the limit" if band < 5
                  else f"{cut:10} {count:6} arrays at 5 times the limit or more")
        for ratio, net, cut, box, cuts, amps in sorted(judged, reverse=True)[:arguments.worst]:
            print(f"{cut:10} {ratio:6.3f}  {net} array ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), "
                  f"{cuts} cuts, {amps:.3f} mA")
    failures = []
    for (net, layer), count in sorted(unplaced.items()):
        failures.append(f"{count} {net} rows on {layer} lie on no metal of the database")
    if not worst:
        failures.append("no segment was judged")
    ratio, net, layer, x, y, text = max(worst.values()) if worst else (math.inf, "", "none", 0, 0, "")
    for name, count in over.items():
        if count:
            failures.append(f"{count} segments or via arrays on {name} above the limit")
    if ratio > 1:
        failures.append(f"{layer} at ({x:.2f}, {y:.2f}) on {net} is {ratio:.3f} times its limit")
    for failure in failures:
        print(f"miss: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} current_density worst {ratio:.3f} of limit on {layer}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Miss as miss:
        print(f"FAIL current_density {miss}")
        sys.exit(1)
