import re

import pya

layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
dbu = layout.dbu

with open(def_file) as def_file_text:
    def_text = def_file_text.read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text)
die_box = pya.DBox(*(int(value) / units for value in die.groups()))


def region(layer, datatype):
    return pya.Region(top_cell.begin_shapes_rec(layout.layer(layer, datatype)))


def density(name, shapes):
    share = shapes.merged().area() / pya.Region(die_box.to_itype(dbu)).area()
    print("density %-10s %5.1f%%" % (name, 100.0 * share))


if stage == "seal":
    # the kit's seal ring cell, its outer edge on the die edge
    library = pya.Library.library_by_name("SG13_dev")
    declaration = library.layout().pcell_declaration("sealring")
    defaults = declaration.params_as_hash(declaration.get_parameters())
    edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
    parameters = {"l": "%.3fu" % (die_box.width() - 2 * edge), "w": "%.3fu" % (die_box.height() - 2 * edge)}
    seal = layout.add_pcell_variant(library, declaration.id(), parameters)
    top_cell.insert(pya.CellInstArray(seal, pya.Trans(pya.Point(0, 0))))
    print("seal ring", layout.cell(seal).dbbox(), "on a die of", die_box)

if stage == "fill":
    # Activ and GatPoly fill in the open ground between cells, pads and the seal ring.
    # Cell outlines stand for everything inside them, which keeps the step to a minute.
    inside = region(39, 0).merged().holes()
    outlines = pya.Region()
    for instance in top_cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith("sealring") and "FILL" not in name.upper():
            outlines.insert(instance.bbox())
    print("open ground inside the seal ring: %.3f mm2" % (inside.area() * dbu * dbu / 1e6))
    keep_out = int(round(1.1 / dbu))
    open_ground = inside - outlines.merged().sized(keep_out)

    # the notch, the only placement blockage, stays empty for the analog group
    for corners in re.findall(r"-\s+PLACEMENT\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", def_text):
        notch = pya.DBox(*(int(value) / units for value in corners)).to_itype(dbu)
        open_ground -= pya.Region(notch).sized(keep_out)

    # Activ squares of 3.4 um on a 5 um pitch, GatPoly bars of 5 x 1.4 um on 6.5 x 2.5 um.
    # The bars are packed closer than the kit's own pattern, because GatPoly is short of its 15% otherwise.
    for layer, shape, footprint in ((1, pya.DBox(0.8, 0.8, 4.2, 4.2), pya.DBox(0, 0, 5.0, 5.0)),
                                    (5, pya.DBox(0, 0.55, 5.0, 1.95), pya.DBox(-0.75, 0, 5.75, 2.5))):
        fill_cell = layout.create_cell("fill_%d" % layer)
        fill_cell.shapes(layout.layer(layer, 22)).insert(shape.to_itype(dbu))
        box = footprint.to_itype(dbu)
        top_cell.fill_region(open_ground, fill_cell.cell_index(), box, pya.Point(box.left, box.bottom))
    print("open ground for Activ and GatPoly fill: %.3f mm2" % (open_ground.area() * dbu * dbu / 1e6))

for name, layer in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                    ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
    density(name, region(layer, 0) + region(layer, 22))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
