import os
import re
import sys
import tempfile

import klayout.db as db

level = os.environ["LEVEL"]
out = os.environ["OUT"]
blocks = [os.path.abspath(block) for block in os.environ.get("BLOCKS", "").split()]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
klayout_tech = os.path.join(kit, "libs.tech", "klayout", "tech")

# The SRAM layouts hold empty placeholder cells for their bit cells.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# VIEWS
# Every path is absolute. The kit's technology file looks for LEF views and its layer map relative to
# the DEF's folder, and a view that it misses becomes an empty macro of no size, with only a warning.
def_path = os.path.join(out, "final.def")
with open(def_path) as file:
    sram_masters = sorted(set(re.findall(r"\bRM_IHPSG13_\w+", file.read())))
lefs = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(srams, "lef", master + ".lef") for master in sram_masters]
lefs += [os.path.join(block, os.path.basename(block) + ".lef") for block in blocks]
for path in lefs:
    if not os.path.isfile(path):
        sys.exit(f"ERROR no view {path}")
gds_files = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(srams, "gds", master + ".gds") for master in sram_masters]

# DEF
tech = db.Technology()
tech.load(os.path.join(klayout_tech, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(klayout_tech, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(level)

# LIBRARY LAYOUTS
# Cells made from the LEF views are emptied and marked as ghosts, which a layout read later replaces.
# Vias and fill that the DEF defines stay. A cell that two layouts both hold keeps its first
# version: the two SRAM layouts share 83 cells, which differ only in the names of their via cells, and
# adding both versions laid every such via twice. A shared cell that differs in its shapes stops the
# stream.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
        cell.ghost_cell = True


def flat_shapes(source, cell):
    shapes = {}
    for index in source.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        texts = set()
        shape = cell.begin_shapes_rec(index)
        while not shape.at_end():
            if shape.shape().is_text():
                texts.add((shape.shape().text.string, str(shape.trans() * shape.shape().text.trans)))
            shape.next()
        if not region.is_empty() or texts:
            region.merge()
            info = source.get_info(index)
            shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


def same_shapes(first, second):
    if first.keys() != second.keys():
        return False
    for key, (region, texts) in first.items():
        if texts != second[key][1] or not (region ^ second[key][0]).is_empty():
            return False
    return True


skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell


def add_layout(path):
    incoming = db.Layout()
    incoming.read(path)
    for cell in incoming.each_cell():
        if not layout.has_cell(cell.name):
            continue
        existing = layout.cell(cell.name)
        if existing.is_ghost_cell() or existing.is_empty():
            continue
        if not same_shapes(flat_shapes(layout, existing), flat_shapes(incoming, cell)):
            sys.exit(f"ERROR {os.path.basename(path)} holds a cell {cell.name} that differs from the one read before")
    layout.read(path, skip)


for path in gds_files:
    add_layout(path)

# HARDENED BLOCKS
# A block's own vias carry the same generated names as this level's, so they are renamed before the
# block's layout is added. Its standard cells are the kit's and are skipped.
for block in blocks:
    name = os.path.basename(block)
    block_layout = db.Layout()
    block_layout.read(os.path.join(block, "final.gds"))
    for cell in block_layout.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = name + "_" + cell.name
    with tempfile.NamedTemporaryFile(suffix=".gds", dir=out) as renamed:
        block_layout.write(renamed.name)
        add_layout(renamed.name)

# CHECKS
# Each block instance covers exactly the box that the DEF gives it.
scale = layout.dbu / 0.001
with open(def_path) as file:
    text = file.read()
die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
placements = re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
errors = 0
block_names = [os.path.basename(block) for block in blocks]
instances = [instance for instance in top.each_inst() if instance.cell.name in block_names]
for name, master, x, y, orientation in placements:
    if master not in block_names:
        continue
    size = layout.cell(master).bbox()
    wanted = db.Box(round(int(x) / scale), round(int(y) / scale), round(int(x) / scale) + size.width(), round(int(y) / scale) + size.height())
    if orientation in ("E", "W", "FE", "FW"):
        wanted = db.Box(wanted.left, wanted.bottom, wanted.left + size.height(), wanted.bottom + size.width())
    if not any(instance.bbox() == wanted for instance in instances):
        print(f"ERROR {name} ({master}) is not at {wanted} in the layout")
        errors += 1

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)
for cell in result.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is an orphan")
        errors += 1
if top.bbox() != db.Box(*[round(value / scale) for value in die]):
    print(f"ERROR the layout spans {top.bbox()}, not the die area {die}")
    errors += 1
if errors:
    sys.exit(1)

result.write(os.path.join(out, "final.gds"))
print(f"wrote {os.path.join(out, 'final.gds')} with {result.cells()} cells")
