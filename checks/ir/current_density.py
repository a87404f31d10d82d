import argparse
import collections
import os

import odb

NETS = ("VDD", "VSS")
BIN = 2000  # index bin, 2 um in database units
VIA_REACH = 5000  # 5 um in database units
CSV_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"


# KIT LIMITS
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a metal. On a cut layer the kit's figure is
# the per-via limit of the SG13G2 Process Specification (section 2.15, Maximum Current Densities),
# so it is read as mA per cut. That section gives every figure for 11 years at 105 C. For narrow
# lines it allows a fixed current (0.36 mA on Metal1 up to 0.36 um, 0.6 mA on Metal2 to Metal5 up
# to 0.3 um) that lies above the LEF's figure times the width, and the stricter LEF figure is kept.
def read_limits(lef_file):
    limits = {}
    layer = None
    with open(lef_file) as stream:
        for line in stream:
            words = line.split("#")[0].replace(";", " ; ").split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:2] == ["END", layer]:
                layer = None
            elif layer and words[:1] == ["DCCURRENTDENSITY"]:
                if words[1:2] != ["AVERAGE"] or len(words) != 4 or words[3] != ";":
                    raise ValueError("unread current density of %s: %s" % (layer, line.strip()))
                limits[layer] = float(words[2])
    return limits


