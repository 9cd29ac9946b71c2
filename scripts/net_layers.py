"""Length by layer of global-route guides and routed wire for named nets of a database.

Run inside OpenROAD's Python: openroad -python scripts/net_layers.py DATABASE NETS_FILE
NETS_FILE names one net a line (as scripts/path_trace.tcl writes them). Prints for each
  LAYERS net NAME guide_um {LAYER: um} wire_um {LAYER: um}
where a guide counts the longer side of its box (a tile counts whole) and a wire segment its length.
A net that is not in the database stops the script with an error.
"""
import sys

import odb
from openroad import Design, Tech


def lengths_by_layer(net):
    guides = {}
    for guide in net.getGuides():
        box = guide.getBox()
        layer = guide.getLayer().getName()
        guides[layer] = guides.get(layer, 0) + max(box.dx(), box.dy())
    wires = {}
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                layer = shape.layer.getName()
                wires[layer] = wires.get(layer, 0) + max(shape.shape.getDX(), shape.shape.getDY())
    return guides, wires


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python scripts/net_layers.py DATABASE NETS_FILE")
    tech = Tech()  # kept: the design reads through it
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    names = [line.strip() for line in open(sys.argv[2]) if line.strip()]
    if not names:
        sys.exit(f"net_layers: no nets in {sys.argv[2]}")
    for name in names:
        net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
        if net is None:
            sys.exit(f"net_layers: no net {name}")
        guides, wires = lengths_by_layer(net)
        as_um = lambda lengths: {layer: round(value / dbu) for layer, value in sorted(lengths.items())}
        print(f"LAYERS net {name} guide_um {as_um(guides)} wire_um {as_um(wires)}")


main()
