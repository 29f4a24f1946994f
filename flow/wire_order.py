# ============================================================================
# wire_order.py : routed wires that extraction reads in pieces
# ============================================================================
#
#   openroad -python -no_init flow/wire_order.py find|mend LAYOUT.odb LIST
#
# OpenRCX orders each routed wire into a tree from its driver before it
# extracts it. On some wire shapes that ordering leaves the tree in pieces
# (run 029: a spare tie net whose Metal2 branches met at a via point), and
# the net then has partial parasitics although it is routed and connected.
# 'find' orders a scratch copy in the same way and writes the nets that
# come out in more than one piece to LIST. 'mend' encodes each listed net's
# own segments and vias again as one tree from its driver, with the same
# shapes, and writes the layout back. Any wire element that the encoding
# does not handle stops it.

import sys

import odb
from openroad import Design, Tech

mode, layout, listing = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(layout)
block = design.getBlock()
db_tech = block.getDataBase().getTech()


def path_count(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = 0
    operation = decoder.next()
    while operation != decoder.END_DECODE:
        if operation == decoder.PATH:
            paths += 1
        operation = decoder.next()
    return paths


def decode(wire):
    segments = []
    vias = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    operation = decoder.next()
    while operation != decoder.END_DECODE:
        if operation == decoder.PATH:
            layer = decoder.getLayer()
            point = None
        elif operation == decoder.POINT:
            x, y = decoder.getPoint()[:2]
            if point is not None and (x, y) != point:
                segments.append((layer.getName(), point, (x, y)))
            point = (x, y)
        elif operation == decoder.TECH_VIA:
            via = decoder.getTechVia()
            vias.append((via, point))
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
        elif operation not in (decoder.ITERM, decoder.BTERM):
            raise RuntimeError(f"wire element {operation} is not handled")
        operation = decoder.next()
    return segments, vias


def inside(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    return (x == x1 == x2 and min(y1, y2) < y < max(y1, y2)) or \
           (y == y1 == y2 and min(x1, x2) < x < max(x1, x2))


def mend(net):
    wire = net.getWire()
    segments, vias = decode(wire)

    # Graph of wire nodes, with segments split at every node they pass
    nodes = set()
    for layer, start, end in segments:
        nodes.update({(layer, start), (layer, end)})
    for via, point in vias:
        nodes.update({(via.getBottomLayer().getName(), point), (via.getTopLayer().getName(), point)})
    edges = {}

    def link(first, second, via):
        edges.setdefault(first, []).append((second, via))
        edges.setdefault(second, []).append((first, via))

    for layer, start, end in segments:
        passed = [point for node_layer, point in nodes
                  if node_layer == layer and inside(point, start, end)]
        passed.sort(key=lambda point: abs(point[0] - start[0]) + abs(point[1] - start[1]))
        chain = [start] + passed + [end]
        for first, second in zip(chain, chain[1:]):
            link((layer, first), (layer, second), None)
    for via, point in vias:
        link((via.getBottomLayer().getName(), point), (via.getTopLayer().getName(), point), via)

    # Root at the driver's pin
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        raise RuntimeError(f"{net.getName()}: {len(drivers)} drivers")
    box = drivers[0].getBBox()
    at_driver = sorted(node for node in nodes
                       if box.xMin() <= node[1][0] <= box.xMax() and box.yMin() <= node[1][1] <= box.yMax())
    if not at_driver:
        raise RuntimeError(f"{net.getName()}: no wire node on the driver's pin")
    root = at_driver[0]

    # Depth first, one path per branch
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    reached = {root}
    stack = []
    encoder.newPath(db_tech.findLayer(root[0]), "ROUTED")
    stack.append((root, encoder.addPoint(*root[1]), True))
    while stack:
        node, junction, continuing = stack.pop()
        branches = [(child, via) for child, via in sorted(edges.get(node, []), key=lambda edge: edge[0])
                    if child not in reached]
        for index, (child, via) in enumerate(branches):
            if child in reached:
                continue
            reached.add(child)
            if not (continuing and index == 0):
                encoder.newPath(junction, "ROUTED")
            child_junction = encoder.addPoint(*child[1]) if via is None else encoder.addTechVia(via)
            # Follow the first branch to its end before the others
            stack.append((node, junction, False))
            stack.append((child, child_junction, True))
            break
    encoder.end()
    if reached != nodes:
        raise RuntimeError(f"{net.getName()}: {len(nodes) - len(reached)} wire nodes not reached")
    return len(nodes)


if mode == "find":
    odb.orderWires(design.getLogger(), block)
    pieces = [net.getName() for net in block.getNets()
              if net.getWire() is not None and path_count(net.getWire()) > 1]
    with open(listing, "w") as file:
        file.write("".join(f"{name}\n" for name in pieces))
    print(f"wire order: {len(pieces)} nets in more than one piece after ordering")
elif mode == "mend":
    with open(listing) as file:
        names = file.read().split()
    for name in names:
        net = block.findNet(name)
        print(f"wire order: {name} encoded again as one tree of {mend(net)} nodes")
    design.writeDb(layout)
else:
    raise SystemExit(f"wire_order.py: unknown mode {mode}")
