import os
import re
import subprocess
import sys

import klayout.db as db

views, out = sys.argv[1:3]
corners = os.environ.get("VIEWS_CORNERS", "slow fast typ").split()
here = os.path.dirname(os.path.abspath(__file__))
top = "akaroa_xs"
os.makedirs(out, exist_ok=True)
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# LIMITS
# A view may be pessimistic by any amount, which the table shows, but optimistic by at most 5 ps at
# any port, since an optimistic view hides a miss at the chip.
optimism_limit = 0.005

# The block bounds its reset ports by set_max_delay -ignore_clock_latency, which a check arc can't
# carry: the view's recovery arcs count from the clock pin less its insertion delay. They are
# reported and not judged.
unjudged = {("rst_n", "setup"), ("presetn", "setup")}
edge_layers = {"west": {"Metal3"}, "east": {"Metal3"}, "south": {"Metal2", "Metal4"}}

# LIBERTY AGAINST THE BLOCK
# One sta session for the block and one for its view at each corner, with the same constraints, and
# the worst slack through every port compared.
ports = []
with open(os.path.join(views, f"{top}.v")) as file:
    header = file.read().split(");", 1)[1].split("\n  sg13g2", 1)[0]
for direction, bus, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", header, re.M):
    ports.append((direction, bus.strip(), name))
if not ports:
    sys.exit(f"FAIL no ports found in {views}/{top}.v")
wrapper = os.path.join(out, "wrapper.v")
with open(wrapper, "w") as file:
    file.write(f"module {top}_model ({', '.join(name for _, _, name in ports)});\n")
    for direction, bus, name in ports:
        file.write(f"  {direction} {bus} {name};\n")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    file.write(f"  {top} u_block (\n    {connections}\n  );\nendmodule\n")


def session(corner, side):
    figures = os.path.join(out, f"{side}_{corner}.txt")
    log = os.path.join(out, f"{side}_{corner}.log")
    environment = dict(os.environ, VIEWS=views, CORNER=corner, SIDE=side, OUT=figures, WRAPPER=wrapper)
    with open(log, "w") as file:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", os.environ.get("THREADS", "4"),
                                 os.path.join(here, "check_views.tcl")],
                                env=environment, stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"{corner} {side}: sta ended with status {status}, see {log}")
        return {}
    slacks = {}
    with open(figures) as file:
        lines = file.read().split("\n")
    if "end" not in lines:
        fail(f"{corner} {side}: the figures end early")
    for line in lines:
        if line in ("", "end"):
            continue
        match = re.match(r"^(\S+) (setup|hold) (-?\d+\.\d+)$", line)
        if not match:
            fail(f"{corner} {side}: unparsed line {line}")
            continue
        slacks[(match.group(1), match.group(2))] = float(match.group(3))
    return slacks


with open(os.path.join(views, f"{top}.v")) as file:
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\S+);", file.read(), re.M))
summary = []
for corner in corners:
    block = session(corner, "block")
    model = session(corner, "model")
    if not block or not model:
        continue
    worst = {}
    with open(os.path.join(out, f"compare_{corner}.txt"), "w") as file:
        for key in sorted(set(block) | set(model)):
            port, check = key
            if key not in model:
                fail(f"{corner}: {port} has a {check} path in the block and none in the view")
                continue
            if key not in block:
                fail(f"{corner}: {port} has a {check} path in the view and none in the block")
                continue
            difference = model[key] - block[key]
            file.write(f"{port} {check} {block[key]:.4f} {model[key]:.4f} {difference:+.4f}\n")
            if key in unjudged:
                summary.append(f"{corner:5} {port} {check}: view {model[key]:.3f} ns, block {block[key]:.3f} ns (not judged)")
                continue
            if difference > optimism_limit:
                fail(f"{corner}: {port} {check} slack {model[key]:.3f} ns in the view against "
                     f"{block[key]:.3f} ns in the block")
            kind = "output" if re.sub(r"\[\d+\]$", "", port) in outputs else "input"
            label = f"{kind} {check}"
            low, high = worst.get(label, ((difference, port), (difference, port)))
            worst[label] = (min(low, (difference, port)), max(high, (difference, port)))
    for label, ((low, low_port), (high, high_port)) in sorted(worst.items()):
        summary.append(f"{corner:5} {label:13} view minus block {low:+.3f} ns ({low_port}) to {high:+.3f} ns ({high_port})")

