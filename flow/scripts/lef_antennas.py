# =============================================================================
# lef_antennas.py : antenna values of a block's abstract
# =============================================================================
#
# Run by views.tcl as: openroad -python lef_antennas.py, with LEF_ANTENNA_DB
# (the block's database), LEF_ANTENNA_LEF (its abstract, rewritten in place)
# and LEF_ANTENNA_MACROS (the abstracts of the macros inside it) in the
# environment.
#
# The abstract that write_abstract_lef gives has no antenna values, so the
# level above sees no gate behind an input: check_antennas and
# repair_antennas there pass a long wire on an input that only a higher metal
# joins to its diode, which the GDS counts (ratio 511.2 at a tile input in
# run R25). Each signal pin gets, as the kit's SRAM abstracts have:
#
#   ANTENNAPARTIALMETALAREA, by layer: the block's own wire and vias on the
#     pin's net, with overlaps counted twice, rounded up;
#   ANTENNAGATEAREA, for an input: the smallest gate on the pin's net, rounded
#     down, on the pin's layer. The block's route may join its other gates
#     only on a higher metal, so the smallest is the safe value.
#
# No pin gets a diffusion area: a driver or diode inside the block may join
# the pin only on a higher metal, and then it does not count for the
# metal below. A macro's pin adds the partial metal area and counts with the
# gate area that the macro's own abstract gives.

import math
import os
import re
import sys

import odb


def fail(message):
    print(f"lef_antennas: {message}", file=sys.stderr)
    sys.exit(1)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return sum(value for value, _ in mterm.getDefaultAntennaModel().getGateArea())


def add_area(areas, layer, value):
    if layer.getType() == "ROUTING":
        areas[layer.getName()] = areas.get(layer.getName(), 0.0) + value


def wire_areas(net, dbu):
    """Metal area of the net's wire and vias in um2, by routing layer."""
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    scale = float(dbu) * dbu
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                for box in via.getBoxes():
                    add_area(areas, box.getTechLayer(), box.getDX() * box.getDY() / scale)
            else:
                add_area(areas, item.getTechLayer(), item.getDX() * item.getDY() / scale)
    return areas


def macro_metal(paths):
    """{(master, pin): {layer: area}} from the macros' abstracts, since the
    database's Python interface does not give a pin's partial metal area."""
    metal = {}
    for path in paths:
        master = pin = None
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                elif words[0] == "PIN" and master and len(words) > 1:
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, master):
                    pin = None if words[1] == pin else pin
                    master = None if words[1] == master else master
                elif words[0] == "ANTENNAPARTIALMETALAREA":
                    if not (pin and len(words) == 5 and words[2] == "LAYER"):
                        fail(f"{path}:{number}: unparsed partial metal area")
                    areas = metal.setdefault((master, pin), {})
                    areas[words[3]] = areas.get(words[3], 0.0) + float(words[1])
    return metal


def macro_paths():
    """The macros' abstracts named by LEF_ANTENNA_MACROS, each of them read."""
    paths = os.environ.get("LEF_ANTENNA_MACROS", "").split()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"macro abstract {path} not found")
    return paths


def pin_values(bterm, dbu, macros):
    """(partial metal by layer, gate area or None) of one signal pin."""
    net = bterm.getNet()
    if net is None:
        return {}, None
    metal = wire_areas(net, dbu)
    gates = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        inner = macros.get((mterm.getMaster().getName(), mterm.getName()), {})
        for layer, value in inner.items():
            metal[layer] = metal.get(layer, 0.0) + value
        if iterm.isInputSignal() and gate_area(mterm) > 0:
            gates.append(gate_area(mterm))
    gate = min(gates) if gates and bterm.getIoType() == "INPUT" else None
    return metal, gate


def pin_layer(bterm):
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
    if len(layers) != 1:
        fail(f"pin {bterm.getName()} lies on {len(layers)} layers, not one")
    return layers.pop()


def statements(bterm, dbu, layer_order, macros):
    metal, gate = pin_values(bterm, dbu, macros)
    lines = []
    for layer in sorted(metal, key=layer_order.index):
        value = math.ceil(metal[layer] * 1e4) / 1e4
        if value > 0:
            lines.append(f"    ANTENNAPARTIALMETALAREA {value:.4f} LAYER {layer} ;")
    if gate is not None:
        value = math.floor(gate * 1e4) / 1e4
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {value:.4f} LAYER {pin_layer(bterm)} ;")
    return lines


def main():
    for key in ("LEF_ANTENNA_DB", "LEF_ANTENNA_LEF"):
        if key not in os.environ:
            fail(f"{key} is not set")
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["LEF_ANTENNA_DB"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    layer_order = [layer.getName() for layer in db.getTech().getLayers()]
    macros = macro_metal(macro_paths())

    path = os.environ["LEF_ANTENNA_LEF"]
    with open(path) as file:
        text = file.read()
    if "ANTENNA" in text:
        fail(f"{path} has antenna values already")

    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins[bterm.getName()] = statements(bterm, dbu, layer_order, macros)

    seen = set()
    gated = 0

    def annotate(match):
        nonlocal gated
        name = match.group(2)
        if name not in pins:
            return match.group(0)
        seen.add(name)
        lines = pins[name]
        gated += any("ANTENNAGATEAREA" in line for line in lines)
        return match.group(1) + "".join(line + "\n" for line in lines) + match.group(3)

    pattern = re.compile(r"(\n  PIN (\S+)\n(?:    (?:DIRECTION|USE) [^\n]*\n)*)(    PORT\n)")
    text = pattern.sub(annotate, text)
    missing = sorted(set(pins) - seen)
    if missing:
        fail(f"{len(missing)} signal pins not found in {path}, first {missing[0]}")
    with open(path, "w") as file:
        file.write(text)
    print(f"lef_antennas: {len(seen)} signal pins, {gated} with a gate area")


if __name__ == "__main__":
    main()
