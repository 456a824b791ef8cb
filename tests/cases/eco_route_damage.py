import os
import sys

import odb

source, edit, target = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
reference = odb.dbDatabase.create()
odb.read_db(reference, edit)
changed = sorted(net.getName() for net in reference.getChip().getBlock().getNets()
                 if not net.isSpecial() and net.getWire() is None
                 and net.getITermCount() + net.getBTermCount() >= 2)
with open(os.path.splitext(source)[0] + "_released.txt") as names:
    changed += names.read().split()


def paths(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    result = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return result
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            result.append([])
        if opcode == odb.dbWireDecoder.PATH:
            result[-1].append(("path", decoder.getLayer(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.POINT:
            result[-1].append(("point", *decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            result[-1].append(("via", decoder.getTechVia()))
        elif result and opcode != odb.dbWireDecoder.JUNCTION:
            result[-1].append(("other", opcode))


def write(net, steps):
    odb.dbWire_destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    for step in steps:
        if step[0] == "path":
            encoder.newPath(step[1], step[2])
        elif step[0] == "point":
            encoder.addPoint(step[1], step[2])
        elif step[0] == "via":
            encoder.addTechVia(step[1])
    encoder.end()


def simple(steps):
    return all(step[0] in ("path", "point", "via") for step in steps) and steps[0][0] == "path"


# OPEN
# A changed net cut after its first path.
cut = next(block.findNet(name) for name in changed
           if len(paths(block.findNet(name).getWire())) > 1
           and simple(paths(block.findNet(name).getWire())[0]))
write(cut, paths(cut.getWire())[0])
print(f"open: {cut.getName()}")

# SHORT
# Another changed net given a copy of a held neighbour's segment.
victim = next(block.findNet(name) for name in changed if name != cut.getName())
box = victim.getTermBBox()


def near(net):
    first = paths(net.getWire())[0]
    points = [step for step in first if step[0] == "point"]
    return simple(first) and points and box.xMin() <= points[0][1] <= box.xMax() \
        and box.yMin() <= points[0][2] <= box.yMax()


neighbour = next(net for net in block.getNets()
                 if not net.isSpecial() and net.getWire() is not None
                 and net.getName() not in changed and near(net))
encoder = odb.dbWireEncoder()
encoder.append(victim.getWire())
for step in paths(neighbour.getWire())[0]:
    if step[0] == "path":
        encoder.newPath(step[1], "ROUTED")
    elif step[0] == "point":
        encoder.addPoint(step[1], step[2])
encoder.end()
print(f"short: {victim.getName()} over {neighbour.getName()}")

# ALTERED
# A held net cut after its first path.
held = next(net for net in block.getNets()
            if not net.isSpecial() and net.getWire() is not None
            and net.getName() not in changed + [neighbour.getName()]
            and len(paths(net.getWire())) > 1 and simple(paths(net.getWire())[0]))
write(held, paths(held.getWire())[0])
print(f"altered: {held.getName()}")

odb.write_db(database, target)