# LEF AGAINST THE LAYOUT
# The abstract's size is the layout's box, and each pin shape of the abstract lies on a pin shape of
# the same layer in the layout, under a label with the pin's name (for a supply pin, one of its
# shapes). Every labelled pin of the layout is in the abstract, and every signal pin lies on its
# edge's layers.
with open(os.path.join(views, f"{top}.lef")) as file:
    lef = file.read()
width, height = [float(value) for value in re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.M).groups()]
lef_pins = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    use = re.search(r"USE\s+(\S+)\s*;", body).group(1)
    shapes = []
    for port in re.findall(r"PORT(.*?)END", body, re.S):
        layer = None
        for line in port.split("\n"):
            match = re.match(r"^\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
            match = re.match(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if match:
                shapes.append((layer, [float(value) for value in match.groups()]))
    lef_pins[name] = (use, shapes)

layout = db.Layout()
layout.read(os.path.join(views, f"{top}.gds"))
cell = layout.cell(top)
micron = round(1 / layout.dbu)
layers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
box = cell.bbox()
if (box.left, box.bottom, box.right, box.top) != (0, 0, round(width * micron), round(height * micron)):
    fail(f"abstract: size {width} by {height} um, layout box {cell.dbbox()}")
pin_regions = {}
labels = {}
for layer, number in layers.items():
    index = layout.find_layer(number, 2)
    pin_regions[layer] = db.Region(cell.shapes(index)) if index is not None else db.Region()
    index = layout.find_layer(number, 25)
    if index is None:
        continue
    for shape in cell.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text.string, []).append((layer, shape.text.trans.disp))
edges_seen = {}
supply_labels = {}
for name, (use, shapes) in sorted(lef_pins.items()):
    if not shapes:
        fail(f"abstract: pin {name} has no shape")
    for layer, rect in shapes:
        box = db.Box(*[round(value * micron) for value in rect])
        if layer not in pin_regions or not (db.Region(box) - pin_regions[layer]).is_empty():
            fail(f"abstract: pin {name} {layer} {rect} is not a pin shape of the layout")
            continue
        labelled = any(label_layer == layer and box.contains(db.Point(point.x, point.y)) for label_layer, point in labels.get(name, []))
        if use != "SIGNAL":
            supply_labels[name] = supply_labels.get(name, False) or labelled
            continue
        if not labelled:
            fail(f"abstract: pin {name} {layer} {rect} has no label {name} in the layout")
        edge = None
        if box.left == 0:
            edge = "west"
        elif box.right == round(width * micron):
            edge = "east"
        elif box.bottom == 0:
            edge = "south"
        elif box.top == round(height * micron):
            edge = "north"
        if edge is None or layer not in edge_layers.get(edge, set()):
            fail(f"abstract: pin {name} on {layer} is not on a pin layer of its edge ({edge})")
        edges_seen.setdefault((edge, layer), []).append(name)
for name, labelled in sorted(supply_labels.items()):
    if not labelled:
        fail(f"abstract: no shape of the supply pin {name} carries its label in the layout")
for name in sorted(set(labels) - set(lef_pins)):
    fail(f"abstract: the layout labels a pin {name} that the abstract lacks")

# REPORT
for (edge, layer), names in sorted(edges_seen.items(), key=lambda item: str(item[0])):
    groups = sorted(set(re.sub(r"\[\d+\]$", "", name) for name in names))
    print(f"{edge} {layer}: {len(names)} pins ({', '.join(groups)})")
print(f"abstract: {len(lef_pins)} pins, {width} by {height} um")
for line in summary:
    print(line)
if failures:
    print(f"FAIL views: {len(failures)} failures")
    sys.exit(1)
print("PASS views")
