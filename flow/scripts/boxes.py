# openroad -python -exit flow/scripts/boxes.py DATABASE BOXES [PARTITION=DATABASE ...]
# no supply wire is written, so the top's M8 and M9 mesh stays out of the picture
import collections
import os
import sys

import odb


def fail(message):
    print("boxes.py: " + message)
    sys.exit(1)


def open_block(path):
    if not os.path.isfile(path):
        fail("no database " + path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail("no block in " + path)
    return database, chip.getBlock()


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def feeds_clock_pin(net):
    return net.getSigType() == "CLOCK" or any(
        iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())


# clock-tree cells
# A cell belongs to the tree when it drives a net of signal type CLOCK, or when it is reached from a clock
# port through buffers, inverters and gates before any register. The registers stop the walk. A clock gate
# is sequential too, so it is passed only on its clock pin and only when its output goes on to clock pins.
def clock_tree(block):
    ports = [bterm.getNet() for bterm in block.getBTerms()
             if bterm.getIoType() == "INPUT" and bterm.getNet() and bterm.getNet().getSigType() == "CLOCK"]
    if not ports:
        fail("no clock port in " + block.getName())
    tree = set()
    seen = {net.getId() for net in ports}
    pending = list(ports)
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if not iterm.isInputSignal() or master.isBlock() or inst.getId() in tree:
                continue
            outputs = output_nets(inst)
            if master.isSequential():
                if iterm.getMTerm().getSigType() != "CLOCK" or not any(feeds_clock_pin(out) for out in outputs):
                    continue
            tree.add(inst.getId())
            for out in outputs:
                if out.getId() not in seen:
                    seen.add(out.getId())
                    pending.append(out)

    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        for iterm in net.getITerms():
            if iterm.isOutputSignal() and not iterm.getInst().getMaster().isBlock():
                tree.add(iterm.getInst().getId())

    masters = collections.Counter(inst.getMaster().getName() for inst in block.getInsts() if inst.getId() in tree)
    print("boxes.py: %s clock cells %d: %s" % (block.getName(), len(tree),
          ", ".join("%s %d" % item for item in sorted(masters.items()))))
    return tree


def corners(box):
    return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


# cells, macros and clock cells of a block, in its own coordinates
def inside(block, partitions=()):
    tree = clock_tree(block)
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getName() in partitions:
            continue
        if master.isBlock():
            kind = "macro"
        elif inst.getId() in tree:
            kind = "clock"
        else:
            kind = "cell"
        boxes.append((kind, corners(inst.getBBox())))
    return boxes


def transformed(transform, box):
    low = odb.Point(box[0], box[1])
    high = odb.Point(box[2], box[3])
    transform.apply(low)
    transform.apply(high)
    return [min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y())]


database_path, boxes_path, *partition_args = sys.argv[1:]
database, block = open_block(database_path)
partitions = {}
for argument in partition_args:
    name, _, path = argument.partition("=")
    partitions[name] = open_block(path)
    if partitions[name][1].getName() != name:
        fail("%s holds %s, not %s" % (path, partitions[name][1].getName(), name))

die = corners(block.getDieArea())
boxes = [("die", die)] + inside(block, partitions)

# partitions from their own databases
for name, (partition_database, partition) in partitions.items():
    contents = inside(partition)
    outline = corners(partition.getDieArea())
    instances = [inst for inst in block.getInsts() if inst.getMaster().getName() == name]
    if not instances:
        fail("no instance of %s in %s" % (name, block.getName()))
    for inst in instances:
        transform = inst.getTransform()
        if transformed(transform, outline) != corners(inst.getBBox()):
            fail("%s (%s) does not match the outline of %s" % (inst.getName(), inst.getOrient(), name))
        boxes += [(kind, transformed(transform, box)) for kind, box in contents]
        boxes.append(("partition", corners(inst.getBBox())))
        print("boxes.py: %s %s %s at %d %d" % (inst.getName(), name, inst.getOrient(), *inst.getLocation()))

for blockage in block.getBlockages():
    boxes.append(("keepout", corners(blockage.getBBox())))

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        boxes.append(("pin", corners(bpin.getBBox())))

with open(boxes_path, "w") as handle:
    for kind, box in boxes:
        handle.write("%s %d %d %d %d\n" % (kind, *box))
print("boxes.py: wrote %s, %d boxes" % (boxes_path, len(boxes)))
