import os
import re
import sys
import tempfile

import klayout.db as db

level = os.environ["LEVEL"]
out = os.environ["OUT"]
blocks = os.environ.get("BLOCKS", "").split()
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
klayout_tech = os.path.join(kit, "libs.tech", "klayout", "tech")

# The SRAM layouts hold empty placeholder cells for their bit cells.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# VIEWS
def_path = os.path.join(out, "final.def")
with open(def_path) as file:
    sram_masters = sorted(set(re.findall(r"\bRM_IHPSG13_\w+", file.read())))
lefs = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(srams, "lef", master + ".lef") for master in sram_masters]
lefs += [os.path.join(block, os.path.basename(block) + ".lef") for block in blocks]
gds_files = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(srams, "gds", master + ".gds") for master in sram_masters]

# DEF
# The LEF views are named with full paths. The kit's technology file would look for them, and for
# its layer map, relative to the DEF's folder, where a missing view loses its vias with only a warning.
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

# Cells made from the LEF views are emptied and filled from the kit's layouts. Vias and fill that
# the DEF defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# HARDENED BLOCKS
# A block's own vias carry the same generated names as this level's, so they are renamed before the
# block's layout is added. Its standard cells come from the kit's layout already.
for block in blocks:
    name = os.path.basename(block)
    block_layout = db.Layout()
    block_layout.read(os.path.join(block, "final.gds"))
    for cell in block_layout.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = name + "_" + cell.name
        elif cell.name != name:
            cell.clear()
    with tempfile.NamedTemporaryFile(suffix=".gds", dir=out) as renamed:
        block_layout.write(renamed.name)
        layout.read(renamed.name)

# The DEF reader mirrors a block about the origin of its abstract, which holds no shapes, so a
# mirrored block lands one height away from its place. Every block instance is moved so that its
# box starts at the location that the DEF gives.
with open(def_path) as file:
    locations = {
        (name, master): (int(x), int(y))
        for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", file.read())
        if master in [os.path.basename(block) for block in blocks]
    }
scale = layout.dbu / 0.001
for instance in top.each_inst():
    master = instance.cell.name
    matches = [location for (name, cell), location in locations.items() if cell == master]
    if not matches:
        continue
    box = instance.bbox()
    wanted = min(matches, key=lambda location: abs(location[0] / scale - box.left) + abs(location[1] / scale - box.bottom))
    shift = db.Vector(round(wanted[0] / scale) - box.left, round(wanted[1] / scale) - box.bottom)
    if shift.x or shift.y:
        instance.transform(db.Trans(shift))

# CHECKS
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is an orphan")
        errors += 1
if errors:
    sys.exit(1)

result.write(os.path.join(out, "final.gds"))
print(f"wrote {os.path.join(out, 'final.gds')} with {result.cells()} cells")
