import odb

WOP_OPCODE_MASK = 0x0F
WOP_RECT = 14


def patches(wire):
    """Patches (RECT) of a wire, which the path walk leaves out: layer, point, and corners relative to the point."""
    raw = [index for index in range(wire.length()) if wire.getOpcode(index) & WOP_OPCODE_MASK == WOP_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    found = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = raw[len(found)]
            found.append((decoder.getLayer(), point, [wire.getData(index + offset) for offset in range(4)]))
    return found


def boxes(wire):
    """The wire's shapes, patches included, as a special box takes them: a layer and corners, or a via and its place."""
    found = []
    walk = odb.dbWirePathItr()
    walk.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while walk.getNextPath(path):
        while walk.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                found.append((via, x, y))
            else:
                found.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, (x, y), (x1, y1, x2, y2) in patches(wire):
        found.append((layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
    return found
