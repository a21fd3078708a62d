# Density fill of the sealed chip, in place of the kit's filler script
import glob
import os
import subprocess
import sys
import time
import pya

# Without a group, the script runs one klayout for each group of layers side
# by side (the layers are independent), then merges their fill cells into the
# sealed layout.
groups = ["Activ/GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1,TopMetal2"]
try:
    group
except NameError:
    group = ""

if not group:
    start = time.time()
    stem = os.path.splitext(output)[0]
    for old in glob.glob(stem + "_part*.gds"):
        os.remove(old)
    workers = []
    for index, names in enumerate(groups):
        part = "%s_part%d.gds" % (stem, index)
        command = ["klayout", "-n", "sg13g2", "-zz", "-r", "flow/fill.py",
                   "-rd", "input=" + input, "-rd", "output=" + part, "-rd", "group=" + names]
        workers.append((names, part, subprocess.Popen(command)))
    for names, part, worker in workers:
        if worker.wait() != 0 or not os.path.exists(part):
            raise RuntimeError("fill: the run for %s failed" % names)
    layout = pya.Layout()
    layout.read(input)
    top = layout.top_cell()
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for names, part, worker in workers:
        layout.read(part, options)
    for index in range(len(groups)):
        cell = layout.cell("kinsale_chip_fill%d" % index)
        if cell is None:
            raise RuntimeError("fill: no fill cell from group %s" % groups[index])
        top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
    if len(layout.top_cells()) != 1:
        raise RuntimeError("fill: more than one top cell after the merge")
    layout.write(output)
    print("fill: merged %d groups into %s after %.0f s" % (len(groups), output, time.time() - start))
    sys.exit(0)

start = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# cell outlines by kind, kept in a scratch layout to be looked up per tile
outlines = pya.Layout()
outlines.dbu = dbu
holder = outlines.create_cell("outlines")
cells = outlines.layer(1, 0)
pads = outlines.layer(2, 0)
macros = outlines.layer(3, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name == "sealring":
        continue
    if name.startswith("RM_IHPSG13"):
        kind = macros
    elif "IOPad" in name or name.startswith("bondpad"):
        kind = pads
    else:
        kind = cells
    holder.shapes(kind).insert(instance.bbox())

# inside the seal ring, Seal.b away from its inner edge
seal = pya.Region(top.begin_shapes_rec(layer(39)))
inner = seal.holes().sized(-um(4.9))


# A pattern is a cell with fill shapes (layer, box in um) on a fixed grid of
# the given pitch, so every shape stays on the 5 nm grid.
def pattern(name, shapes, pitch_x, pitch_y):
    cell = layout.create_cell(name)
    for (number, datatype), (left, bottom, right, upper) in shapes:
        cell.shapes(layer(number, datatype)).insert(pya.Box(um(left), um(bottom), um(right), um(upper)))
    return cell, um(pitch_x), um(pitch_y)


# Activ and GatPoly fill share one pattern and keep AFil.c/GFil.d apart from
# each other, so no dummy gate is formed. AFil.a/GFil.a at most 5 um wide,
# GFil.c between rows.
feol_passes = [
    pattern("FILL_ACT_GP_L", [((1, 22), (0, 0, 4.6, 4.6)), ((5, 22), (5.7, 0, 9.1, 4.6))], 10.2, 5.4),
    pattern("FILL_ACT_GP_S", [((1, 22), (0, 0, 2.0, 2.0)), ((5, 22), (3.1, 0, 4.3, 2.0))], 5.4, 2.8),
]

# metal fill from MFil.a1 to MFil.a2 wide (1 to 5 um)
def metal_patterns(number, medium, small):
    passes = [pattern("FILL_M%d_L" % number, [((number, 22), (0, 0, 4.0, 4.0))], 5.0, 5.0)]
    for index, (x, y) in enumerate(medium):
        passes.append(pattern("FILL_M%d_M%d" % (number, index), [((number, 22), (x, y, x + 2.0, y + 2.0))], 2.5, 2.5))
    for index, (x, y) in enumerate(small):
        passes.append(pattern("FILL_M%d_S%d" % (number, index), [((number, 22), (x, y, x + 1.0, y + 1.0))], 1.5, 1.5))
    return passes


# Metal2 is routed densely between the SRAM columns. Its smaller fill is
# also tried at shifted grid positions there to reach the MxFil.h minimum.
metal_passes = {number: metal_patterns(number, [(0, 0)], [(0, 0)]) for number in (8, 30, 50, 67)}
metal_passes[10] = metal_patterns(10, [(0, 0), (1.25, 1.25)], [(0.5 * i, 0.5 * j) for i in range(3) for j in range(3)])

# TopMetal fill of TMxFil.a width and TMxFil.a1 length
top_passes = {}
for number in (126, 134):
    top_passes[number] = [pattern("FILL_TM%d" % number, [((number, 22), (0, 0, 5.0, 10.0))], 8.0, 13.0)]

# keep-outs: (layer, datatype, distance in um)
feol_keepout = [
    (1, 0, 1.1), (1, 20, 1.1), (5, 0, 1.1), (6, 0, 1.1),   # AFil.c, AFil.c1, GFil.d
    (14, 0, 1.1), (7, 21, 1.1), (28, 0, 1.1),              # GFil.d
    (31, 0, 1.1), (32, 0, 1.1),                            # AFil.d, GFil.e
    (26, 0, 1.1),                                          # AFil.e, GFil.f
    (46, 21, 1.5),                                         # AFil.i
    (1, 23, 0), (5, 23, 0),
]


def metal_keepout(number, space, trans):
    return [(number, 0, space), (number, 23, 0), (number, 24, 0), (160, 0, 0), (26, 0, trans)]


# jobs: name, keep-outs, blocked outlines, space between fill shapes, passes
jobs = [("Activ/GatPoly", feol_keepout, [cells, pads, macros], 1.1, feol_passes)]
for number, name in ((8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")):
    # The SRAMs carry their own Metal1 to Metal4 and stay free of fill there.
    # They use no Metal5, which is filled over them.
    blocked = [pads, macros] if number != 67 else [pads]
    jobs.append((name, metal_keepout(number, 0.42, 1.0), blocked, 0.42, metal_passes[number]))  # MFil.c, MFil.d, MFil.b
for number, name in ((126, "TopMetal1"), (134, "TopMetal2")):
    jobs.append((name, metal_keepout(number, 3.0, 4.9), [pads], 3.0, top_passes[number]))  # TMxFil.c, TMxFil.d, TMxFil.b


def flat(source, cell, index, area):
    return pya.Region(pya.RecursiveShapeIterator(source, cell, index, area))


# Candidates on the pattern grid whose box lies in the tile less half the
# fill space, so fill of neighbouring tiles keeps that space too.
def candidates(box, cell, pitch_x, pitch_y, inset):
    outline = cell.bbox()
    boxes = pya.Region()
    boxes.merged_semantics = False
    first_x = -(-(box.left + inset - outline.left) // pitch_x)
    first_y = -(-(box.bottom + inset - outline.bottom) // pitch_y)
    for column in range(first_x, (box.right - inset - outline.right) // pitch_x + 1):
        for row in range(first_y, (box.top - inset - outline.top) // pitch_y + 1):
            boxes.insert(outline.moved(column * pitch_x, row * pitch_y))
    return boxes


selected = group.split(",")
jobs = [job for job in jobs if job[0] in selected]
if len(jobs) != len(selected):
    raise RuntimeError("fill: unknown layers in group %s" % group)
fill = layout.create_cell("kinsale_chip_fill%d" % groups.index(group))
tile = um(200)
die = top.bbox()
for name, keepout, blocked, space, passes in jobs:
    margin = um(max(distance for _, _, distance in keepout) + 0.1)
    count = 0
    for x in range(die.left, die.right, tile):
        for y in range(die.bottom, die.top, tile):
            box = pya.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            window = box.enlarged(margin, margin)
            free = pya.Region(box) & inner
            for kind in blocked:
                free -= flat(outlines, holder, kind, window)
            # Only drawn shapes near what is still free are looked at, which
            # keeps the cell rows cheap for Activ and GatPoly.
            near = free.sized(margin)
            for number, datatype, distance in keepout:
                index = layout.find_layer(number, datatype)
                if index is not None and not free.is_empty():
                    free -= flat(layout, top, index, near).sized(um(distance))

            # Sized candidates overlap, so they are kept unmerged.
            placed = pya.Region()
            placed.merged_semantics = False
            for cell, pitch_x, pitch_y in passes:
                if free.is_empty():
                    break
                boxes = candidates(box, cell, pitch_x, pitch_y, um(space / 2)).inside(free)
                boxes.merged_semantics = False
                grown = boxes.sized(um(space))
                grown.merged_semantics = False
                grown = grown.not_interacting(placed)
                grown.merged_semantics = False
                boxes = grown.sized(-um(space))
                outline = cell.bbox()
                for polygon in boxes.each():
                    corner = polygon.bbox().p1 - outline.p1
                    fill.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(corner)))
                placed += boxes
                count += boxes.count()
    print("fill: %s %d patterns after %.0f s" % (name, count, time.time() - start), flush=True)

# only the fill cell and its patterns
options = pya.SaveLayoutOptions()
options.select_cell(fill.cell_index())
layout.write(output, options)
print("fill: written %s after %.0f s" % (output, time.time() - start))
