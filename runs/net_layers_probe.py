# Probe of runs/full26.rst (not part of the flow): the routed length of each
# named net on each layer, its wire widths and its vias, from a database.
# usage: openroad -python -exit runs/net_layers_probe.py DATABASE NET...
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
for name in sys.argv[2:]:
    net = block.findNet(name)
    wire = net.getWire()
    per = {}
    vias = 0
    it = odb.dbWirePathItr()
    it.begin(wire)
    while True:
        p = odb.dbWirePath()
        if not it.getNextPath(p): break
        while True:
            ps = odb.dbWirePathShape()
            if not it.getNextShape(ps): break
            s = ps.shape
            if s.isVia():
                vias += 1
                continue
            layer = s.getTechLayer().getName()
            w = min(s.getDX(), s.getDY()); l = max(s.getDX(), s.getDY())
            per.setdefault(layer, [0, set()])
            per[layer][0] += l / dbu
            per[layer][1].add(w / dbu)
    print(name, 'vias', vias, {k: (round(v[0]), sorted(v[1])[:3]) for k, v in per.items()}, 'ndr', net.getNonDefaultRule().getName() if net.getNonDefaultRule() else None)
