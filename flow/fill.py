import re
import time
import pya

top_name = "piombino"
started = time.time()

layout = pya.Layout()
layout.read(in_file)
top = layout.cell(top_name)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def box(left, bottom, right, top):
    return pya.Box(um(left), um(bottom), um(right), um(top))


def log(text):
    print(f"fill: {time.time() - started:6.1f} s  {text}", flush=True)


# FILL AREA
# Fill stays 3.6 um inside the seal ring's inner edge along the sides, and 2 um from the ring's
# drawn shapes, which reach further in at the corners. The ring's boundary layer covers the die.
seal_margin = 40.0
die = top.bbox()
inner = pya.Region(die.enlarged(-um(seal_margin), -um(seal_margin)))
seal_rings = [instance for instance in top.each_inst() if instance.cell.name == "sealring"]
if len(seal_rings) != 1:
    raise RuntimeError(f"{in_file} holds {len(seal_rings)} seal rings in {top_name}, and fill needs exactly one")
for index in (index for index in layout.layer_indexes() if layout.get_info(index).datatype == 0):
    ring = pya.Region(seal_rings[0].cell.begin_shapes_rec(index)).transformed(seal_rings[0].cplx_trans)
    inner -= ring.sized(um(2.0))

# CELL OUTLINES
# Standard cells are named sg13g2_ and a lower-case letter, and their shapes are read flat. SRAMs,
# pads, corners, pad fillers and bond pads are taken by outline, because reading the SRAMs flat
# costs minutes.
standard = re.compile(r"sg13g2_[a-z0-9]")
cells, srams, pad_ring, bond_pads = pya.Region(), pya.Region(), pya.Region(), pya.Region()
hard = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.startswith("fill_") or name == "sealring":
        continue
    if standard.match(name):
        cells.insert(instance.bbox())
        continue
    hard.add(instance.cell_index)
    if name.startswith("bondpad"):
        bond_pads.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13"):
        srams.insert(instance.bbox())
    else:
        pad_ring.insert(instance.bbox())
for region in (cells, srams, pad_ring, bond_pads):
    region.merge()
log(f"{srams.count()} SRAMs, {bond_pads.count()} bond pads")


def drawn(number, datatype=0):
    """The layer's shapes in the top cell and every standard cell, flat and merged."""
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(list(hard))
    return pya.Region(shapes).merged()


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), rectangle in shapes:
        cell.shapes(layout.layer(number, datatype)).insert(rectangle)
    return cell


def fill(region, cell, footprint, pitch_x, pitch_y, origin=pya.Point(0, 0)):
    """Fill cells on one grid, so that any two keep the pitch's spacing."""
    top.fill_region(region, cell.cell_index(), footprint, pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)),
                    origin, None, pya.Vector(0, 0), None)


# GLOBAL DENSITY
# The kit's density rules count the whole die. Each SRAM and pad master is read flat once.
counts = {}
for instance in top.each_inst():
    if instance.cell_index in hard:
        counts[instance.cell_index] = counts.get(instance.cell_index, 0) + 1


def density(number, shapes):
    """The layer's share of the die, with the shapes of the top cell and standard cells given."""
    index = layout.find_layer(number, 0)
    if index is None:
        return 0.0
    area = shapes.area()
    for master, count in counts.items():
        area += count * pya.Region(layout.cell(master).begin_shapes_rec(index)).merged().area()
    return area / die.area()


def placed(cell, area_um2):
    """The fill cell's share of the die."""
    count = sum(parent.inst().size() for parent in cell.each_parent_inst())
    return count * area_um2 / (die.area() * dbu * dbu)


# ACTIV AND GATPOLY
# One tile holds an Activ square and a GatPoly bar that crosses it, 0.3 um over either edge, as a
# gate crosses its channel (GFil.j asks 0.18). Stacking the two lifts the tile to 65% Activ and
# 48% GatPoly, because the open area outside the rows, pads and SRAMs is only a fifth of the die
# and must carry about 8% of the die's GatPoly for GFil.g. Fill keeps 1.5 um from every outline,
# which covers the rules to Activ, GatPoly, Cont, NWell and TRANS (AFil.c to AFil.e, GFil.d to
# GFil.f) without reading the cells' front end, and 11.2 um from the bond pads (Pad.d1R).
activ, gatpoly = (1, 22), (5, 22)
front = fill_cell("fill_activ_gatpoly", [(activ, box(0, 0.3, 4.6, 4.9)), (gatpoly, box(0.8, 0, 3.8, 5.2))])
front_area = inner - (cells + srams + pad_ring).sized(um(1.5)) - bond_pads.sized(um(11.2))
fill(front_area, front, box(0, 0, 4.6, 5.2), 5.4, 6.0)
log(f"Activ density {100 * (density(1, drawn(1)) + placed(front, 21.16)):.1f}%, "
    f"GatPoly {100 * (density(5, drawn(5)) + placed(front, 15.6)):.1f}%")

