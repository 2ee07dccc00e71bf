# openroad -python -exit tests/signoff/hold_share.py [--before LEVEL=DATABASE] [--lef LEF] LEVEL=DATABASE...
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

# repair_timing -hold names every buffer that it inserts hold<N>, in the parent module of the load. The
# flow's own repair names its cells hold_endpoint_<N> and hold_net_<N>, and the ECO stages eco_hold_<N>,
# eco_register_hold_<N>, eco_function_hold_<N> and eco_crossing_hold_<N>.
HOLD_NAME = re.compile(r"^(hold(\d+|_endpoint_\d+|_net_\d+)|eco(_[a-z]+)?_hold_\d+)$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|delaybuf|clkgate|cts)")


def pairs(items):
    found = {}
    for item in items:
        if "=" not in item:
            raise layout.Unreadable("expected LEVEL=DATABASE, got %s" % item)
        level, path = item.split("=", 1)
        found[level] = path
    return found


def new_buffers(block, before_block):
    """buffers and delay cells that are not in the database before hold repair, clock tree aside"""
    names = {inst.getName() for inst in before_block.getInsts()}
    found = []
    for inst in layout.logic_cells(block):
        if inst.getName() in names:
            continue
        if not BUFFER_MASTER.match(inst.getMaster().getName()):
            continue
        if CLOCK_NAME.match(layout.leaf_name(inst.getName())):
            continue
        found.append(inst)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--before", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    limit = layout.targets()["hold_buffers"]["area_pct"]
    before = pairs(args.before)

    misses = 0
    print("level       cells  cell_um2  hold_buffers  hold_um2  share_pct  limit_pct  database")
    for level, path in pairs(args.levels).items():
        db, block = layout.open_block(path, args.lef)
        cells = layout.logic_cells(block)
        cell_area = sum(layout.area_um2(block, inst.getMaster()) for inst in cells)
        if not cells or cell_area <= 0:
            raise layout.Unreadable("%s has no logic cells" % path)
        hold = [inst for inst in cells if HOLD_NAME.match(layout.leaf_name(inst.getName()))]
        hold_area = sum(layout.area_um2(block, inst.getMaster()) for inst in hold)
        share = 100.0 * hold_area / cell_area
        print("%-10s %6d %9.1f %13d %9.1f %10.2f %10.1f  %s" % (
            level, len(cells), cell_area, len(hold), hold_area, share, limit, path))
        odd = sorted({inst.getMaster().getName() for inst in hold if not BUFFER_MASTER.match(inst.getMaster().getName())})
        if odd:
            print("note: %s: hold-named instances of other masters: %s" % (level, " ".join(odd)))
        if level in before:
            _, before_block = layout.open_block(before[level], args.lef)
            added = new_buffers(block, before_block)
            added_area = sum(layout.area_um2(block, inst.getMaster()) for inst in added)
            print("%s: %d buffers (%.1f um2, %.2f%%) are new against %s, repair buffers of any kind included" % (
                level, len(added), added_area, 100.0 * added_area / cell_area, before[level]))
        if share >= limit:
            print("MISS %s: hold buffers take %.2f%% of the cell area, limit under %.1f%%" % (level, share, limit))
            misses += 1

    print("hold_share: %s" % ("FAIL (%d misses)" % misses if misses else "PASS"))
    return 1 if misses else 0


layout.run(main)
