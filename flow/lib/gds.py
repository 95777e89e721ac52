# ============================================================================
# gds.py  Merge of a routed DEF with the cell and block layouts
# ============================================================================
# Run as: klayout -zz -r flow/lib/gds.py -rd def=... -rd out=... -rd top=...
#   -rd tech=LYT -rd lefs="..." -rd cells="..." -rd blocks="..."
#   -rd empty=REGEX -rd pin_copy=1

import re
import sys

import pya

settings = {name: globals().get(name, "") for name in
            ("def", "out", "top", "tech", "lefs", "cells", "blocks", "empty", "pin_copy")}

# ----------------------------------------------------------------------------
# DEF with absolute LEF paths
# ----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder. The LEF
# list is given here in full, so that no via is lost wherever the DEF lies.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lefs"].split()
options.lefdef_config.read_lef_with_def = False

# Every macro is read with its LEF geometry, FOREIGN or not, so that one
# without a layout still has its pin shapes at hand below.
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(settings["def"], options)
top = layout.cell(settings["top"])
if top is None:
    print(f"gds: no cell {settings['top']} in {settings['def']}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Pins of macros without a layout
# ----------------------------------------------------------------------------
# The kit's SRAM and register file shapes have a LEF and no layout. Sign-off
# draws their LEF pins only where the level's own DEF places them, so at the
# level above, the via pads of this level on their supply stripes would stand
# alone as short M4 pieces. A level that is handed up therefore carries the
# LEF pin shapes of each such macro as drawn metal in its top cell. Note that
# the abstract of fakeram_256x64 sets 35 signal pins 24 nm from a supply
# stripe on the same track, which the level above reads as M4.S.2 markers.
allowed = re.compile(settings["empty"]) if settings["empty"] else None
drawn = 0
if settings["pin_copy"] == "1" and allowed is not None:
    for instance in top.each_inst():
        macro = instance.cell
        if not allowed.match(macro.name):
            continue
        for info in list(layout.layer_infos()):
            if info.datatype != 251:
                continue
            pins = macro.shapes(layout.layer(info))
            metal = top.shapes(layout.layer(pya.LayerInfo(info.layer, 0)))
            for place in instance.cell_inst.each_cplx_trans():
                metal.insert(pins, place)
                drawn += pins.size()

# Cells read from LEF hold their abstract only, so they are emptied before
# their layouts come in. Vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ----------------------------------------------------------------------------
# Hardened blocks, then library cells
# ----------------------------------------------------------------------------
# A block's layout brings the library cells it uses, so it is read first and
# takes the place of any cell of the same name.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in settings["blocks"].split():
    layout.read(path, block_options)

library = {}
for path in settings["cells"].split():
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        library.setdefault(cell.name, (source, cell.cell_index()))

copied = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if cell.name in library:
        source, index = library[cell.name]
        cell.copy_tree(source.cell(index))
        copied += 1

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------
# A block's pins are drawn on the pin purpose alone. They are copied to the
# drawing purpose too, so that the metal of the level above meets metal
# wherever it lands on a pin.
if settings["pin_copy"] == "1":
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        pin_layer = layout.layer(info)
        metal = layout.layer(pya.LayerInfo(info.layer, 0))
        top.shapes(metal).insert(top.shapes(pin_layer))

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
# Only the design's own tree is written, so nothing unplaced rides along.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(settings["top"])
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
        continue
    if allowed is not None and allowed.match(cell.name):
        print(f"gds: {cell.name} has no layout and is allowed to")
    else:
        print(f"gds: {cell.name} has no layout")
        errors += 1

result.write(settings["out"])
print(f"gds: {drawn} pin shapes of macros without a layout drawn as metal")
print(f"gds: {copied} library cells, {settings['out']} written, {errors} errors")
sys.exit(1 if errors else 0)
