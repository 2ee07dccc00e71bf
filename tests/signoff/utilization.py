# openroad -python -exit tests/signoff/utilization.py [--lef LEF] [--final LEVEL=DATABASE] --top DATABASE LEVEL=DATABASE...
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

EPSILON_UM = 0.001


def pairs(items):
    found = {}
    for item in items:
        if "=" not in item:
            raise layout.Unreadable("expected LEVEL=DATABASE, got %s" % item)
        level, path = item.split("=", 1)
        found[level] = path
    return found


def utilization(block):
    """cells, taps and macros over the core, as the floorplan counts them; fillers left out"""
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    core_area = core.dx() * core.dy() / dbu / dbu
    if core_area <= 0:
        raise layout.Unreadable("block %s has no core area" % block.getName())
    cells = taps = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = layout.area_um2(block, master)
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_SPACER" or master.getName().startswith("FILLER"):
            continue
        elif layout.is_physical(master):
            taps += area
        else:
            cells += area
    return core_area, cells, taps, macros


def check_level(level, path, band, lefs, held):
    low, high = band
    _, block = layout.open_block(path, lefs)
    core_area, cells, taps, macros = utilization(block)
    used = 100.0 * (cells + taps + macros) / core_area
    print("%-10s %9.1f %9.1f %7.1f %9.1f %8.2f %5.1f-%4.1f  %s%s" % (
        level, core_area, cells, taps, macros, used, low, high, path, "" if held else "  (reported only)"))
    if held and used > high:
        print("MISS %s: utilization %.2f%% is over %.1f%%" % (level, used, high))
        return 1
    if held and used < low:
        print("MISS %s: utilization %.2f%% is under %.1f%%" % (level, used, low))
        return 1
    return 0


def channels(block, names, limit):
    dbu = block.getDbUnitsPerMicron()
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() in names:
            box = inst.getBBox()
            boxes[inst.getName()] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    misses = 0
    found = []
    for first, (ax0, ay0, ax1, ay1) in boxes.items():
        for second, (bx0, by0, bx1, by1) in boxes.items():
            if first == second:
                continue
            if min(ax1, bx1) - max(ax0, bx0) > 0 and min(ay1, by1) - max(ay0, by0) > 0:
                if first < second:
                    print("MISS %s and %s overlap" % (first, second))
                    misses += 1
                continue
            # a channel runs between two facing edges with no partition in between
            if min(ay1, by1) - max(ay0, by0) > 0 and bx0 >= ax1:
                low, high = max(ay0, by0), min(ay1, by1)
                between = [name for name, (cx0, cy0, cx1, cy1) in boxes.items()
                           if name not in (first, second) and cx0 < bx0 and cx1 > ax1 and cy0 < high and cy1 > low]
                if not between:
                    found.append((first, second, "east", bx0 - ax1))
            if min(ax1, bx1) - max(ax0, bx0) > 0 and by0 >= ay1:
                low, high = max(ax0, bx0), min(ax1, bx1)
                between = [name for name, (cx0, cy0, cx1, cy1) in boxes.items()
                           if name not in (first, second) and cy0 < by0 and cy1 > ay1 and cx0 < high and cx1 > low]
                if not between:
                    found.append((first, second, "north", by0 - ay1))
    for first, second, side, width in sorted(found):
        print("channel %-9s %-5s of %-9s %6.3f um  limit %.1f um" % (second, side, first, width, limit))
        if width > limit + EPSILON_UM:
            print("MISS channel between %s and %s is %.3f um, over %.1f um" % (first, second, width, limit))
            misses += 1
    return boxes, found, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--final", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    targets = layout.targets()
    limits = targets["utilization"]

    misses = 0
    print("level       core_um2  cell_um2 tap_um2 macro_um2  used_pct band       database")
    for level, path in pairs(args.levels).items():
        if level not in limits or len(limits[level]) != 2:
            raise layout.Unreadable("no utilization band for %s" % level)
        misses += check_level(level, path, limits[level], args.lef, True)
    for level, path in pairs(args.final).items():
        if os.path.isfile(path):
            check_level(level, path, limits[level], args.lef, False)
        else:
            print("note: %s: no %s yet, later utilization not reported" % (level, path))

    _, top = layout.open_block(args.top, args.lef)
    instances = targets["levels"]["instances"]
    boxes, found, channel_misses = channels(top, set(instances), limits["channel_um"])
    misses += channel_misses
    expected = sorted(name for names in instances.values() for name in names)
    if sorted(boxes) != expected:
        print("MISS partition instances in %s are %s, expected %s" % (args.top, sorted(boxes), expected))
        misses += 1
    if not found:
        raise layout.Unreadable("no channel between partitions in %s" % args.top)

    print("utilization: %s" % ("FAIL (%d misses)" % misses if misses else "PASS"))
    return 1 if misses else 0


layout.run(main)
