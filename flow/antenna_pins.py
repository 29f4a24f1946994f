# ============================================================================
# antenna_pins.py : SRAM input pins at antenna risk on the routed layout
# ============================================================================
#
#   openroad -python -no_init -exit flow/antenna_pins.py LAYOUT.odb LIST [LIMIT [RULE]]
#
# A gate is etched with only the metal up to the current layer joining it,
# so a diode or driver protects it only from the layer at which it is
# joined. The kit's antenna deck, with protection counted that way, sums a
# gate's ratio from Metal1 up: each layer adds its own metal on the piece
# that the layers up to it join to the gate, over the gate area of that
# piece, and nothing where the piece holds a diffusion (a driver, a diode
# or a tie cell). This script takes the same sum from the routed wires of
# every net with an SRAM input, with the metal at drawn width, each
# standard-cell input's gate area from the LEF, and the SRAM's own metal
# (its ANTENNAMAXAREACAR times its gate area) on Metal2. Pins whose worst
# ratio is above LIMIT (150) are written to LIST with the layer and ratio,
# and the script fails when a pin reaches RULE, if given.
#
# On the layouts of runs 034, 035 and 036 it gave exactly the gates that the
# deck reported, within 1.0 of the deck's ratios (fw0/u_ram/B_ADDR[7] 229.6
# against 230.0 on Metal4, fw2/u_ram/A_BIST_ADDR[1] 205.6 against 205.7 on
# Metal3), and no other pin over 200.

import sys

import odb
from openroad import Design, Tech

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PROTECTORS = {"sg13g2_antennanp", "sg13g2_tiehi", "sg13g2_tielo"}

layout, listing = sys.argv[1:3]
limit = float(sys.argv[3]) if len(sys.argv) > 3 else 150.0
rule = float(sys.argv[4]) if len(sys.argv) > 4 else None

tech = Tech()
design = Design(tech)
design.readDb(layout)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
db_tech = block.getDataBase().getTech()
rank = {name: index for index, name in enumerate(LAYERS)}
width = {name: db_tech.findLayer(name).getWidth() for name in LAYERS}


