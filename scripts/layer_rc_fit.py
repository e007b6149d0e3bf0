# Fits the wire resistance and capacitance per micrometre of each routing layer, and the resistance
# of a via, to a routed level's extraction, so that the flow's parasitic estimates (placement, tree
# and global route) can be set to what sign-off will extract.
#
#   openroad -python -exit scripts/layer_rc_fit.py ROUTED.odb EXTRACTED.spef [min_length_um]
#
# ROUTED.odb is the routed database that the SPEF was extracted from. For each routed signal net of
# at least min_length_um (default 50) the script sums its wire length on each layer and counts its
# vias, reads the net's total capacitance and summed resistance from the SPEF (in the SPEF's raw
# units, before its C_UNIT scale), and solves least squares: capacitance against the layer lengths,
# resistance against the layer lengths and the via count. It prints the flow's set_layer_rc lines
# (kOhm/um and pF/um, as the kit's platform file writes them), the set_wire_rc figures for signal
# and clock nets (their total resistance and capacitance against their total length), and the
# fit's spread. A SPEF net that the database does not hold, or a SPEF that holds none of the nets,
# stops the script.
import sys

import numpy
import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def plain(name):
    return name.replace("\\", "")


def layer_lengths(block):
    units = block.getDefUnits()
    nets = {}
    for net in block.getNets():
        kind = net.getSigType()
        nets[plain(net.getName())] = (kind, None, 0)
        if kind not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    vias += 1
                    continue
                layer = box.getTechLayer().getName()
                if layer in lengths:
                    dx, dy = box.xMax() - box.xMin(), box.yMax() - box.yMin()
                    lengths[layer] += (max(dx, dy) - min(dx, dy)) / units
        nets[plain(net.getName())] = (kind, [lengths[layer] for layer in LAYERS], vias)
    return nets


def spef_totals(path):
    names, capacitance, resistance = {}, {}, {}
    net, section, in_map = None, None, False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = plain(names.get(key, key))
                capacitance[net], resistance[net], section = float(total), 0.0, None
            elif net is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
            elif line.startswith("*"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"unparsed resistor line for {net}: {line.strip()}")
                resistance[net] += float(fields[3])
    if not capacitance:
        sys.exit(f"{path}: no nets")
    return capacitance, resistance


def main():
    routed, spef = sys.argv[1], sys.argv[2]
    shortest = float(sys.argv[3]) if len(sys.argv) > 3 else 50.0
    database = odb.dbDatabase.create()
    odb.read_db(database, routed)
    nets = layer_lengths(database.getChip().getBlock())
    capacitance, resistance = spef_totals(spef)
    missing = [name for name in capacitance if name not in nets]
    if missing:
        sys.exit(f"{len(missing)} SPEF nets not in {routed}, first {missing[0]}")
    rows = {"SIGNAL": [], "CLOCK": []}
    for name, (kind, lengths, vias) in nets.items():
        if lengths is not None and kind in rows and name in capacitance and sum(lengths) >= shortest:
            rows[kind].append((lengths, vias, capacitance[name], resistance[name]))
    signal = rows["SIGNAL"]
    lengths = numpy.array([row[0] for row in signal])
    vias = numpy.array([[row[1]] for row in signal])
    caps = numpy.array([row[2] for row in signal])
    ohms = numpy.array([row[3] for row in signal])
    used = lengths.sum(axis=0) > 0
    per_cap = numpy.zeros(len(LAYERS))
    per_cap[used] = numpy.linalg.lstsq(lengths[:, used], caps, rcond=None)[0]
    fit = numpy.linalg.lstsq(numpy.hstack([lengths[:, used], vias]), ohms, rcond=None)[0]
    per_ohm = numpy.zeros(len(LAYERS))
    per_ohm[used] = fit[:-1]
    residual = caps / numpy.maximum(lengths @ per_cap, 1e-12)
    print(f"# {len(signal)} signal nets of {shortest:g} um or more; extracted over fitted "
          f"capacitance: median {numpy.median(residual):.3f}, 10th to 90th percentile "
          f"{numpy.percentile(residual, 10):.3f} to {numpy.percentile(residual, 90):.3f}")
    for index, layer in enumerate(LAYERS):
        share = lengths[:, index].sum() / lengths.sum()
        if used[index]:
            print(f"set_layer_rc -layer {layer} -resistance {per_ohm[index] / 1000:.5E} "
                  f"-capacitance {per_cap[index]:.5E}   ;# {share:.1%} of the signal wire")
        else:
            print(f"# {layer}: no signal wire")
    print(f"# via resistance {fit[-1]:.2f} ohm")
    # Placement estimates have no vias, so their figures are the nets' total resistance and
    # capacitance against their total length, vias included.
    for kind in ("SIGNAL", "CLOCK"):
        if not rows[kind]:
            print(f"# no {kind.lower()} nets")
            continue
        total = numpy.array([[sum(row[0])] for row in rows[kind]])
        ohm = numpy.linalg.lstsq(total, numpy.array([row[3] for row in rows[kind]]), rcond=None)[0][0]
        cap = numpy.linalg.lstsq(total, numpy.array([row[2] for row in rows[kind]]), rcond=None)[0][0]
        print(f"set_wire_rc -{kind.lower()} -resistance {ohm / 1000:.5E} -capacitance {cap:.5E}"
              f"   ;# {len(rows[kind])} nets, vias included")

main()