# METAL1 TO METAL5
# Squares of 3 um keep 0.8 um from drawn metal (MFil.c asks 0.42). Their pitch is set so that each
# layer ends near 45%, inside the global window of 35% to 60% (Mn.j, Mn.k) whatever the routing
# brought, and never sparser than 20% of the open area. The pitch is rounded to 10 nm, so every
# filler stays on the 5 nm manufacturing grid. Metal1 to Metal4 stay off the SRAMs, which fill
# those layers themselves. Bond pads hold no Metal1, so Metal1 fill runs under them.
#
# Inside the rows, Metal1 is open only between the rails, where no square fits, and the rows stay
# under the 25% local minimum without fill. Bars of 2.0 x 1.4 um go there on the row grid, 0.97 um
# from either rail. The placed cells give the grid's phase.
#
# Over the rows, the routes of Metal2 to Metal5 leave gaps that few squares fit. With squares alone
# those layers reach only 15% to 25% in the 800 um windows over the core (MFil.h asks 25%), and
# Metal2 stays near 32% of the die (Mn.j asks 35%). The fill is therefore also cut from the free
# area itself, at least 1 um wide (MFil.a1), and 0.5 um from drawn metal (MFil.c asks 0.42),
# because the 0.8 um of the squares leaves those windows near 25%. Slots of 0.5 um on a 5 um grid
# cut it into pieces below the 5 um maximum (MFil.a2). The squares are grown by the gap of their
# own grid, so no piece lands between two squares of an open area. The few pieces that still break
# the width or space rule where two corners meet are dropped.
row_height = 3.78
row_phase = next(instance.trans.disp.y for instance in top.each_inst() if standard.match(instance.cell.name))
row_origin = pya.Point(0, row_phase % um(row_height) + um(1.19))
metal_target = 0.45
dense_pitch = 3.8
piece_space = 0.5
slot_pitch = 5.0


def slots(region):
    """Slots of piece_space width on the slot_pitch grid, across the region's bounding box."""
    cut, period = um(piece_space), um(slot_pitch)
    extent = region.bbox().enlarged(period, period)
    lines = pya.Region()
    for x in range(extent.left // period * period, extent.right, period):
        lines.insert(pya.Box(x - cut // 2, extent.bottom, x + cut - cut // 2, extent.top))
    for y in range(extent.bottom // period * period, extent.top, period):
        lines.insert(pya.Box(extent.left, y - cut // 2, extent.right, y + cut - cut // 2))
    return lines


def opened(region, width):
    """The region without its parts narrower than the width."""
    return region.sized(-um(width / 2)).sized(um(width / 2))


for number, name in ((8, "metal1"), (10, "metal2"), (30, "metal3"), (50, "metal4"), (67, "metal5")):
    blocked = pad_ring if number == 67 else pad_ring + srams
    if number != 8:
        blocked = blocked + bond_pads
    metal = drawn(number)
    open_area = inner - blocked.sized(um(0.8))
    area = open_area - metal.sized(um(0.8))
    before = density(number, metal)
    if number == 8:
        bar = fill_cell("fill_metal1_row", [((number, 22), box(0, 0, 2.0, 1.4))])
        fill(area & cells, bar, box(0, 0, 2.0, 1.4), 2.6, row_height, origin=row_origin)
        area = area - cells.sized(um(0.8))
        before += placed(bar, 2.8)
    share = (metal_target - before) * die.area() / max(area.area(), 1)
    share = min(max(share, 0.2), 9.0 / dense_pitch ** 2)
    pitch = max(round(3.0 / share ** 0.5, 2), dense_pitch)
    large = fill_cell(f"fill_{name}_large", [((number, 22), box(0, 0, 3.0, 3.0))])
    fill(area, large, box(0, 0, 3.0, 3.0), pitch, pitch)
    after = before + placed(large, 9.0)
    if number != 8:
        squares = pya.Region(top.begin_shapes_rec(layout.layer(number, 22)))
        free = open_area - metal.sized(um(piece_space)) - squares.sized(um(pitch - 3.0))
        pieces = opened(free - slots(free), 1.0)
        faults = pieces.width_check(um(1.0)).polygons(1) + pieces.space_check(um(0.42)).polygons(1)
        count = pieces.count()
        pieces = pieces.not_interacting(faults)
        channel = layout.create_cell(f"fill_{name}_channel")
        channel.shapes(layout.layer(number, 22)).insert(pieces)
        top.insert(pya.CellInstArray(channel.cell_index(), pya.Trans()))
        after += pieces.area() / die.area()
        log(f"{name} channel fill {pieces.count()} pieces, {count - pieces.count()} dropped at a corner")
    log(f"{name} on a {pitch:.2f} um grid, density {100 * before:.1f}% before fill, {100 * after:.1f}% after")

# TOPMETAL1 AND TOPMETAL2
# Bars of 5 x 10 um keep 5 um from drawn TopMetal, more than TM1Fil.c and TM2Fil.c ask, so no
# filler forms a long parallel run with a wide strap.
for number, name, size in ((126, "topmetal1", (10.0, 5.0)), (134, "topmetal2", (5.0, 10.0))):
    bar = fill_cell(f"fill_{name}", [((number, 22), box(0, 0, *size))])
    metal = drawn(number)
    area = inner - (pad_ring + bond_pads).sized(um(5.0)) - metal.sized(um(5.0))
    before = density(number, metal)
    fill(area, bar, box(0, 0, *size), size[0] + 3.0, size[1] + 3.0)
    log(f"{name} density {100 * before:.1f}% before fill, {100 * (before + placed(bar, 50.0)):.1f}% after")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(out_file, save)
log(f"written {out_file}")
