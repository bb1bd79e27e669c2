# Trial script of runs R19 and R20 (record of runs R19 and R20): the routed length of every core_clk
# root and trunk net by layer, summed, from a database (DB). Run as: DB=... openroad -no_splash -exit
# -python runs/trials/clock_trunk_layers.py
import os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ['DB'])
block = db.getChip().getBlock()
total = {}
nets = 0
for net in block.getNets():
    name = net.getName()
    if name != 'core_clk_tree' and not name.startswith('core_clk_trunk_'):
        continue
    wire = net.getWire()
    if wire is None:
        raise SystemExit('no wire on ' + name)
    nets += 1
    it = odb.dbWirePathItr(); it.begin(wire)
    path = odb.dbWirePath(); shape = odb.dbWirePathShape()
    while it.getNextPath(path):
        while it.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                total['vias'] = total.get('vias', 0) + 1
                continue
            layer = s.getTechLayer().getName()
            total[layer] = total.get(layer, 0) + max(s.getDX(), s.getDY()) / 1000.0
print('trunk wires of', nets, 'nets:', {k: round(v, 1) for k, v in sorted(total.items())})
