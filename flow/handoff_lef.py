import os
import re
import sys

import klayout.db as db

raw_path, pins_path, out_path = sys.argv[1:4]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
cell_lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
cell_lefs += [os.path.join(kit, "sg13g2_sram", "lef", name) for name in sorted(os.listdir(os.path.join(kit, "sg13g2_sram", "lef")))]
tech_lef = os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
micron = 1000

with open(raw_path) as file:
    lines = file.read().split("\n")
with open(tech_lef) as file:
    spacing = float(re.search(r"LAYER TopMetal1\b.*?\n\s*SPACING\s+([\d.]+)", file.read(), re.S).group(1))

# SHAPES
# The writer repeats the TopMetal1 supply pins as obstructions. Those are dropped, and TopMetal1 is
# obstructed everywhere else, one spacing clear of the pins, so that the chip can drop vias on them
# from TopMetal2 but routes nothing on TopMetal1 over the block.
width, height = [float(value) for value in re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", "\n".join(lines), re.M).groups()]
section = None
layer = None
pin_shapes = db.Region()
kept = []
for line in lines:
    if re.match(r"^\s*PIN\s", line):
        section = "pin"
    elif re.match(r"^\s*OBS\s*$", line):
        section = "obs"
    elif re.match(r"^\s*END\s*$", line) and section == "obs":
        section = None
    match = re.match(r"^\s*LAYER\s+(\S+)", line)
    if match:
        layer = match.group(1)
    if layer == "TopMetal2" and section in ("pin", "obs") and re.match(r"^\s*(LAYER|RECT)", line):
        sys.exit("ERROR the abstract has a shape on TopMetal2, which belongs to the chip")
    rect = re.match(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
    if section == "pin" and layer == "TopMetal1" and rect:
        pin_shapes.insert(db.Box(*[round(float(value) * micron) for value in rect.groups()]))
    if section == "obs" and layer == "TopMetal1" and re.match(r"^\s*(LAYER|RECT)", line):
        continue
    kept.append(line)
if pin_shapes.is_empty():
    sys.exit("ERROR the abstract has no supply pins on TopMetal1")

free = db.Region(db.Box(0, 0, round(width * micron), round(height * micron))) - pin_shapes.sized(round(spacing * micron))
obstruction = ["    LAYER TopMetal1 ;"]
for polygon in free.decompose_trapezoids_to_region(db.Polygon.TD_simple).each():
    box = polygon.bbox()
    if polygon.area() != box.area():
        sys.exit("ERROR the TopMetal1 obstruction does not split into rectangles")
    obstruction.append(f"     RECT  {box.left / micron:g} {box.bottom / micron:g} {box.right / micron:g} {box.top / micron:g} ;")
end_of_obstructions = max(index for index, line in enumerate(kept) if re.match(r"^\s*END\s*$", line))
kept[end_of_obstructions:end_of_obstructions] = obstruction

# ANTENNA AREAS
# The abstract carries the gate area behind each input pin and the diffusion area of each output's
# driver, from the kit's cell views, so that the chip's router can judge the wires that it joins to
# them. The top puts no diode at its own pins.
areas = {}
for path in cell_lefs:
    with open(path) as file:
        text = file.read()
    for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
            gate = sum(float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin_body))
            diffusion = sum(float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", pin_body))
            areas[(macro, pin)] = (gate, diffusion)

gate_area = {}
diffusion_area = {}
unknown = {}
with open(pins_path) as file:
    for line in file:
        port, instance, master, pin, direction = line.split()
        if (master, pin) not in areas:
            unknown.setdefault(port, []).append(f"{instance}/{pin} ({master})")
            continue
        gate, diffusion = areas[(master, pin)]
        if direction == "INPUT":
            gate_area[port] = gate_area.get(port, 0.0) + gate
        elif direction == "OUTPUT":
            diffusion_area[port] = diffusion_area.get(port, 0.0) + diffusion

result = []
port = None
for line in kept:
    result.append(line)
    match = re.match(r"^\s*PIN\s+(\S+)", line)
    if match:
        port = match.group(1)
    if port and re.match(r"^\s*USE\s+SIGNAL\s*;", line):
        if port in diffusion_area:
            result.append(f"    ANTENNADIFFAREA {diffusion_area[port]:.4f} ;")
        if port in gate_area:
            result.append("    ANTENNAMODEL OXIDE1 ;")
            result.append(f"    ANTENNAGATEAREA {gate_area[port]:.4f} ;")
        port = None

with open(out_path, "w") as file:
    file.write("\n".join(result))
for port, pins in sorted(unknown.items()):
    print(f"{port}: no antenna figures for {', '.join(pins)}")
print(f"{len(gate_area)} pins with a gate area, {len(diffusion_area)} with a diffusion area, "
      f"TopMetal1 obstructed in {len(obstruction) - 1} rectangles")
