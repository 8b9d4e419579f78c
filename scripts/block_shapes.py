# =============================================================================
# block_shapes.py : pins, wires and reserved tracks of a routed block
# =============================================================================

import odb

reserved_layers = ("M6", "M7")


def rect_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def wire_shapes(wire):
    """Every shape of a routed net as (layer name, rect, via key); the key
    groups the cuts of one via and is None for wires."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                count += 1
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    rect = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                    yield box.getTechLayer().getName(), rect, count
            else:
                yield shape.getTechLayer().getName(), rect_of(shape), None


def special_shapes(net):
    """Shapes of a special net as (layer name, rect, via key, wire shape type)."""
    count = 0
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                count += 1
                for part in box.getViaBoxes([]):
                    yield part.getTechLayer().getName(), rect_of(part), count, "VIA"
            else:
                yield box.getTechLayer().getName(), rect_of(box), None, box.getWireShapeType()


def signal_pins(block):
    """{name: (direction, use, [(layer name, rect)])} of every port that is not a supply."""
    pins = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        net = term.getNet()
        use = "CLOCK" if term.getSigType() == "CLOCK" or (net is not None and net.getSigType() == "CLOCK") else "SIGNAL"
        shapes = []
        for pin in term.getBPins():
            for box in pin.getBoxes():
                shapes.append((box.getTechLayer().getName(), rect_of(box)))
        pins[term.getName()] = (term.getIoType(), use, shapes)
    return pins


def supply_straps(block, layer_name):
    """{net name: (use, [rect])}: the stripes of each supply net on one layer."""
    straps = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        rects = [rect for layer, rect, via, kind in special_shapes(net) if layer == layer_name and kind == "STRIPE"]
        straps[net.getName()] = (net.getSigType(), sorted(rects))
    return straps


def layout_shapes(block, layer_names):
    """{layer name: [(rect, net name, via key)]} for the named layers, from
    wires, special wires and ports. Via keys are unique across the block."""
    wanted = set(layer_names)
    found = {name: [] for name in layer_names}
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial():
            for layer, rect, via, kind in special_shapes(net):
                if layer in wanted:
                    found[layer].append((rect, name, (name, "special", via) if via else None))
        wire = net.getWire()
        if wire is not None:
            for layer, rect, via in wire_shapes(wire):
                if layer in wanted:
                    found[layer].append((rect, name, (name, "wire", via) if via else None))
    for term in block.getBTerms():
        net = term.getNet()
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer in wanted:
                    found[layer].append((rect_of(box), net.getName() if net else term.getName(), None))
    return found


def masters_with_shapes(block, layer_names):
    """Names of the masters in use that draw pins or obstructions on the named layers."""
    wanted = set(layer_names)
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in masters:
            continue
        layers = set()
        for term in master.getMTerms():
            for mpin in term.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None:
                        layers.add(box.getTechLayer().getName())
        for box in master.getObstructions():
            if box.getTechLayer() is not None:
                layers.add(box.getTechLayer().getName())
        masters[master.getName()] = bool(layers & wanted)
    return sorted(name for name, drawn in masters.items() if drawn)


def reserved_centres(block, layer):
    """Centres of track k where k mod 4 = 3, counted from the die origin."""
    grid = block.findTrackGrid(layer)
    if grid is None:
        return None
    tracks = grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX()
    return sorted(tracks[3::4])


def spacing(layer, width, length):
    """The spacing that a shape of this width needs to its neighbour over a
    parallel run of this length."""
    return layer.getSpacing(width, length)
