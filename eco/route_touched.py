"""Routes the ECO's touched nets with every other net held as it is."""

import os
import re

import odb
import openroad
from openroad import Design, Tech

build_dir = os.environ["FLOW_BUILD"]
top = "piombino"
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/setup.tcl")
design.evalTclString("read_kit_lefs")
design.evalTclString(f"read_def {build_dir}/eco_cells/{top}.def")
block = openroad.get_db_block()

# PATCHES
# The wire path iterator leaves out the router's RECT patches, so they are read from the DEF, as
# boxes by net and layer, those of clock nets' tapers too. A trial without them routed new wires
# within the spacing of 11 patches.
patch_pattern = re.compile(r"(?:\+ ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+)* "
                           r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = {}
in_nets = False
net_name = None
for line in open(f"{build_dir}/eco_cells/{top}.def"):
    words = line.split()
    if words[:1] == ["NETS"]:
        in_nets = True
        continue
    if words[:2] == ["END", "NETS"]:
        break
    if not in_nets:
        continue
    if words[:1] == ["-"]:
        net_name = words[1]
    match = patch_pattern.search(line)
    if match:
        layer, x, y, x1, y1, x2, y2 = match.groups()
        x, y = int(x), int(y)
        patches.setdefault(net_name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
report_dir = f"{build_dir}/reports"
touched = set(open(f"{report_dir}/eco_nets.txt").read().split())
released_file = f"{report_dir}/eco_released_nets.txt"
released = set(open(released_file).read().split()) if os.path.exists(released_file) else set()

# BRANCHES
# A net that only gains a sink keeps its wires. Its driver and new pins move to a branch net, which
# is routed while the net itself is held without its via on the driver pin, so that the branch
# lands on that via and leaves it on its own wires. The splice puts the branch's wires back into the
# net, where the repeated via is dropped. Trials that freed all of the net's shapes on the driver pin,
# or none, let the branch run along the net's wires or beside its via, which broke the wire tree in
# the database or the same-net spacing.
branches = {}
for line in open(f"{report_dir}/eco_branches.txt"):
    words = line.split()
    branches[words[0]] = (words[1:3], [words[i:i + 2] for i in range(3, len(words), 2)])

# HELD NETS
# The router takes every net that is not special, and may rip up and reroute any of them. Every net
# outside the ECO therefore becomes special here, with its wires as special shapes, so that it is an
# obstacle and nothing more. The result is only read for the routed nets. A net is released, and
# routed again with them, only where a first route showed that its wires leave a pin of a touched
# net no legal access: on r21's layout two scan enable nets beside the D pins of header registers
# whose FMT bits gain a sink.
def find_iterm(inst_name, pin):
    inst = block.findInst(inst_name)
    if inst is None:
        raise SystemExit(f"instance {inst_name} not found")
    return inst.findITerm(pin)


def overlaps(box, rect):
    return box.xMin() < rect.xMax() and box.xMax() > rect.xMin() and box.yMin() < rect.yMax() and box.yMax() > rect.yMin()


db_tech = openroad.get_db().getTech()
metal1 = db_tech.findLayer("Metal1")
driver_boxes = {}
branch_nets = set()
for name, (driver, pins) in branches.items():
    net = block.findNet(name)
    branch = odb.dbNet_create(block, f"{name}_branch")
    driver_boxes[name] = find_iterm(*driver).getBBox()
    for inst_name, pin in [driver] + pins:
        iterm = find_iterm(inst_name, pin)
        if iterm.getNet().getName() != name:
            raise SystemExit(f"{inst_name}/{pin} is not on {name}")
        iterm.disconnect()
        iterm.connect(branch)
    branch_nets.add(branch.getName())

held = 0
shapes = 0
for net in list(block.getNets()):
    if net.getName() in branch_nets:
        continue
    if net.isSpecial() or net.getName() in touched or net.getName() in released:
        continue
    wire = net.getWire()
    if wire is not None:
        special = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    if (net.getName() in driver_boxes and via.getBottomLayer() == metal1
                            and overlaps(box, driver_boxes[net.getName()])):
                        continue
                    odb.dbSBox_create(special, via, shape.point.x(), shape.point.y(), "NONE")
                else:
                    odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
                shapes += 1
        for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
            odb.dbSBox_create(special, db_tech.findLayer(layer), x1, y1, x2, y2, "NONE")
            shapes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
routed = touched | released | branch_nets
found = sum(1 for net in block.getNets() if net.getName() in routed)
if found != len(routed):
    raise SystemExit(f"{found} of the {len(routed)} nets to route found")
print(f"ECO route: {held} nets held with {shapes} shapes, {len(touched)} nets to route anew, "
      f"{len(branch_nets)} branches and {len(released)} released nets")

# ROUTE
end_iter = int(os.environ.get("ECO_ROUTE_ITERATIONS", "16"))
drc_report = f"{report_dir}/eco_route_drc.rpt"
design.evalTclString("set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5")
design.evalTclString(f"global_route -allow_congestion -congestion_report_file {report_dir}/eco_congestion.rpt")
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iter} -verbose 1")

# VIOLATIONS
# The route is kept only when it is clean. Held nets in a violation are released for the next
# round; a violation among routed nets alone fails the stage.
# A branch against its own net is one net in the layout, and is not counted.
nets = set()
count = 0
for line in open(drc_report):
    words = line.split()
    if words[:1] == ["srcs:"]:
        sources = {word[len("net:"):] for word in words[1:] if word.startswith("net:")}
        if len(sources) == 2 and any(f"{name}_branch" in sources and name in sources for name in branches):
            continue
        count += 1
        nets |= sources
blocking = nets - routed - set(branches)
print(f"ECO route: {count} violations, held nets in them: {' '.join(sorted(blocking)) or 'none'}")
if count:
    if not blocking:
        raise SystemExit(f"ECO route: {count} violations among the routed nets, see {drc_report}")
    with open(released_file, "a") as out:
        for name in sorted(blocking):
            out.write(name + "\n")
    raise SystemExit(0)
os.makedirs(f"{build_dir}/eco_route", exist_ok=True)
design.evalTclString(f"write_def {build_dir}/eco_route/touched.def")
