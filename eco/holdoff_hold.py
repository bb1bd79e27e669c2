# Held route of the trigger holdoff ECO, first step (eco/holdoff_held.tcl, holdoff_held_route):
# every signal net that keeps its wires is made special, its wire's shapes copied as special wires,
# so that the detailed router treats it as fixed and routes only the nets without wires. The result
# is written as DEF for a scratch session, since a route started from the database itself stopped
# on DRT-0300 when it wrote its result back (run record, R39 and R40).
#
# The database as it is, every net with its wires, is written too (START.def), from which later
# rounds take the wires of the held nets that they release.
#
# A list of pins (PINS.txt, instance/pin as the router names them) keeps free the nets with a wire
# over a listed pin's cell, grown by 0.5 um: in run R41's antenna stage the router found no access
# point (DRT-1231) on search_fetch/scan_overwritten$_DFF_PN0_/RESET_B, a pin of a net that it
# routed, with the held wires around it fixed.
#
#   openroad -python -no_init -exit eco/holdoff_hold.py IN.odb START.def OUT.def HELD.txt [PINS.txt]
import re
import sys

import odb

source, start_def, out_def, held_file = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def write_def(path):
    """The block as DEF, without the soft, partial placement blockages, which are written in a form
    that the DEF reader refuses (DEFPARS-6543); a route needs none of them."""
    odb.write_def(block, path)
    with open(path) as text:
        content = text.read()
    content = re.sub(r"\nBLOCKAGES \d+ ;\n.*?\nEND BLOCKAGES\n", "\n", content, flags=re.S)
    with open(path, "w") as text:
        text.write(content)


write_def(start_def)
boxes_free = []
if len(sys.argv) > 5:
    with open(sys.argv[5]) as listing:
        for line in listing:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            inst = block.findInst(line.rsplit("/", 1)[0])
            if inst is None:
                sys.exit("holdoff_hold: no cell for pin %s" % line)
            box = inst.getBBox()
            boxes_free.append((box.xMin() - 500, box.yMin() - 500, box.xMax() + 500, box.yMax() + 500))
kept_free = 0
held = []
free = 0
boxes = 0
patches = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            free += 1
        continue
    if boxes_free:
        near = False
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path) and not near:
            while paths.getNextShape(shape):
                b = shape.shape
                if any(b.xMin() < x1 and b.xMax() > x0 and b.yMin() < y1 and b.yMax() > y0
                       for x0, y0, x1, y1 in boxes_free):
                    near = True
                    break
        if near:
            kept_free += 1
            continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            boxes += 1
    # The path iterator leaves out the router's patches (RECT opcodes); each is an offset box from
    # the path's last point, in the opcode's own data word and the three that follow it.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    x = y = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            points[decoder.getJunctionId()] = (x, y)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            points[decoder.getJunctionId()] = (x, y)
        elif op in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            x, y = points[decoder.getJunctionValue()]
        elif op == odb.dbWireDecoder.RECT:
            first = decoder.getJunctionId()
            x0, y0, x1, y1 = (wire.getData(first + offset) for offset in range(4))
            odb.dbSBox_create(swire, decoder.getLayer(), x + x0, y + y0, x + x1, y + y1, "NONE")
            patches += 1
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held.append(net.getName())
if free == 0:
    sys.exit("holdoff_hold: no net without wires to route")
with open(held_file, "w") as listing:
    listing.write("\n".join(held) + "\n")
write_def(out_def)
print("holdoff_hold: %d nets held with %d shapes and %d patches, %d nets to route, %d kept free by listed pins" % (len(held), boxes, patches, free, kept_free))