# GRID SHAPES
class Shapes:
    def __init__(self):
        self.rects = []
        self.labels = []
        self.bins = collections.defaultdict(list)

    def add(self, rect, label):
        index = len(self.rects)
        self.rects.append(rect)
        self.labels.append(label)
        for bin_x in range(rect[0] // BIN, rect[2] // BIN + 1):
            for bin_y in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins[(bin_x, bin_y)].append(index)

    def near(self, x0, y0, x1, y1):
        found = set()
        for bin_x in range(min(x0, x1) // BIN, max(x0, x1) // BIN + 1):
            for bin_y in range(min(y0, y1) // BIN, max(y0, y1) // BIN + 1):
                found.update(self.bins.get((bin_x, bin_y), ()))
        return found


def contains(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


# Every shape that the solver meshes: special wires, the metal of each via, the net's pins and the
# pin shapes of every instance on the net (cell rails, SRAM and pad pins).
def read_grid(block, net):
    metals = collections.defaultdict(Shapes)
    vias = collections.defaultdict(Shapes)
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                metals[box.getTechLayer().getName()].add(rect, box.getWireShapeType().lower())
                continue
            via = box.getBlockVia() or box.getTechVia()
            if isinstance(via, odb.dbVia) and via.isViaRotated():
                raise ValueError("rotated via %s on %s" % (via.getName(), net.getName()))
            x, y = box.getViaXY()
            cut_layer = None
            cuts = 0
            enclosures = {}
            for part in via.getBoxes():
                layer = part.getTechLayer()
                rect = (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                if layer.getType() == "CUT":
                    cut_layer = layer.getName()
                    cuts += 1
                else:
                    metals[layer.getName()].add(rect, "metal of %s" % via.getName())
                    enclosures[layer.getName()] = rect
            bounds = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            vias[cut_layer].add(bounds, (via.getName(), x, y, cuts, enclosures))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                metals[box.getTechLayer().getName()].add(rect, "pin %s" % port.getName())
    for iterm in net.getITerms():
        label = "pin of %s" % iterm.getInst().getName()
        for layer, box in iterm.getGeometries():
            metals[layer.getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), label)
    return metals, vias


def overlaps(rect, x0, y0, x1, y1):
    return (rect[0] <= max(x0, x1) and min(x0, x1) <= rect[2]
            and rect[1] <= max(y0, y1) and min(y0, y1) <= rect[3])


# The part of a segment that lies in a closed rectangle, as a range of its parameter from 0 to 1.
def clip(rect, x0, y0, x1, y1):
    low, high = 0.0, 1.0
    for start, end, edge0, edge1 in ((x0, x1, rect[0], rect[2]), (y0, y1, rect[1], rect[3])):
        if start == end:
            if start < edge0 or start > edge1:
                return None
            continue
        enter = (edge0 - start) / (end - start)
        leave = (edge1 - start) / (end - start)
        low = max(low, min(enter, leave))
        high = min(high, max(enter, leave))
        if low > high:
            return None
    return low, high


# A shape's width is its narrow side, which for a segment along the shape is its size across the
# segment. The solver also joins nodes on a slant inside a shape, and across shapes that cross, such
# as a strap entering the ring, and those segments are read at the narrow side too, which is never
# wider than their true section. The reading at each point is the widest shape there, because a
# via's thin enclosure lies inside the fill or stripe that carries it. Along the segment the
# narrowest reading counts, as where a rail leaves a stripe crossing.
def segment_width(shapes, x0, y0, x1, y1):
    spans = []
    for index in shapes.near(x0, y0, x1, y1):
        rect = shapes.rects[index]
        span = clip(rect, x0, y0, x1, y1)
        if span:
            spans.append((span[0], span[1], min(rect[2] - rect[0], rect[3] - rect[1]), index))
    if not spans:
        return None
    if (x0, y0) == (x1, y1):
        return max((narrow, index) for _, _, narrow, index in spans)
    marks = sorted({0.0, 1.0} | {mark for span in spans for mark in span[:2] if 0.0 < mark < 1.0})
    width = None
    for low, high in zip(marks, marks[1:]):
        middle = (low + high) / 2
        inside = [(narrow, index) for start, end, narrow, index in spans if start <= middle <= end]
        if not inside:
            return None
        reading = max(inside)
        if width is None or reading[0] < width[0]:
            width = reading
    return width


# VIA CUTS OF THE SOLVER
# Each via resistor of the solver's netlist is one over its cuts (grid_spice.tcl). The nodes are
# named Node_LAYER_X_Y in database units.
def read_cut_groups(spice_file):
    groups = {}
    with open(spice_file) as stream:
        for line in stream:
            if not line.startswith("R") or "ITermNode" in line:
                continue
            _, first, second, value = line.split()
            first = first.split("_")
            second = second.split("_")
            if first[1] == second[1]:
                continue
            ohms = float(value[2:])
            cuts = round(1.0 / ohms)
            if cuts < 1 or abs(1.0 / ohms - cuts) > 1e-3:
                raise ValueError("via resistor %s is not one over a cut count" % line.strip())
            node0 = (first[1], int(first[2]), int(first[3]))
            node1 = (second[1], int(second[2]), int(second[3]))
            groups[tuple(sorted((node0, node1)))] = cuts
    return groups


def micron_to_dbu(text, dbu):
    value = float(text) * dbu
    if abs(value - round(value)) > 1e-3:
        raise ValueError("%s um is off the database grid" % text)
    return int(round(value))


# ONE CURRENT FILE
def judge(mode, net_name, csv_file, grid, groups, worst, problems):
    metals, vias = grid
    unmatched = []
    unparsed = []
    rows = 0
    with open(csv_file) as stream:
        header = stream.readline().strip()
        if header != CSV_HEADER:
            problems.append("%s %s: %s does not begin with the solver's header" % (mode, net_name, csv_file))
            return
        for line in stream:
            fields = line.strip().split(",")
            try:
                if len(fields) != 7 or fields[0] not in tech_layers or fields[3] not in tech_layers:
                    raise ValueError("bad fields")
                layer0, layer1 = fields[0], fields[3]
                x0, y0, x1, y1 = (micron_to_dbu(fields[index], dbu) for index in (1, 2, 4, 5))
                amperes = abs(float(fields[6]))
            except ValueError:
                unparsed.append(line.strip())
                continue
            rows += 1
            place = "(%.3f, %.3f)" % ((x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu)

            # Metal segment
            if layer0 == layer1:
                layer = layer0
                if layer not in limits:
                    problems.append("%s %s: no current density limit for %s" % (mode, net_name, layer))
                    limits[layer] = None
                if layer not in metals:
                    unmatched.append(line.strip())
                    continue
                width = segment_width(metals[layer], x0, y0, x1, y1)
                if width is None:
                    unmatched.append(line.strip())
                    continue
                narrow, index = width
                if limits[layer] is None:
                    continue
                limit = limits[layer] * 1e-3 * narrow / dbu
                share = amperes / limit if limit > 0.0 else float("inf")
                shape = metals[layer].labels[index]
                entry = (share, "%s at %s" % (shape, place), "%.3f um" % (narrow / dbu), amperes, limit)

            # Via
            else:
                cut_layer = cut_between.get((layer0, layer1))
                if cut_layer is None:
                    unmatched.append(line.strip())
                    continue
                layer = cut_layer
                if layer not in limits:
                    problems.append("%s %s: no current density limit for %s" % (mode, net_name, layer))
                    limits[layer] = None
                key = tuple(sorted(((layer0, x0, y0), (layer1, x1, y1))))
                # The solver may tie a cut to the nearest node outside its via, such as the next node
                # of a rail or strap, so the via need only touch the row's bounding box. Where a strap
                # finger meets its bridge, the nearest nodes can lie up to a node pitch beyond the
                # array, so the box is then grown by VIA_REACH.
                found = [vias[layer].labels[index] for index in vias[layer].near(x0, y0, x1, y1)
                         if overlaps(vias[layer].rects[index], x0, y0, x1, y1)]
                if not found:
                    low_x, high_x = min(x0, x1) - VIA_REACH, max(x0, x1) + VIA_REACH
                    low_y, high_y = min(y0, y1) - VIA_REACH, max(y0, y1) + VIA_REACH
                    found = [vias[layer].labels[index] for index in vias[layer].near(low_x, low_y, high_x, high_y)
                             if overlaps(vias[layer].rects[index], low_x, low_y, high_x, high_y)]
                if key not in groups or not found or groups[key] > sum(via[3] for via in found):
                    unmatched.append(line.strip())
                    continue
                if limits[layer] is None:
                    continue
                cuts = groups[key]
                found.sort(key=lambda via: not (contains(via[4][layer0], x0, y0)
                                                or contains(via[4][layer1], x1, y1)))
                via_name, via_x, via_y, via_cuts = found[0][:4]
                limit = limits[layer] * 1e-3
                share = amperes / cuts / limit
                place = "%s at (%.3f, %.3f)" % (via_name, via_x / dbu, via_y / dbu)
                entry = (share, place, "%d of %d cuts" % (cuts, via_cuts), amperes / cuts, limit)

            table_key = (mode, net_name, layer)
            worst[table_key][0] += 1
            if worst[table_key][1] is None or share > worst[table_key][1][0]:
                worst[table_key][1] = entry

    if not rows and not unparsed:
        problems.append("%s %s: %s holds no segment" % (mode, net_name, csv_file))
    if unparsed:
        problems.append("%s %s: %d lines not read, first: %s" % (mode, net_name, len(unparsed), unparsed[0]))
    if unmatched:
        problems.append("%s %s: %d of %d rows match no shape or via of the database, first: %s"
                        % (mode, net_name, len(unmatched), rows, unmatched[0]))


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--spice", required=True, help="folder of VDD.grid.sp and VSS.grid.sp")
parser.add_argument("--func", required=True, help="folder of the sign-off run's NET.current.csv")
parser.add_argument("--shift", required=True, help="folder of the shift IR check's NET.current.csv")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

problems = []
limits = read_limits(arguments.lef)
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
tech_layers = {layer.getName() for layer in block.getTech().getLayers()}

# The cut layer between each pair of adjacent routing layers, in either order.
cut_between = {}
for layer in block.getTech().getLayers():
    if layer.getType() == "CUT" and layer.getLowerLayer() and layer.getUpperLayer():
        below = layer.getLowerLayer().getName()
        above = layer.getUpperLayer().getName()
        cut_between[(below, above)] = layer.getName()
        cut_between[(above, below)] = layer.getName()

modes = (
    ("func", arguments.func, "sign-off run, at the power of its functional workload"),
    ("shift", arguments.shift, "shift IR check, at 1.25 times the 50% toggle shift power"),
)
worst = collections.defaultdict(lambda: [0, None])
grids = {}
for mode, folder, _ in modes:
    for net_name in NETS:
        if net_name not in grids:
            spice_file = os.path.join(arguments.spice, "%s.grid.sp" % net_name)
            grids[net_name] = (read_grid(block, block.findNet(net_name)), read_cut_groups(spice_file))
        csv_file = os.path.join(folder, "%s.current.csv" % net_name)
        if not os.path.isfile(csv_file) or os.path.getsize(csv_file) == 0:
            problems.append("%s %s: no current file at %s" % (mode, net_name, csv_file))
            continue
        judge(mode, net_name, csv_file, *grids[net_name], worst, problems)

# REPORT
lines = ["Current density of the VDD and VSS grid against the kit's DC limits (LEF DCCURRENTDENSITY AVERAGE)"]
lines.append("limits      metal in mA per um of width, via in mA per cut, for 11 years at 105 C "
             "(SG13G2 Process Specification, section 2.15)")
lines.append("database    %s" % arguments.odb)
for mode, folder, source in modes:
    lines.append("%-11s %s (%s)" % (mode, source, folder))
lines.append("")
lines.append("%-5s %-3s %-9s %7s %7s %10s %16s %10s  %s"
             % ("mode", "net", "layer", "rows", "share", "current", "width or cuts", "limit", "worst at"))
layer_order = {layer.getName(): index for index, layer in enumerate(block.getTech().getLayers())}
worst_share = 0.0
for mode, net_name, layer in sorted(worst, key=lambda key: (key[0] != "func", key[1], layer_order[key[2]])):
    rows, entry = worst[(mode, net_name, layer)]
    share, place, size, amperes, limit = entry
    worst_share = max(worst_share, share)
    lines.append("%-5s %-3s %-9s %7d %7.3f %7.4f mA %16s %7.4f mA  %s"
                 % (mode, net_name, layer, rows, share, 1e3 * amperes, size, 1e3 * limit, place))
over = [key for key, value in worst.items() if value[1][0] > 1.0]
for mode, net_name, layer in sorted(over):
    lines.append("%s %s %s is over its limit" % (mode, net_name, layer))
lines.extend(problems)
verdict = "PASS" if not problems and not over and worst else "FAIL"
lines.append("%s current_density %.3f" % (verdict, worst_share))
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