# Segments and vias of a routed wire
def decode(wire):
    segments = []
    vias = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    operation = decoder.next()
    while operation != decoder.END_DECODE:
        if operation in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif operation in (decoder.POINT, decoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if point is not None and (x, y) != point:
                segments.append((layer.getName(), point, (x, y)))
            point = (x, y)
        elif operation in (decoder.TECH_VIA, decoder.VIA):
            via = decoder.getTechVia() if operation == decoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            top = via.getTopLayer()
            vias.append((bottom.getName(), top.getName(), point))
            layer = top if layer.getName() == bottom.getName() else bottom
        elif operation not in (decoder.ITERM, decoder.BTERM, decoder.RECT, decoder.RULE):
            raise RuntimeError(f"{wire.getNet().getName()}: wire element {operation} is not handled")
        operation = decoder.next()
    return segments, vias


def on_segment(x, y, start, end):
    return (x == start[0] == end[0] and min(start[1], end[1]) <= y <= max(start[1], end[1])) or \
           (y == start[1] == end[1] and min(start[0], end[0]) <= x <= max(start[0], end[0]))


def segment_area(layer, start, end):
    length = abs(start[0] - end[0]) + abs(start[1] - end[1])
    return (length + width[layer]) * width[layer] / dbu / dbu


# Terminal kinds: ("gate", area, own metal) or ("protector",)
def terminal_kind(iterm):
    master = iterm.getInst().getMaster()
    mterm = iterm.getMTerm()
    if master.isBlock() and mterm.getIoType() == "INPUT":
        model = mterm.getDefaultAntennaModel()
        if model is None or not model.getGateArea() or not model.getMaxAreaCAR():
            raise RuntimeError(f"{master.getName()}/{mterm.getName()}: no antenna model in the LEF")
        gate = model.getGateArea()[0][0]
        return ("gate", gate, model.getMaxAreaCAR()[0][0] * gate)
    if master.getName() in PROTECTORS or iterm.isOutputSignal():
        return ("protector",)
    if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
        gates = mterm.getDefaultAntennaModel().getGateArea()
        if gates:
            return ("gate", gates[0][0], 0.0)
    return None


# Worst ratio and its layer for each SRAM pin of a net
def net_ratios(net):
    wire = net.getWire()
    if wire is None:
        raise RuntimeError(f"{net.getName()}: SRAM input net has no routed wire")
    segments, vias = decode(wire)
    points = set()
    for layer, start, end in segments:
        points.add((layer,) + start)
        points.add((layer,) + end)
    for bottom, top, point in vias:
        points.add((bottom,) + point)
        points.add((top,) + point)

    # Links, each with the highest layer that it needs
    links = []
    for index, (layer, start, end) in enumerate(segments):
        links.append((rank[layer], ("segment", index), (layer,) + start))
        links.append((rank[layer], ("segment", index), (layer,) + end))
    for bottom, top, point in vias:
        links.append((rank[top], (bottom,) + point, (top,) + point))
    for point in points:
        for index, (layer, start, end) in enumerate(segments):
            if layer == point[0] and on_segment(point[1], point[2], start, end):
                links.append((rank[layer], point, ("segment", index)))

    terminals = []
    for iterm in net.getITerms():
        kind = terminal_kind(iterm)
        if kind is None:
            continue
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        terminals.append((name, kind, iterm.getInst().getMaster().isBlock()))
        for layer, box in iterm.getGeometries():
            if layer is None or layer.getName() not in rank:
                continue
            for point in points:
                if point[0] == layer.getName() and box.xMin() <= point[1] <= box.xMax() \
                        and box.yMin() <= point[2] <= box.yMax():
                    links.append((rank[layer.getName()], ("pin", name), point))

    # The deck's cumulative ratio: each layer's own metal on the piece that
    # the layers up to it join, over that piece's gate area, summed from
    # Metal1 up, where a piece holding a protector adds nothing
    totals = {name: 0.0 for name, kind, macro in terminals if macro and kind[0] == "gate"}
    worst = {}
    for cap in range(0, len(LAYERS)):
        parent = {}

        def find(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for needed, first, second in links:
            if needed <= cap:
                parent[find(first)] = find(second)
        metal = {}
        for index, (layer, start, end) in enumerate(segments):
            if rank[layer] == cap:
                piece = find(("segment", index))
                metal[piece] = metal.get(piece, 0.0) + segment_area(layer, start, end)
        protected = set()
        gate = {}
        own = {}
        for name, kind, _ in terminals:
            piece = find(("pin", name))
            if kind[0] == "protector":
                protected.add(piece)
            else:
                gate[piece] = gate.get(piece, 0.0) + kind[1]
                own[piece] = own.get(piece, 0.0) + kind[2]
        for name in totals:
            piece = find(("pin", name))
            if piece in protected:
                continue
            area = metal.get(piece, 0.0) + (own[piece] if LAYERS[cap] == "Metal2" else 0.0)
            totals[name] += area / gate[piece]
            if cap > 0 and totals[name] > worst.get(name, (0.0, ""))[0]:
                worst[name] = (totals[name], LAYERS[cap])
    return worst


nets = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.getMTerm().getIoType() == "INPUT":
            nets[net.getName()] = net
if not nets:
    raise RuntimeError("antenna_pins.py: no SRAM input nets found")

pins = []
for name in sorted(nets):
    for pin, (ratio, layer) in net_ratios(nets[name]).items():
        pins.append((ratio, layer, pin, name))
pins.sort(reverse=True)

over = [entry for entry in pins if entry[0] > limit]
with open(listing, "w") as out:
    for ratio, layer, pin, name in over:
        out.write(f"{pin} {name} {layer} {ratio:.1f}\n")
print(f"antenna_pins: {len(nets)} SRAM input nets, {len(pins)} pins, {len(over)} over an estimate of {limit:g}")
for ratio, layer, pin, name in pins[:5]:
    print(f"antenna_pins: {pin} ({name}) {ratio:.1f} on {layer}")
if rule is not None:
    failing = [entry for entry in pins if entry[0] >= rule]
    for ratio, layer, pin, name in failing:
        print(f"antenna_pins: {pin} ({name}) {ratio:.1f} on {layer} reaches {rule:g}")
    if failing:
        sys.exit(1)

